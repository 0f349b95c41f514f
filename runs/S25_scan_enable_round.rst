L9, R12, S25 and E8, scan enable timed in shift
===============================================

Sign-off held ``scan_en`` at 1 in ``shift`` by case analysis, and at 0 in
``func``. The port and its tree to every SE pin were constants in both
modes, so no path from it was timed for setup or hold, and its budget of
4,000 ps in ``shift`` constrained nothing. The flow had left it free and
repaired its hold at the functional period, with its setup set false.
From 169211c ``constraints/clock.sdc`` holds it at 0 in ``func`` only, so
that in ``shift`` it is a data input with its 40% budget, timed to the SE pin
of every scan flop and clock gate. The flow reads the SDC as before, so its
results do not change.

``make check-scan-enable-LEVEL`` (8deb4cf) times every SE pin of a scan flop
and of a clock gate behind ``scan_en`` in ``shift``, setup at SS and hold at
FF, and fails on an untimed pin or a negative slack. Its bad input holds
``scan_en`` at 1 in ``shift`` again, as before 169211c, and the check fails
there on every pin of the lane::

  FAIL scan_enable rau_lane shift SS: 4658 flop SE pins without a timed setup path from scan_en (first bank_read[0]$_SDFF_PN0_/SE), 31 clock gate SE pins without a timed setup path from scan_en (first u_fadd.u_stage_gate.u_icg/SE); setup from scan_en to 0/4658 flop and 0/31 clock gate SE pins timed, worst slack none (flops none, clock gates none)
  PASS the check failed with scan_en held at 1 in shift, as it must

Rebuild
-------

The build machine was replaced, so every level is built again from
synthesis at 169211c with ``make finish-rau_lane THREADS=4`` and
``make finish-rau_seq THREADS=4`` (the pinned stages at 8 threads).

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Against
   * - L9, place
     - -18.5
     - 3.8
     - 22,064
     - L8 alike
   * - L9, finish
     - 32.2
     - 6.4
     - 23,582
     - L8 to the cell
   * - R12, place
     - -1.3
     - -7.7
     - 52,451
     - P54 alike
   * - R12, cts
     - -16.4
     - -12.8
     - 56,829
     - C14 alike

R12's route was killed by the kernel's out-of-memory handler 98 minutes in
(``Out of memory: Killed process 14119 (openroad.bin)``, 12.7 GB resident),
while the lane's route and a CI dry run with 22 compilers ran beside it. It
was started again from the clock tree database, with the layout runs made
the last that the handler picks. Memory still ran out beside a second CI
dry run and the ECO lane's sign-off, and every run was then stopped (see
below). The route, post-route and finish of R12 are not finished, and the
top and the ECO's top are not built on this round.

Lane sign-off
-------------

S25, ``signoff run signoff/rau_lane.toml --record -j 4`` at 8deb4cf on L9::

  PASS  slack        36 of 36 items passed, 673 s
  PASS  ir           2 of 2 items passed, 1395 s
  SIGNOFF PASS rau_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +32.2 ps at SS and hold +2.0 ps at SS (+6.4 ps at FF) in ``func``, 12.97 mW, drop
0.30% on VDD. In ``shift`` the timing report now holds a path from
``scan_en`` to each of the 4,689 SE pins, setup and hold, and the worst
setup path of the mode is one of them::

  slack setup/shift/SS 5.4561 ns (at least 0), scan_en to u_fadd.u_stage_gate.u_icg/SE
  slack hold/shift/FF 0.006443 ns (at least 0), update_take$_DFF_P_/QN to update_result[42]$_DFF_P_/SI

The worst hold from ``scan_en`` is 24.4 ps at FF (``u_issue.slot[0].op[6]``
SE pin), as the project's check reads too::

  PASS scan_enable rau_lane shift SS: setup from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 5455.6 ps (flops 5538.0 ps, clock gates 5455.6 ps)
  PASS scan_enable rau_lane shift FF: hold from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 24.0 ps (flops 24.0 ps, clock gates 163.5 ps)

The project's other checks on L9 (8deb4cf) pass: scan shift (8 of 8
chains, 4,658 flops), SLVT 3.1%, utilisation 53.22%, and the clock
(insertion 143.8 to 219.2 ps at SS with 33.6 ps of skew, 104.4 to
171.9 ps and 28.1 ps at TT, 83.1 to 148.5 ps and 29.9 ps at FF).

ECO lane
--------

E8, ``make eco-rau_lane THREADS=4`` at 8deb4cf on L9, rewired the spares as
E1 and E6 did: 23,582 cells, setup +32.0 ps at SS and hold +6.4 ps at FF in
the flow. Its sign-off S26 (``signoff run signoff/rau_lane_eco.toml
--record -j 4``) passed lock, placement, grid, size, structure, design,
frozen, lvs and crossings, and was then stopped with every other run of the
machine. R12's second route was stopped with it, after its repair and
global route (``route_repaired.odb``) and before the end of its detailed
route. S26 was run again alone at 0984fef with ``-j 8``::

  slack setup/shift/SS 5.4551 ns (at least 0), scan_en to u_fadd.u_stage_gate.u_icg/SE
  SIGNOFF PASS rau_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +32.0 ps at SS, hold +1.8 ps at SS (+6.4 ps at FF), 12.95 mW, drop
0.30% on VDD.

Not run
-------

The sequencer's and the top's sign-off, the ECO top's (with its new
``[frozen]`` start), flat timing with ``scan_en`` timed, the scan enable
check of the sequencer and the top, and the hand-off sets of this round.
