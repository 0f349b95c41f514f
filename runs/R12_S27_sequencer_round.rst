R12, S27 and T23, the sequencer with scan enable timed in shift
================================================================

This record covers the sequencer built again from synthesis (R12), its
sign-off with ``scan_en`` timed as a data input in ``shift`` (S27), its
project checks and hand-off set, the project checks of the ECO's lane on
E8, and the top built again on R12's views (T23). Every stage
ran in the project's build folder from a clean checkout of the commit
named.

R12, sequencer
--------------

Run: ``make finish-rau_seq THREADS=4`` (route and post-route on eight
threads as pinned). Placement and the clock tree ran at 169211c (record
S25); the route, post-route repair and finish ran at 5099e0a, whose flow
and constraints are those of 169211c.

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Against R11 and its post-route run 4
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
   * - R12, route
     - -117.4
     - -2.3
     - 59,311
     - R11: -118.8, -2.3, 59,311
   * - R12, postroute
     - +4.1
     - +1.9
     - 59,344
     - run 4: +4.2, +1.9, 2,367 hold buffers (R12 the same)
   * - R12, finish
     - +2.8
     - +0.1
     - 59,344
     - run 4: +1.9, +0.1

The derated global route left 631 overflows, as R11's did, and the
detailed route converged to no violation in 56 minutes at about 16 GB
resident (``FLOW step detailed_route 3340.3 s 16153 MB``). The post-route
stage gave the same 2,367 hold buffers and 138 Vt swaps for setup margin.
The registers are clocked at 218.4 to 347.7 ps at SS in the flow, as on
run 4. The flow's drop estimate reads 2.63 mV worst on VDD at TT.

.. image:: img/rau_seq_finish_r12.png

Project checks on R12 (5099e0a)::

  PASS scan rau_seq: 8 of 8 chains shift, 10616 flops, 255 s
  PASS scan_enable rau_seq shift SS: setup from scan_en to 10616/10616 flop and 1204/1204 clock gate SE pins timed, worst slack 4971.5 ps (flops 5335.0 ps, clock gates 4971.5 ps)
  PASS scan_enable rau_seq shift FF: hold from scan_en to 10616/10616 flop and 1204/1204 clock gate SE pins timed, worst slack 60.4 ps (flops 60.4 ps, clock gates 145.6 ps)
  PASS slvt rau_seq: 3818 SLVT of 59344 cells (6.4%, 10.2% of cell area); LVT 21122, RVT 34404; limit 25%
  PASS utilisation rau_seq: 52.55% (7746 um2 of cells and taps, 10112 um2 of macros, core 33985 um2; 32.4% of the area beside the macros), target 52% within 2 points
  FAIL clock rau_seq func SS: insertion 347.7 ps over 250, skew 126.6 ps over 40; insertion 188.3 to 347.7 ps (limit 250), skew 126.6 ps between registers that talk (limit 40)
  FAIL clock rau_seq func TT: insertion 276.8 ps over 250, skew 103.6 ps over 40; insertion 142.5 to 276.8 ps (limit 250), skew 103.6 ps between registers that talk (limit 40)
  FAIL clock rau_seq func FF: skew 90.9 ps over 40; insertion 118.3 to 240.0 ps (limit 250), skew 90.9 ps between registers that talk (limit 40)

The clock check misses as it did on run 4 (pending row
``clock_insertion``). The hand-off set ``make handoff-rau_seq`` was written
(16 files); its ``shift`` SDC files give ``scan_en`` its 4,000 ps input
delay and no case analysis, and its ``func`` files hold it at 0.

S27, sequencer sign-off
-----------------------

S27, ``signoff run signoff/rau_seq.toml --record -j 4`` at 5099e0a on R12,
alone beside the lane's and the ECO lane's project checks and the top's
flow::

  PASS  slack        36 of 36 items passed, 1337 s
  PASS  clocks       10 of 10 items passed, 2020 s
  PASS  drc          3 of 3 items passed, 3191 s
  PASS  mutants      2 of 2 items passed, 3277 s
  SIGNOFF PASS rau_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +3.6 ps at SS and hold +1.9 ps at FF in ``func`` (S22 on run 4:
+2.5 ps and +1.9 ps), register clock slew at most 40.2 ps at TT, drop
0.40% on VSS and 0.37% on VDD, 83.85 mW. It times 60,172 endpoints, where
S22 timed 48,352: the 11,820 SE pins behind ``scan_en`` are the
difference. In ``shift`` the worst setup path of the mode runs from
``scan_en`` to a clock gate's SE pin::

  slack setup/shift/SS 4.9721 ns (at least 0), scan_en to u_dispatch.g_entry[5].u_gate.u_icg_clone_357/SE
  slack hold/shift/FF 0.00189 ns (at least 0), hist_high[2]$_SDFF_PP0_/QN to hist_high[4]$_SDFF_PP0_/SI

Its figures stand in ``runs/signoff.csv`` in place of S22's.

