S29, S30 and the hand-off, the top and the ECO's top with scan enable timed
==========================================================================

This record covers the whole sign-off of the top T23 (S29) and of the ECO's
top E9 (S30) with ``scan_en`` timed as a data input in ``shift``, the
project's own checks on both, and the hand-off sets of the top and the ECO's
top. T23 and E9 are described in ``runs/R12_S27_sequencer_round.rst``.
Nothing was built again: every run read the layouts in the project's build
folder as T23 (5099e0a) and E9 (f45da3f) left them.

S29, top
--------

``signoff run signoff/rau.toml --record -j 8`` at 07b8766, alone on the
machine for its first 35 minutes and beside the project's checks below.
Its tree differed from 07b8766 only in the interface text that da1ad61
commits. It took 85 minutes, most of them in drc (224 windows)::

  PASS  slack        30 of 30 items passed, 86 s
  PASS  ir           2 of 2 items passed, 1402 s
  PASS  mutants      2 of 2 items passed, 1570 s
  PASS  lvs          7 of 7 items passed, 2262 s
  SIGNOFF PASS rau: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.4 ps at SS and hold +2.3 ps at FF in ``func``, with the
partitions as their timing views. Drop 2.05% on ``VDD`` (14.3 mV) and
2.02% on ``VSS`` (14.1 mV), 142.3 mW at TT on the workload, register clock
slew at most 42.2 ps, 20,806 endpoints (S23 on T22 timed 17,076, before
``scan_en`` was). The mutation check catches 29 of 30 (19 of 20 in control
logic), as in earlier runs. In ``shift`` the worst setup path runs from
``scan_en`` to the sequencer's ``scan_en`` pin::

  slack setup/func/SS 0.006391 ns (at least 0), rsp_ready to u_east.skid_data[93]$_DFFE_PP_/D
  slack hold/func/FF 0.002259 ns (at least 0), u_west.ack_seq_q[11]$_DFF_P_/QN to u_west.ack_seq_q[13]$_DFF_P_/SI
  slack setup/shift/SS 4.1297 ns (at least 0), scan_en to u_seq/scan_en
  ir drop/VDD pass 2.0461 % (at most 2.25), 14.3 mV at u_seq (78.12, 200.28)

Its figures stand in ``runs/signoff.csv`` in place of S23's.

Project checks on T23
---------------------

At da1ad61, with R12's and L9's layouts for the partitions::

  PASS slvt rau: 172 SLVT of 13726 cells (1.3%, 0.9% of cell area); LVT 5140, RVT 8414; limit 25%
  PASS channels: 7 channels, widest 12.000 um, limit 12 um
  PASS scan rau: 8 of 8 chains shift, 32949 flops, 483 s
  PASS flat rau func SS: setup func at SS: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau func FF: hold func at FF: WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau shift SS: setup shift at SS: WNS 1851.9 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau shift FF: hold shift at FF: WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints

The scan enable and clock checks of T23 are in the R12 record (pass, and
miss by 170.6 ps of insertion and 146.8 ps of skew at SS). Flat timing
takes the netlists and parasitics of all levels (521,256 instances); its
worst hold path in ``func`` runs from a lane's result port register to the
top's result queue. In ``shift`` the worst setup path is an output's
budget, not ``scan_en``, which the scan enable check gives 4,078.8 ps.

S30, the ECO's top
------------------

The ECO top's ``[frozen]`` check starts from the top's routed database
(``build/rau/route.odb``), from which E9's post-route repair and finish
ran. Its first run at 93abe2d passed frozen (ports, pins, pin order,
outline and placement kept), and failed it only because the pending row
``rau_eco:frozen``, which S24 had left, no longer matched a miss; it was
stopped after four minutes, the row removed (ea33712), and the run made
again.

``signoff run signoff/rau_eco.toml --record -j 6`` at ea33712 on E9::

  PASS  frozen       5 of 5 items passed, 180 s
  PASS  slack        30 of 30 items passed, 242 s
  PASS  lvs          7 of 7 items passed, 2741 s
  PASS  mutants      2 of 2 items passed, 2800 s
  PASS  drc          3 of 3 items passed, 6671 s
  SIGNOFF PASS rau_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

It ran beside the release runs and a CI dry run, which made its drc take
111 minutes. The frozen check finds no change of ports, pins, pin order,
outline or placement against the top's routed database. Timing, drop and
power read as S29's to the figures printed (setup +6.4 ps at SS, hold
+2.3 ps at FF, drop 2.05% on ``VDD``, 142.3 mW); the worst paths of both
runs lie in the top's own logic. The mutation check catches 29 of 30
(19 of 20 in control logic). Its figures are the first of ``rau_eco`` in
``runs/signoff.csv``.