ECO lane, project checks on E8
------------------------------

``make -C build/eco/root`` with the lane's scan, scan enable, SLVT and
clock checks, on E8 at 5099e0a (``build/eco/root`` links the ECO's lane
build as the lane)::

  PASS scan rau_lane: 8 of 8 chains shift, 4658 flops, 85 s
  PASS scan_enable rau_lane shift SS: setup from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 5456.0 ps (flops 5538.6 ps, clock gates 5456.0 ps)
  PASS scan_enable rau_lane shift FF: hold from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 24.1 ps (flops 24.1 ps, clock gates 163.8 ps)
  PASS slvt rau_lane: 735 SLVT of 23582 cells (3.1%, 5.7% of cell area); LVT 7108, RVT 15739; limit 25%
  PASS clock rau_lane func SS: insertion 143.8 to 219.6 ps (limit 250), skew 33.7 ps between registers that talk (limit 40)
  PASS clock rau_lane func TT: insertion 104.4 to 172.3 ps (limit 250), skew 28.4 ps between registers that talk (limit 40)
  PASS clock rau_lane func FF: insertion 83.2 to 148.9 ps (limit 250), skew 30.3 ps between registers that talk (limit 40)

The hand-off sets ``make handoff-rau_lane`` (L9) and
``make handoff-rau_lane_eco`` (E8) were written at 5099e0a, 16 files each.

T23, top
--------

Run: ``make finish-rau THREADS=4`` (route on eight threads as pinned) at
5099e0a, on R12's views and L9's, from the floorplan on.

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Buffers, hold buffers
     - T22
   * - place
     - -0.1
     - +15.0
     - 10,685
     - 1,466, 0
     - alike
   * - cts
     - -21.4
     - +4.9
     - 12,496
     - 3,134, 1,269
     - alike
   * - route
     - -86.4 (``req_ready``)
     - -1.1
     - 13,726
     - 4,364, 2,318
     - -74.6, -1.9, 13,728
   * - postroute
     - +5.9
     - +2.3
     - 13,726
     - 4,364, 2,318
     - +2.2, +2.7
   * - finish
     - +3.0
     - +2.3
     - 13,726
     - 4,364, 2,318
     - +8.7, +2.7

The global route has no overflow and the detailed route no violation. The
top's registers are clocked at 471.1 to 570.6 ps at SS in the flow.
The flow's drop estimate reads 9.45 mV on VDD and 5.43 mV on VSS at TT.

.. image:: img/rau_finish_t23.png

Project checks on T23 with R12 and L9 (5099e0a)::

  PASS scan_enable rau shift SS: setup from scan_en to 32949/32949 flop and 1352/1352 clock gate SE pins timed, worst slack 4078.8 ps (flops 4439.2 ps, clock gates 4078.8 ps)
  PASS scan_enable rau shift FF: hold from scan_en to 32949/32949 flop and 1352/1352 clock gate SE pins timed, worst slack 35.4 ps (flops 35.4 ps, clock gates 334.0 ps)
  FAIL clock rau func SS: insertion 570.6 ps over 400, skew 186.8 ps over 40; insertion 320.1 to 570.6 ps (limit 400), skew 186.8 ps between registers that talk (limit 40)
  FAIL clock rau func TT: insertion 451.9 ps over 400, skew 139.6 ps over 40; insertion 239.4 to 451.9 ps (limit 400), skew 139.6 ps between registers that talk (limit 40)
  FAIL clock rau func FF: skew 113.0 ps over 40; insertion 194.8 to 391.3 ps (limit 400), skew 113.0 ps between registers that talk (limit 40)

The scan enable check times the whole design flat, with the partitions'
netlists and parasitics. The clock check misses as on T22 (pending row
``clock_insertion``). Flat timing (``make check-flat-timing``) passed its
first corner and was stopped with the round's runs in its second, so it
is not finished::

  PASS flat rau func SS: setup func at SS: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints

The scan shift, SLVT and channel checks of T23 were not run.

S28, ``signoff run signoff/rau.toml --record -j 6`` at f45da3f on T23,
passed lock, size, structure, design, equiv, crossings, electrical,
parasitics, slack, corners, placement, exceptions, constrained, clocks,
grid, coverage, sdc, bench, rtl, power, routing, gatesim, macros, ir and
mutants (25 checks; the drop reads 2.05% on VDD in its ``ir/VDD.log``), and
was stopped with the round's runs before lvs and drc had ended. The
top is therefore not signed off, and no figure of S28 is in
``runs/signoff.csv``.

E9, ``make eco-rau_top THREADS=4`` at f45da3f, repaired and finished T23's
route on the four E8 lanes in ``build/rau_eco``: +5.9 ps at SS and +2.3 ps
at FF after the post-route repair, +3.0 ps and +2.3 ps at the finish, 13,726
cells. Its sign-off, with the ``[frozen]`` start on the top's routed
database, is not run.