Project checks on E8 and E9
---------------------------

``make eco-checks`` at da1ad61 runs the project's checks from
``build/eco/root``, where the ECO's lane and top stand in for the frozen
ones::

  PASS scan rau_lane: 8 of 8 chains shift, 4658 flops, 90 s
  PASS scan_enable rau_lane shift SS: setup from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 5456.0 ps (flops 5538.6 ps, clock gates 5456.0 ps)
  PASS scan_enable rau_lane shift FF: hold from scan_en to 4658/4658 flop and 31/31 clock gate SE pins timed, worst slack 24.1 ps (flops 24.1 ps, clock gates 163.8 ps)
  PASS slvt rau_lane: 735 SLVT of 23582 cells (3.1%, 5.7% of cell area); LVT 7108, RVT 15739; limit 25%
  PASS clock rau_lane func SS: insertion 143.8 to 219.6 ps (limit 250), skew 33.7 ps between registers that talk (limit 40)
  FAIL scan rau: missing chain list of rau: build/rau/reports/place/scan_chains.txt
  PASS scan_enable rau shift SS: setup from scan_en to 32949/32949 flop and 1352/1352 clock gate SE pins timed, worst slack 4078.8 ps (flops 4439.2 ps, clock gates 4078.8 ps)
  PASS scan_enable rau shift FF: hold from scan_en to 32949/32949 flop and 1352/1352 clock gate SE pins timed, worst slack 35.4 ps (flops 35.4 ps, clock gates 333.8 ps)
  PASS slvt rau: 172 SLVT of 13726 cells (1.3%, 0.9% of cell area); LVT 5140, RVT 8414; limit 25%
  FAIL clock rau func SS: insertion 570.6 ps over 400, skew 186.8 ps over 40; insertion 320.1 to 570.6 ps (limit 400), skew 186.8 ps between registers that talk (limit 40)
  PASS flat rau func SS: setup func at SS: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau func FF: hold func at FF: WNS 1.4 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau shift SS: setup shift at SS: WNS 1851.9 ps, TNS 0.0 ps, 0 failing endpoints
  PASS flat rau shift FF: hold shift at FF: WNS 1.4 ps, TNS 0.0 ps, 0 failing endpoints
  7 passed, 2 failed

The ECO top's build held no scan chain list, because ``make eco-rau_top``
copied only the routed database from the top. The ECO keeps the placement
at which the chains were stitched and the floorplan at which the bumps
were drawn, so from 01e21a3 and e106b4d it copies the top's chain list and bump list
beside the database (the hand-off of the ECO top needs both). The check
then passed alone, ``make -C build/eco/root check-scan-rau``::

  PASS scan rau: 8 of 8 chains shift, 32949 flops, 566 s

The clock check of the ECO top misses as T23's does (pending row
``clock_insertion``). Flat hold reads +1.4 ps on E9 and +1.0 ps on T23.

Hand-off sets
-------------

``make handoff-rau`` and ``make handoff-rau_eco`` at ea33712, with only
documents changed in the tree, wrote 22 files each into
``build/handoff/rau`` and ``build/handoff/rau_eco``; both manifests read
"stamps current". The flat timing that each set carries repeats the
figures above. The top's clock report gives the partitions' clock pin
leads ahead of the top's registers (mean 502.6 ps at SS)::

  SS u_lane0/clk                      arrival   249.4 ps, registers   502.6 ps, lead  253.2 ps
  SS u_lane3/clk                      arrival   375.2 ps, registers   502.6 ps, lead  127.4 ps
  SS u_seq/clk                        arrival   161.4 ps, registers   502.6 ps, lead  341.2 ps

Release runs
------------

``signoff run signoff/NAME.toml --release`` applies the release bars: no
open row may match a failing check, and every main figure must lie within
2% of ``runs/signoff.csv``. Each ran into ``build/signoff/release/NAME``
on the layouts above::

  SIGNOFF PASS rau_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rau_lane_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS rau_seq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rau: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rau_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lane's, the ECO lane's and the sequencer's ran at 93abe2d with two,
two and three jobs, the top's at ea33712 and the ECO top's at cdbeadd with
six. Their record checks compare every main figure with the rows of S25,
S26, S27, S29 and S30 and pass. The one open row, ``clock_insertion``, is
the project's own (the clock tree targets), which sign-off does not judge,
so the release runs pass while the design is not signed off.

CI dry run
----------

A clean clone of ea33712 ran ``.ci/run`` with an empty ``HOME`` beside the
ECO top's sign-off and the top's and the sequencer's release runs::

  ci: no failures, 2172 s in all
  18 passed, 0 failed

It took 36 minutes, with a load average of up to 41 on the 15 cores;
the idle figure is CI1's, 1,159 s.
