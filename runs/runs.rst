Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at the slow corner (SS) for setup and the fast corner
(FF) for hold, with 5% OCV and 35 ps of setup uncertainty, in ps. Clocks are
ideal before the clock tree stage. Utilisation counts cells, taps and macros
over the core.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 10 12 10 8 8 10

   * - Run
     - Level
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Util.
   * - P1
     - rau_seq
     - aae7f11
     - place
     - -1010.8
     - -5,340,028
     - -5.9
     - not run
     - not run
     - 53.7%
   * - P2
     - rau_lane
     - 901b3bf
     - place
     - -242.7
     - -105,180.7
     - -1.8
     - not run
     - not run
     - 55.1%
   * - P3
     - rau
     - 92088c3
     - place
     - -395.3
     - -48,439.3
     - -45.4
     - not run
     - not run
     - 71.0%
   * - P4
     - rau_lane
     - 615ef85
     - place
     - -65.6
     - not kept
     - 3.9
     - not run
     - not run
     - 54.1%
   * - P5
     - rau_lane
     - ac85ac3
     - place
     - -17.0
     - -265.7
     - 3.9
     - not run
     - not run
     - 54.2%
   * - P6
     - rau
     - 3dde6c1
     - place
     - -584.8
     - -46,941.9
     - 4.6
     - 257 (estimate)
     - not run
     - 70.8%
   * - P7
     - rau
     - 3dde6c1
     - cts
     - -127.2
     - -6,464.6
     - 4.4
     - -377 hold at global route
     - not run
     - 71.0%
   * - P8
     - rau
     - 45e8ba8
     - cts
     - -133.3
     - -6,798.9
     - 5.0
     - not run
     - not run
     - 71.0%
   * - P9
     - rau
     - 300403d
     - route
     - -187.3
     - -6,307.8
     - -99.3
     - 0
     - 0
     - 71.1%
   * - P10
     - rau
     - 22218f7
     - finish
     - -116.0
     - -6,055.5
     - -25.6
     - 0
     - 0
     - 71.1%
   * - S1
     - rau
     - 22218f7
     - sign-off
     - -119.9
     - not kept
     - -62.5
     - 0
     - see S1
     - 71.1%
   * - R2
     - rau_lane
     - 5f0c845
     - postroute
     - 5.7
     - 0.0
     - -4.4
     - 0
     - 0
     - 59.7%
   * - S2
     - rau_lane
     - 55456be
     - sign-off
     - 5.7
     - 0.0
     - -4.4
     - 0
     - 0
     - 59.7%
   * - P30
     - rau_seq
     - 4cf8067
     - place
     - -7.1
     - -7.1
     - 0.1
     - 0
     - not run
     - 54.0%
   * - P31
     - rau_seq
     - 58dd5d1
     - place
     - 2.7
     - 0.0
     - -7.7
     - 0 (no adjustment)
     - not run
     - 53.8%
   * - C1
     - rau_seq
     - a6eaf4d, see record
     - cts
     - -79.6
     - -2,908.3
     - 4.9
     - stalled
     - not run
     - 57.3%
   * - C2
     - rau_seq
     - a6eaf4d
     - cts
     - -78.8
     - -3,236.2
     - 4.8
     - see R1
     - not run
     - 57.3%
   * - R1
     - rau_seq
     - b36b70d
     - global route
     - not measured
     - not measured
     - not measured
     - 6,707
     - not run
     - 57.3%
   * - P32
     - rau_seq
     - not committed, see record
     - place
     - 2.3
     - 0.0
     - 8.6
     - 1,708 (derated)
     - not run
     - 54.0%
   * - P40
     - rau_seq
     - 35d9e1e
     - place
     - 26.3
     - 0.0
     - 0.1
     - 3,428 (derated)
     - not run
     - 54.0%
   * - P11
     - rau
     - 347c4aa
     - place
     - -732.5
     - -71,209.9
     - 15.0
     - 235 (estimate)
     - not run
     - 70.8%
   * - P12
     - rau
     - 347c4aa
     - cts
     - -96.0
     - -151.9
     - 4.5
     - not run
     - not run
     - 71.1%
   * - P13
     - rau
     - 5e1cb27
     - route
     - -125.7
     - -7,990.2
     - 3.7
     - 0
     - 0
     - 71.3%
   * - P14
     - rau
     - 5e1cb27
     - finish
     - -125.7
     - -7,840.9
     - 3.7
     - 0
     - 0
     - 71.3%
   * - S3
     - rau
     - 5e1cb27
     - sign-off
     - -125.7
     - -8,894
     - 3.7
     - 0
     - not run
     - 71.3%
   * - P33
     - rau_seq
     - d14c37d
     - place
     - -9.6
     - -73.0
     - -3.8
     - 2,559 (derated)
     - not run
     - 54.2%
   * - C3
     - rau_seq
     - d14c37d, see record
     - cts
     - -104.1
     - -5,530.4
     - 3.9
     - 96,149 (derated)
     - not run
     - 57.8%
   * - C4
     - rau_seq
     - 8290ae9 tree stage, see record
     - cts
     - -102.9
     - -4,622.6
     - 3.5
     - not measured
     - not run
     - 57.8%
   * - P41
     - rau_seq
     - f98241c
     - place
     - 22.2
     - 0.0
     - -0.1
     - 10,095 (derated)
     - not run
     - 54.0%
   * - C5
     - rau_seq
     - b0a5ec3
     - cts
     - 3.6
     - 0.0
     - 5.0
     - 20,974 (derated)
     - not run
     - 56.6%
   * - R3
     - rau_seq
     - b0a5ec3
     - global route
     - not run
     - not run
     - not run
     - 18,578 (derated, 30 passes)
     - not run
     - 56.6%
   * - P42
     - rau_seq
     - 901d482
     - place
     - 26.3
     - 0.0
     - 0.1
     - 9,254 (derated)
     - not run
     - 54.0%
   * - C6
     - rau_seq
     - 901d482
     - cts
     - 0.5
     - 0.0
     - 4.3
     - 20,035 (derated)
     - not run
     - 57.0%
   * - R4
     - rau_seq
     - 8d0f053
     - global route
     - -22.3
     - not recorded
     - -165.4
     - 18,421 (derated, 10 passes)
     - not run
     - 57.0%
   * - C7
     - rau_seq
     - 687307b, see record
     - cts
     - 1.0
     - 0.0
     - 4.7
     - not measured
     - not run
     - 57.1%
   * - C8
     - rau_seq
     - c7abc67, see record
     - cts
     - 2.0
     - 0.0
     - 3.2
     - 13,324 (derated)
     - not run
     - 56.3%
   * - T1
     - rau
     - d763bf0
     - place
     - 0.2
     - 0.0
     - 15.2
     - 392 (estimate)
     - not run
     - 70.8%
   * - T2
     - rau
     - d763bf0
     - cts
     - -95.1
     - -7,254.8
     - 5.1
     - not run
     - not run
     - 70.9%
   * - T3
     - rau
     - 2303321
     - cts
     - 3.3
     - 0.0
     - 5.3
     - not run
     - not run
     - 70.9%
   * - T4
     - rau
     - 2303321
     - route
     - -9.4
     - -17.2
     - 6.4
     - 0
     - 0
     - 71.0%
   * - T5
     - rau
     - f4ae4ab
     - postroute
     - 2.6
     - 0.0
     - 6.4
     - 0
     - 0
     - 71.0%
   * - T6
     - rau
     - 593b3f9
     - postroute, finish
     - 2.6, see record
     - 0.0
     - 6.4
     - 0
     - 0
     - 71.0%
   * - T7
     - rau
     - 593b3f9
     - sign-off, timing
     - 2.2
     - 0.0
     - 6.4
     - 0
     - not run
     - 71.0%
   * - L1
     - rau_lane
     - f98241c
     - cts
     - 10.7
     - 0.0
     - 5.0
     - 0 (estimate)
     - not run
     - 56.4%
   * - L2
     - rau_lane
     - not committed, see record
     - cts
     - 2.3 to 10.2
     - 0.0
     - 5.0 to 5.2
     - not run
     - not run
     - 56.9%
   * - L3
     - rau_lane
     - 14e8c2e, 19c0ad2
     - finish
     - 29.1
     - 0.0
     - 4.4
     - 0
     - 0
     - 57.4%
   * - L4
     - rau_lane
     - 19c0ad2
     - sign-off
     - 29.1
     - 0.0
     - 4.4
     - 0
     - 0
     - 57.4%
   * - S4
     - rau_lane
     - 0120af7, layout of L3
     - sign-off
     - 29.1
     - 0.0
     - 4.4
     - 0
     - 0
     - 57.4%
   * - T8
     - rau
     - 0120af7
     - sign-off timing
     - -11.4
     - -279.3
     - 4.4
     - 0
     - 0
     - 70.9%
   * - X1
     - rau_seq
     - 0120af7, see record
     - cts
     - 1.2
     - 0.0
     - -15.1
     - 17,869 (derated)
     - not run
     - 57.3%
   * - X2
     - rau_seq
     - 0120af7, see record
     - cts
     - 0.9
     - 0.0
     - -14.0
     - 16,324 (derated)
     - not run
     - 56.0%
   * - X3
     - rau_seq
     - 0120af7, see record
     - cts
     - 1.9
     - 0.0
     - -20.4
     - 13,232 (derated)
     - not run
     - 56.4%
   * - X4
     - rau_seq
     - 0120af7, see record
     - cts
     - 2.9
     - 0.0
     - -7.2
     - 13,282 (derated)
     - not run
     - 56.2%
   * - X5
     - rau_seq
     - 0120af7, see record
     - cts
     - 2.9
     - 0.0
     - 3.4
     - 13,365 (derated)
     - not run
     - 56.2%
   * - X6
     - rau_seq
     - ac69c11
     - cts
     - 2.9
     - 0.0
     - 3.4
     - 13,260 (derated)
     - not run
     - 56.2%
   * - X7
     - rau_seq
     - ac69c11, see record
     - cts
     - not saved
     - not saved
     - -27.5 before the mend
     - not measured
     - not run
     - not saved
   * - L5
     - rau_lane
     - 308fbbc
     - finish
     - 14.6
     - 0.0
     - 6.1
     - 0
     - 0
     - 57.5%
   * - L6
     - rau_lane
     - 308fbbc
     - sign-off
     - 14.6
     - 0.0
     - 6.1
     - 0
     - 0
     - 57.5%
   * - S5
     - rau_lane
     - 53b395a, layout of L5
     - sign-off
     - 14.6
     - 0.0
     - 6.1
     - 0
     - 0
     - 57.5%
   * - T9
     - rau
     - 5b91bea
     - finish
     - 8.1
     - 0.0
     - 4.9
     - 0
     - 0
     - 70.9%
   * - T10
     - rau
     - 5b91bea, layout of T9
     - sign-off timing
     - 8.1
     - 0.0
     - 4.9
     - 0
     - not run
     - 70.9%
   * - T11
     - rau
     - 5b91bea, bd4ca5a, route of T9
     - postroute, finish (ECO)
     - 8.1
     - 0.0
     - 4.9
     - 0
     - 0
     - 70.9%
   * - T12
     - rau
     - bd4ca5a, layout of T11
     - sign-off timing
     - 8.1
     - 0.0
     - 4.9
     - 0
     - not run
     - 70.9%
   * - L7
     - rau_lane
     - bfcd179 without the default rule on gate nets
     - cts, global route
     - -101.0 before repair
     - -2,794.6 before repair
     - -6.0 before repair
     - 0
     - not run
     - 57.0%
   * - L8
     - rau_lane
     - bfcd179
     - finish
     - 32.2
     - 0.0
     - 6.4
     - 0
     - 0
     - 57.3%
   * - S6
     - rau_lane
     - 07208db, rebuilt L8 layout
     - sign-off
     - 32.2
     - 0.0
     - 6.4
     - 0
     - 0
     - 57.3%
   * - R6
     - rau_seq
     - 07208db
     - route, stopped in detailed route
     - 1.7 at global route
     - 0.0
     - -44.2 at global route
     - 4,183 (derated)
     - 28,002 after iteration 4
     - not kept
   * - T13
     - rau
     - 07208db
     - finish
     - 10.6
     - 0.0
     - 7.2
     - 0
     - 0
     - 70.9%
   * - T14
     - rau
     - 07208db, layout of T13
     - sign-off timing
     - 10.6
     - 0.0
     - 7.2
     - 0
     - not run
     - 70.9%
   * - P43
     - rau_seq
     - ebfae57
     - place
     - 26.3
     - 0.0
     - 0.1
     - 3,496 (derated)
     - not run
     - 54.0%
   * - C9
     - rau_seq
     - ebfae57
     - cts
     - 2.4
     - 0.0
     - 5.0
     - 4,183 (derated, ten passes, in R5)
     - not run
     - 56.8%
   * - C10a
     - rau_seq
     - 07208db with gate clones, see record
     - cts
     - -0.5
     - -0.7
     - -5.6
     - not run
     - not run
     - 57.7%
   * - C10b
     - rau_seq
     - as C10a, one tree, see record
     - cts
     - -5.9
     - -8.0
     - 0.6
     - not run
     - not run
     - 57.0%
   * - C10c
     - rau_seq
     - as C10a, gate clustering, see record
     - cts
     - 0.7
     - 0.0
     - 5.0
     - not run
     - not run
     - 57.3%
   * - R7
     - rau_seq
     - aebc9a6, resumed from R6, see record
     - route (5 iterations)
     - -201.1
     - -7,845.9
     - -110.4
     - not measured
     - 25,917
     - 57.7%
   * - T15
     - rau
     - aebc9a6
     - finish
     - 6.6
     - 0.0
     - 7.7
     - 0
     - 0
     - 70.9%
   * - T16
     - rau
     - 0ecf4ca, route of T15
     - finish (eco-rau)
     - 6.6
     - 0.0
     - 7.7
     - 0
     - 0
     - 70.9%
   * - S7
     - rau_seq
     - 0ecf4ca, layout of R7
     - sign-off
     - see record
     - see record
     - see record
     - see record
     - 13 rules
     - 57.7%
   * - S8
     - rau
     - 0ecf4ca, layout of T16
     - sign-off
     - slack passes
     - slack passes
     - slack passes
     - 0
     - see record
     - 70.9%
   * - P44
     - rau_seq
     - 7a61362, slot reads by rows, see record
     - place
     - 3.8
     - 0.0
     - -2.6
     - 3,763
     - not run
     - 54.1%
   * - P45
     - rau_seq
     - as P44, slot flops held as an array
     - place
     - 0.4
     - 0.0
     - -3.9
     - 54,614
     - not run
     - 54.1%
   * - P46a
     - rau_seq
     - as P44, derated before placement, see record
     - place
     - -0.1
     - -0.1
     - -6.5
     - 3,849
     - not run
     - 54.3%
   * - P46b
     - rau_seq
     - 7a61362, derated before placement, see record
     - place
     - -5.8
     - -39.1
     - -0.5
     - 3,522
     - not run
     - 54.2%
   * - P47a
     - rau_seq
     - as P44, no timing weights
     - place
     - -5.1
     - -5.7
     - -4.3
     - 4,024
     - not run
     - 54.0%
   * - P47b
     - rau_seq
     - 7a61362, no timing weights
     - place
     - 15.4
     - 0.0
     - -7.7
     - 4,863
     - not run
     - 53.9%
   * - T17
     - rau
     - 7a61362, partitions' finish views
     - finish
     - -29.0
     - -86.3
     - 7.2
     - 0
     - 0
     - 71.3%
   * - S9
     - rau
     - 7a61362, layout of T17
     - sign-off
     - see record
     - see record
     - see record
     - 0
     - see record
     - 71.3%
   * - E1
     - rau_lane
     - fc4b726, ECO on the rebuilt L8 layout
     - ECO stage
     - 32.0
     - 0.0
     - 6.4
     - 0
     - 0
     - 57.3%
   * - E2
     - rau_lane
     - fc4b726, layout of E1
     - sign-off
     - 32.0
     - 0.0
     - 1.8 at SS
     - 0
     - 0
     - 57.3%

The records below give the cause and the next step of each. Records from P31
on stand in files of their own beside this one (``P31_rau_seq_place.rst``,
``C2_rau_seq_cts.rst``, ``R1_rau_seq_global_route.rst``,
``P32_rau_seq_place_channels.rst``, ``P33_rau_seq_place_derated_padded.rst``,
``C3_rau_seq_cts_padded.rst``, ``C4_rau_seq_cts_unpadded.rst``,
``C5_rau_seq_scan_groups.rst``, ``R4_rau_seq_route.rst``,
``X1_rau_seq_cts_slot_trees.rst``,
``T1_rau_place_setup_repair.rst``, ``T3_rau_cts_hold_leaves.rst``,
``T5_rau_route_postroute.rst``, ``T7_rau_signoff_timing.rst``,
``L1_rau_lane_cts_stitch.rst``, ``L2_rau_lane_cts_trials.rst``,
``L3_rau_lane_route_finish.rst``, ``L4_rau_lane_signoff.rst``,
``L5_rau_lane_leaf_buffers.rst``, ``L6_rau_lane_signoff.rst``,
``T9_rau_hold_branches.rst``, ``P43_rau_seq_place_scan_span.rst``,
``L8_rau_lane_gate_roots.rst``, ``S6_rau_lane_signoff.rst``, ``R6_rau_seq_route.rst``,
``T13_rau_route_l8.rst``, ``C10_rau_seq_cts_gate_clones.rst``, ``R7_rau_seq_route_capped.rst``, ``T15_rau_grid_m8.rst``, ``S7_S8_signoff.rst``,
``P44_rau_seq_place_slot_reads.rst``, ``T17_rau_finish_views.rst``,
``E1_E2_rau_lane_eco.rst``).

P1, sequencer, first placement
------------------------------

The first placement of the sequencer missed the clock by about a nanosecond.
The worst paths start at the history write's input register and end at the
slot marks and expected low bytes of all 256 sources::

  Startpoint: hist_data_q[67]$_DFF_P_
  Endpoint: u_slots.g_source[19].marks[4]$_DFF_P_
                                 -1024.43   slack (VIOLATED)

The test of a history write reads the expected low byte of its source through
a 256-way select, compares it and then decodes the source again to write the
slot's marks, all in one cycle and across the middle band, which is about
120 um tall. The fix is in the RTL: split the test over two registered steps
with the select, the compare and the write decode each in its own cycle.
The history write has no back-pressure, so this adds a cycle to the
application of a history write and nothing to a request's latency.

P2, lane, placement after the first synthesis
---------------------------------------------

The lane missed by 243 ps. The worst path runs from the lookup register
through 14 gates of write-back selection to the bank's write data::

  Startpoint: lookup_op[138]$_DFF_P_
  Endpoint: u_bank0.u_macro (rising edge-triggered flip-flop clocked by clk)
  ... u_bank0.u_macro/wd_in[59] (fakeram_256x64)
                                 -242.67   slack (VIOLATED)

The choice of the entry that writes back depends on whether the current
lookup reads the same bank, so the decision, a 13-way select of 64-bit values
and the macro's 50 ps of setup share one cycle. The fix is in the RTL: choose
the write-back entry a cycle ahead, register its data and address, and let
the lookup only allow or hold the write.

P3, top, first placement
------------------------

The top missed by 395 ps with the partitions' abstracts taken from their
placed databases. The worst path crosses the die twice in one cycle: the
history station's valid in the east strip feeds the drain condition in the
west strip, whose result loads the acknowledgement slot back in the east
strip::

  Startpoint: u_east.station_valid$_SDFF_PN0_
  Endpoint: u_east.ack_seq_q[6]$_DFFE_PP_
                                 -395.27   slack (VIOLATED)

Detour buffers lead the wire around the partitions, about 540 um in all. The
fix is in the RTL: register the history-busy flag in the east strip and the
acknowledgement in the west strip, and lengthen the drain's history allowance
by the added cycle. Hold at the fast corner (-45 ps at the op-bus stations)
is left to the clock tree stage, which hangs the partitions ahead of the
registers and repairs hold.

P4, lane, placement after the write-back fix
--------------------------------------------

The bank ports, the write-back choice and the issue decisions now start from
flops (commit 615ef85), as P2 called for. The lane's placement in a clean CI
run (``make ci``) then missed by 65.6 ps at SS, against 242.7 ps in P2, with
hold at FF met by 3.9 ps before the clock tree. That is just short of the 5%
target (-59 ps). The TNS of this run was not kept.

The lane's own logic is no longer the limit: its worst register path in the
same flow is -17.0 ps. The worst endpoints are the ``scan_out`` ports, at -60
to -70 ps against their 823 ps output budget. The flow's port buffering
chose the delay cell HB3xp67 (about 220 ps) for 286 of the 287 port buffers,
and the scan chain tails are flops far from the east-edge pins::

  slot[2].op[74] (164 ps) -> HB3xp67 (223 ps) -> scan_out[1]   -70.0 ps

The fix is in the flow: keep the delay cells out of port buffering and end
each chain near its output pin.

P5, lane, placement with named port buffers
-------------------------------------------

The port buffers are now BUFx4f (commit ac85ac3), as P4 called for. The
lane's placement then misses by 17.0 ps at SS, inside the 5% target of
-59 ps, with hold at FF met by 3.9 ps before the clock tree. The scan_out
ports are no longer among the worst endpoints. The worst path is the lane's
own, from the lookup's execute flag to the table's room flag::

  Startpoint: lookup_execute$_DFF_P_
  Endpoint: u_table.room_vacant$_SDFF_PN1_
                                -16.96   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - WNS (ps)
     - -65.6
     - -17.0
   * - TNS (ps)
     - not kept
     - -265.7
   * - Hold at FF (ps)
     - 3.9
     - 3.9
   * - Cells
     - not kept
     - 22,063

.. image:: img/rau_lane_place.png
   :width: 300

P6, top, placement with the registered drain handshake
------------------------------------------------------

The top was placed again with the RTL of commit 2546733, which registers
the acknowledgement in the west strip and the history-busy flag in the east
strip, with the lane's finish views and abstracts of the sequencer's clock
tree database (``make place-rau PARTITION_STAGE=cts``). The drain condition
no longer crosses the die. Placement has no setup repair, and the worst path
is now the merge select in the east strip, whose two high-fanout nets the
design repair buffered as chains along the strip::

  Startpoint: result[3].u_queue.read_slot[2]$_SDFFE_PN0P_
  ... load_slew3629 ... load_slew3592 (14 buffers, about 650 ps)
  Endpoint: u_east.east_data[91]$_DFFE_PP_
                                 -584.84   slack (VIOLATED)

The setup repair of the clock tree stage takes these chains apart (P7), so
the placement figure overstates the miss. The worst paths after repair are
``rsp_ready`` into the east port's skid and output registers (-127 ps, a
fanout of about 200 behind a hold delay cell) and the scan segment's tail
into the sequencer's ``scan_in[2]`` (-121 ps). The tail flop also drives
the east strip's logic, so the scan wire waited behind nine repair buffers
before its detour round the sequencer. The place stage now gives each
segment's tail a buffer of its own.

P7, top, clock tree from the tree builder
-----------------------------------------

The tree builder rooted the register tree in the station channel and
estimated its wires as if they could cross the sequencer. At placement
parasitics the stage looked sound (WNS -127.2 ps, hold +4.4 ps, registers
265 to 350 ps at FF). The router leads those wires round the sequencer, and
with global route parasitics the picture changed:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS, placement
     - SS, global route
   * - west strip
     - 214
     - 560 to 641
     - 950 to 999
   * - station channel
     - 688
     - 483 to 595
     - 693 to 745
   * - east strip
     - 2,788
     - 545 to 652
     - 714 to 818

Two unbuffered clock wires took about 250 ps each at FF. Hold repair at
global route started at -376.9 ps on 2,388 endpoints, and the run was
stopped. The figures are from an analysis session on the P7 database with
the route stage's layers.

P8, top, clock trunk
--------------------

The clock now runs on a trunk built by the clock tree stage: up the west
strip, across the top area north of the sequencer, down the station channel
and through the channel between lanes 1 and 2 to the east strip, with a
BUFx16f every 100 um. The tree builder builds a tree under each of four
taps (west strip, stations, the east strip's free registers and its clock
gates), and the taps are balanced to within 6 ps at FF with BUFx4f
buffers. The sequencer's pin hangs next to the port, and each lane's pin on
a feeder from the station channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7
     - P8
   * - setup at global route, before and after repair
     - not reached
     - -155.6, +3.7
   * - hold at global route, before and after repair
     - -376.9, stopped
     - -6.3, +10.0 (648 buffers)
   * - registers at FF, placement parasitics
     - 265 to 350
     - 339 to 466
   * - registers at SS, placement parasitics
     - 438 to 539
     - 547 to 680

The trunk is about 570 um long and costs about 25 ps a stage at FF, so the
top's registers are clocked well beyond the plan's 400 ps. The lanes come
too late: their pins lead the top's registers by 136, 106, 73 and 41 ps at
FF (lanes 0 to 3) against the 153 ps of their own trees, because the trunk
reaches the south end of the station channel last. The sequencer leads by
218 ps against 221 ps. The layout after the clock tree:

.. image:: img/rau_cts.png
   :width: 50%

P9, top, routing
----------------

Global route found no overflow (5.2% of the M2 to M7 tracks in use) and
repair at its parasitics took setup from -155.6 to +3.7 ps at SS and hold
from -6.3 to +10.0 ps at FF with 648 buffers. Detailed route took 56 minutes
on four threads and left no violation (4,144 after the first pass, 392,
203, 7, 1, 1, 0). The extracted figures of this stage are wrong: 328 nets
that the flow names after their driving buffer (the clock trunk, the taps,
the detours and the scan tails) lost their wires when the SPEF was read
back, because a reader takes ``NAME:N`` for a pin of instance ``NAME``::

  [WARNING STA-1652] build/rau/rau.spef line 99198, pin detour_80_1:68 not found.

The trunk then read about 10 ps a stage at FF with no wire at all, and hold
at FF read -99.3 ps. The finish stage renames those nets before it
extracts (P10). The route stage's own reports and the cause in the scripts
that name the nets are left as they are.

P10, top, finish
----------------

The finish stage renames the 328 nets, fills the rows, writes the final
database, DEF, netlist and GDS (the lane's layout merged, the sequencer's
left empty because it has only an abstract), and extracts. With the wires
read back, the figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - P9 (route, SPEF misread)
     - P10 (finish)
   * - setup WNS / TNS at SS
     - -187.3 / -6,307.8
     - -116.0 / -6,055.5
   * - hold WNS / TNS at FF
     - -99.3 / -16,230.4
     - -25.6 / -37.2
   * - hold WNS / TNS at TT
     - -122.3 / -17,278.3
     - -44.5 / -1,062.3
   * - registers at FF
     - 202 to 352
     - 290 to 383
   * - registers at SS
     - 351 to 619
     - 475 to 647
   * - static drop VDD / VSS at TT
     - not run
     - 4.04% / 2.42%

The worst setup path is ``rsp_ready`` into the east port's skid registers.
It starts at the input budget's reference register, a gated result queue
register at 551 ps, and ends at a free east register at 464 ps::

  rsp_ready (in)             1161.06
  hold6646/Y (HB4xp67)        113.49  1274.55
  ... six fanout buffers and gates ...
  u_east.skid_data[61]/D              1696.32
                                       -116.00   slack (VIOLATED)

The taps were balanced at FF with the placement's clock wire estimate, so
at SS the gated branches, which hold more cell delay, come about 80 ps later
than the free ones, and the hold repair at FF put a 113 ps delay cell on
``rsp_ready``. The hold misses are on ``rst_n`` and ``req_data`` into the
west strip, whose tap took 31 BUFx4f at placement parasitics. With the
extracted trunk, faster than estimated, the west strip's registers are
clocked at about 390 ps at FF, 62 ps after the mean of 328 ps and 92 ps
after the register that the port budgets count from. The lanes' pins lead the top's registers by 135, 128,
86 and 66 ps at FF against 153 ps, and the sequencer's by 180 ps against
221 ps.

The fixes are in the clock tree stage: balance the taps at both corners and
with the trunk's wire estimated on the layers it is routed on, and give the
lanes a faster feed to the south end of the station channel. The layout
after finishing:

.. image:: img/rau_finish.png
   :width: 50%

S1, top, sign-off on the finish of P10
--------------------------------------

``signoff run signoff/rau.toml`` was run on the P10 layout in three parts:
the function checks (``--only lock,design,bench,coverage,mutants,size``),
every other check but ``drc``, and ``drc`` alone. The sequencer's views
were its abstracts, copied beside its build for the run, and it has no
layout. Hold is worst at SS, not FF, because the west strip's 31 tap delay
buffers scale with the corner while the trunk's wire does not.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - design, bench, coverage, mutants, gatesim, size, structure,
       crossings, placement, grid, parasitics, corners, macros, sdc,
       constrained, exceptions
     - pass
     -
   * - routing
     - pass
     - no router violation, no open or short; only the stale pending row
       ``rau:routing`` failed, and it is removed
   * - slack
     - open
     - setup -119.9 ps at SS (``rsp_ready`` to ``u_east.skid_data[61]``,
       127 endpoints), output setup -80.8 ps (``req_ready``), hold -62.5 ps
       at SS, -38.1 ps at TT and -19.9 ps at FF (``rst_n`` to
       ``u_west.port_ready``)
   * - clocks
     - fail
     - port skew 128 ps at SS and 74 ps at TT against 58.8 ps (the west
       strip late), clock pin slew 232 ps at TT on 27 station flops against
       60 ps; latency 518 ps mean at SS, skew 172 ps
   * - electrical
     - fail
     - slew up to 425 ps at SS on 56 detour buffer inputs (nets made after
       design repair), and 10 ports without a buffer (``req_ready``,
       ``rst_n``, ``scan_out``)
   * - equiv, rtl
     - fail
     - the sequencer's ``scan_in`` pins are driven by the stitched chain
       segments; ``u_east.east_data[89:90]`` and ``skid_data[89:90]``
       unmatched, because ``ack_status_q[2:1]`` of the RTL has no partner
       in the netlist
   * - lvs, power, ir, levels
     - error
     - the sequencer has no ``final.gds``
   * - goals
     - error
     - the bench ran in the first part, so this part measured no figure
       (that part gave throughput 100%, latency 13 and 17 cycles)
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the top
   * - drc
     - error
     - the sequencer has no ``final.gds``, so the deck was not run

The project's own checks on the same layout: ``make check-slvt-rau`` passes
(155 SLVT of 13,422 cells, 1.2%) and ``make check-channels`` passes (widest
channel 12.000 um). ``make check-clock-rau`` and the flat timing need the
sequencer's final netlist and were not run.

The next run should change four things, none of which was tried here. The
place stage should buffer the top's ports as the partitions do. Design
repair should run again after the detours, whose BUFx4f drive up to 200 um
round a partition's end. The clock tree stage should balance its taps at
SS as well as FF, with the trunk's wire estimated on the layers it is
routed on, and feed the south lanes faster. The scripts that make buffers
should name each output net apart from its buffer, so that the route
stage's own SPEF is read right.

R2, lane, clock tree, routing and post-route swaps
--------------------------------------------------

Run: ``make finish-rau_lane THREADS=4`` from the placement of P5, at
commits 8202e2f (clock tree and routing), 0a481c3 and 5f0c845 (post-route
stage and finish).

The first clock tree of this placement missed setup by 194.9 ps. The tree
builder's latency balancing had put 18 delay buffers on the clock, six of
them at the root of the register tree, which then reached the registers
about 74 ps after the clock gates' registers at FF. Hold repair mended the
resulting hold misses with delay cells at the endpoints, two of them
(220 ps) on the lookup path::

  Startpoint: lookup_execute$_DFF_P_
  Endpoint: lookup_op[1]$_DFF_P_
  ... hold2829/Y (HB4xp67_ASAP7_75t_R)   114.85
  ... hold2830/Y (HB4xp67_ASAP7_75t_R)   105.30
                                -194.86   slack (VIOLATED)

The clock stage now removes those delay buffers and repairs hold only where
setup can spare it. Routing then left one setup miss (-6.4 ps), one hold
miss (-12.4 ps) and five pins over the 320 ps slew limit. A new post-route
stage mends them by Vt swaps alone, which keep every pin and wire where
they are: the slow drivers and the setup path are made faster and the hold
path's launch register slower. A repair with new and resized cells and an
incremental detailed route was tried first; the router restarted with about
370,000 violations over the whole lane and was stopped. The same happened
when only six long clock nets were torn up, so the cause lies in rerouting
this database, not in the repair. It is not understood yet.

One hold miss is left (-4.4 ps at FF). Its capture register sits on a gated
leaf net of table entry 10 that the router detoured to 177 um on M2 and M3
for 13 sinks in a 32 x 25 um box, which gives 244 ps of clock slew at TT.
Six gated leaf nets of the table are routed more than twice their span.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree, first
     - Tree
     - Route
     - Post-route
   * - setup WNS at SS (ps)
     - -194.9
     - 0.8
     - -6.4
     - 5.7
   * - hold WNS at FF (ps)
     - 4.6
     - 5.0
     - -12.4
     - -4.4
   * - hold buffers
     - 1,830
     - 1,878
     - 3,022
     - 3,022
   * - register clock arrival at SS (ps)
     - 266 to 336
     - 200 to 308
     - 189 to 321
     - 189 to 321
   * - detailed route violations
     - not run
     - not run
     - 0
     - 0

.. image:: img/rau_lane_route.png
   :width: 300

S2, lane, whole sign-off
------------------------

``signoff run signoff/rau_lane.toml --record`` was run whole, in both
modes at every corner, on the finish of R2. It passed 25 checks, among them
bench, coverage, mutants, gatesim, equiv, rtl, lvs, drc, electrical,
routing, power and ir, and wrote the lane's row of ``runs/signoff.csv``.
An earlier whole run on the layout before the post-route stage had failed
structure (the op bus's six reserved bits, now listed as unread inputs),
electrical (five pins up to 338 ps of slew) and slack (setup -6.4 ps, hold
-12.4 ps). A run between the two failed lvs on four M2 patches that the
post-route database had lost to extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - slack
     - open
     - hold -4.4 ps at FF, ``update_operand[43]`` to
       ``u_table.entry[10].value[43]``; setup +5.7 ps at SS
   * - clocks
     - fail
     - clock pin slew 243.8 ps at TT against 60 ps on the 64 registers of
       table entry 10, behind the detoured gated leaf net of R2; clock skew
       132 ps, mean latency 238 ps at SS
   * - ir, power
     - pass
     - 0.31% drop, 12.15 mW on the workload
   * - placement
     - pass
     - 26,054 cells, 59.7% of the core after the tree and repair

The project's own checks on the same layout (``make check-scan-rau_lane
check-slvt-rau_lane check-utilisation-rau_lane check-clock-rau_lane``):
8 of 8 chains shift (4,658 flops), SLVT 0.3% of cells, starting utilisation
53.2%. The clock check fails: insertion 321.1 ps at SS against 250 ps and
126.0 ps of skew between registers that talk, with the FP64 adder's gated
tree the latest. The tree builder's delay buffers that R2 removed had
balanced that tree against the registers, and too far for the table's
gated trees. A tree that balances each gated branch on its own is the next
step.

P30, sequencer, state read a cycle ahead
----------------------------------------

At ac85ac3 the sequencer placed at -79.7 ps (TNS -3.8 ns) with the committed
flow. Its worst paths started at the state RAM, whose data (240 ps after the
clock) ran through the classification into the admission, the dispatch
buffer and the RAM's own write port in the same cycle::

  Startpoint: u_state.u_macro (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_arrival.count[1]$_SDFF_PN0_
                                 -79.74   slack (VIOLATED)

The fix is in the RTL and keeps the latency at 13 and 17 cycles. The state RAM
now reads the source that will be at the head in the next cycle, and a state
register with forwarding of the two writes that the read misses feeds the
classification (``doc/plan.rst``, Pipeline and latency). The read takes the
pop for granted, so its address waits for no admission logic, and only the
port beat of an empty queue reaches the RAM's address pins straight from the
port, through one select. The window's distance is kept in a register, the
window head's departed vector moves with the head, and the departure lookup
and a lane's readiness were taken off the slot decode.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Commit
     - WNS
     - TNS
     - Worst path
   * - ac85ac3
     - -79.7
     - -3,798.2
     - state RAM data to the arrival queue's count
   * - ad5076e
     - -152.3
     - -872.2
     - arrival port to the state RAM's read address
   * - fa41ca5
     - -37.8
     - -148.1
     - slot update's source to the applied history write's decode
   * - 4cf8067
     - -7.1
     - -7.1
     - scan chain tail to ``scan_out[4]``

At 4cf8067 the only failing endpoint is ``scan_out[4]``, whose chain ends at
a dispatch entry flop in the middle of the band::

  Startpoint: u_dispatch.g_entry[11].stored_op_n[12]$_DFF_P_
  Endpoint: scan_out[4] (output port clocked by clk)
                                  -7.11   slack (VIOLATED)

The worst register path is +36.8 ps (lane 0's op select), and the state
RAM's read address from the arrival port has +57 ps. Hold at FF is met by
0.1 ps before the clock tree. A variant that also copied the selects of the
arrival queue's slot lookup placed at WNS -63.8 ps, because one bit of lane
0's op register was placed about 200 um from its select, so the placement
still moves by tens of picoseconds between RTL changes. The flow has no
setup repair at placement yet, and the clock tree stage will hang the
macros' clocks ahead of the registers, which costs the paths into the
macros about 60 ps.

P40, sequencer, placement of the frozen RTL
-------------------------------------------

Run: ``make place-rau_seq THREADS=4`` at commit 35d9e1e, which joins the
sequencer RTL of P30 with the placement's setup repair of P31. The
sequencer then meets the clock at placement with 26.3 ps to spare at SS and
hold met by 0.1 ps at FF before the clock tree. Synthesis gives 43,966
cells, placement 49,526 with one SLVT cell. The worst endpoint is a scan
chain's tail at its output port::

  Startpoint: u_dispatch.g_entry[11].stored_op_n[12]$_DFF_P_
  Endpoint: scan_out[4] (output port clocked by clk)
                                 26.29   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - P30
     - P31
     - P40
   * - RTL
     - 4cf8067
     - before 4cd7445
     - 4cf8067 and e2d0012
   * - setup repair at placement
     - no
     - yes
     - yes
   * - WNS at SS (ps)
     - -7.1
     - 2.7
     - 26.3
   * - hold at FF (ps)
     - 0.1
     - -7.7
     - 0.1

.. image:: img/rau_seq_place.png
   :width: 300

P11, top, placement with port buffers
-------------------------------------

The top was placed again with the lane's finish views of the post-route
stage and the sequencer's clock tree abstracts (``make cts-rau
PARTITION_STAGE=cts``, commit 347c4aa). The place stage now buffers every
port with BUFx4f, 179 inputs and 102 outputs, so that ``req_ready``,
``rst_n`` and the ``scan_out`` ports, which S1 found bare, get a buffer
too. The worst path is the merge select in the east strip through repair
chains, as in P6, and the clock tree stage takes it apart::

  Startpoint: result[1].u_queue.read_slot[5]$_SDFFE_PN0P_
  ... load_slew3017 ... load_slew2668 (23 buffers)
  Endpoint: u_east.east_data[55]$_DFFE_PP_
                                 -732.45   slack (VIOLATED)

P12, top, clock taps balanced at both corners
---------------------------------------------

The taps in P10 were balanced at FF with M5's resistance and capacitance
for the clock wires. An analysis of the P10 layout at both parasitics
showed that estimate to be slow on the trunk, and the error grew along
it:

.. list-table::
   :header-rows: 1

   * - Pin, ps at FF / SS
     - M5 estimate
     - 80% of M5
     - extracted
   * - ``clock_trunk_4/Y``
     - 132.6 / 209.8
     - 116.1 / 188.0
     - 108.7 / 173.8
   * - ``clock_trunk_8/Y`` (trunk's end)
     - 259.3 / 392.2
     - 221.4 / 343.3
     - 222.4 / 335.7
   * - ``clock_tap_east/Y``
     - 271.6 / 431.7
     - 243.4 / 395.2
     - 246.5 / 375.6
   * - mean register arrival
     - 359.8 / 572.9
     - 319.7 / 520.3
     - 327.7 / 518.3

The west strip's tap, at the trunk's root, had taken 31 delay buffers to
match the overestimated trunk, so it came 62 ps after the mean at FF and
128 ps at SS. The clock tree stage now estimates clock wires at 80% of
M5's values once the trees are built, and gives each tap the count of
BUFx4f delay buffers (about 10 ps at FF and 17 ps at SS each) that evens
its residuals at the two corners. Leaf clusters are capped at 50 um,
because one leaf of the station tap in P10 served 27 registers spread over
290 um of the station channel (232 ps of clock slew at TT).

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P12
   * - setup WNS / TNS at SS
     - -133.3 / -6,798.9
     - -96.0 / -151.9
   * - hold WNS at FF
     - 5.0
     - 4.5
   * - registers at SS
     - 547 to 680
     - 497.5 to 566.6
   * - registers at FF
     - 339 to 466
     - 292.5 to 370.3
   * - tap delay buffers
     - 39
     - 29
   * - tap means at FF (west, station, east, gates)
     - within 6
     - 291.7, 315.8, 314.6, 313.1
   * - tap means at SS
     - not balanced
     - 513.5, 508.4, 493.6, 496.8

The worst path is now the raw ``rst_n`` into ``u_east.rsp_valid``, which
the RTL holds low from the first edge with the pin, through a 99 ps hold
delay cell, its port buffer and a detour round the sequencer
(-96.0 ps). The sequencer's lead target changed in this run: with its
abstracts copied beside its build for S1, the stage reads the longest
clock path of its view (275.2 ps at FF) in place of its mean (221.0 ps),
and hangs its pin 265 ps ahead of the registers. The lanes lead by 105,
82, 56 and 29 ps at FF, later than in P8, because the top's registers now
come about 45 ps sooner while the lanes' feeders stay where they were.

.. image:: img/rau_cts_p12.png
   :width: 50%

P13, top, routing
-----------------

Global route found no overflow (5.2% of the tracks in use). At its
parasitics the setup repair took the worst path from -141.2 to +2.1 ps at
SS, and hold repair started at -43.7 ps on 2,097 endpoints and ended at
+10.0 ps with 1,743 buffers, against 648 in P9. The hold misses were the
station registers behind the sequencer, which now leads by its longest
clock path, and the global route estimate, which uses the layers' own
resistance and capacitance, makes the trunk slower still. A second design
repair after the detours found 124 slew violations and added 85 buffers in
58 nets. Detailed route took 58 minutes on four threads and left no
violation (4,440 after the first pass, 339, 216, 1, 0). Every net now has a
name of its own, so the stage's SPEF reads back whole and its figures agree
with the finish stage's.

The worst path is the merge select in the east strip again, now behind a
95 ps hold delay cell that the repair at global route put on its start::

  result[0].u_queue.read_slot[1]$_SDFFE_PN0P_/QN   614.42
  hold6284/Y (HB4xp67)                     95.29   709.71
  ... ten fanout buffers, eight gates ...
  u_east.east_data[53]/D                          1759.61
                                         -125.71   slack (VIOLATED)

P14, top, finish
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
     - P14
   * - setup WNS / TNS at SS
     - -116.0 / -6,055.5
     - -125.7 / -7,840.9
   * - hold WNS at FF
     - -25.6
     - 3.7
   * - hold WNS at TT
     - -44.5
     - 11.4
   * - registers at SS
     - 475 to 647
     - 475.5 to 544.2
   * - registers at FF
     - 290 to 383
     - 288.2 to 342.4
   * - hold buffers
     - not kept
     - 3,926
   * - slew over 320 ps (flow's report)
     - not kept
     - 19 pins, worst 364.6 ps
   * - static drop VDD / VSS at TT
     - 4.04% / 2.42%
     - 3.81% / 2.42%

Hold is met at every corner in the flow's analysis and the register clocks
spread over 69 ps at SS, against 172 ps. Setup is 10 ps worse, because the
hold repair at global route added delay cells on the merge select's start.
The lanes lead the top's registers by 117, 99, 66 and 46 ps at FF and the
sequencer by 265 ps. The remaining slew misses are detour legs and gates
whose routed wire came out longer than the global route estimate.

.. image:: img/rau_finish_p14.png
   :width: 50%

S3, top, sign-off on the finish of P14
--------------------------------------

``signoff run signoff/rau.toml --out build/so_top2`` was run whole on the
P14 layout, with the lane's finish views and the sequencer's clock tree
abstracts copied beside its build. The sequencer has no layout, so drc,
lvs, power, ir and levels could not run, as in S1. The TNS in the table
is the sum of the setup misses that the check reports (8.894 ns over 131
endpoints).

.. list-table::
   :header-rows: 1

   * - Check
     - S1
     - S3
   * - design, bench, coverage, mutants, gatesim, size, structure,
       crossings, placement, grid, parasitics, corners, macros, sdc,
       constrained, exceptions, routing, goals
     - pass (goals not measured)
     - pass
   * - equiv, rtl
     - fail on ``u_seq/scan_in`` and ``ack_status_q[2:1]``
     - pass, with the sequencer's ``scan_in`` pins held and the two
       constant status bits listed as moved by synthesis
   * - slack
     - setup -119.9 ps, hold -62.5 ps at SS
     - setup -125.7 ps at SS (131 endpoints), output setup -61.6 ps
       (``rst_n`` to ``req_ready``); hold +3.7 ps at FF, +17.0 at SS,
       +11.4 at TT
   * - clocks
     - port skew 128 ps at SS, clock pin slew 232 ps at TT (27 pins)
     - port skew 28.8 ps at SS passes; clock pin slew 116.8 ps at TT on
       23 pins against 60 ps
   * - electrical
     - slew 425 ps at SS on 56 pins, 10 ports without a buffer
     - slew 364.6 ps at SS on 19 pins, 2 pins at TT; every port buffered
   * - lvs, power, ir, levels, drc
     - error
     - error, the sequencer has no ``final.gds``
   * - record
     - error
     - error, no row in ``runs/signoff.csv``; a second run with
       ``--record --only slack,clocks,size,placement,routing,record``
       wrote the top's figures there

Register clocks now lie between 475.5 and 544.2 ps at SS (skew 68.7 ps,
mean 496 ps), still over the plan's 40 ps and 400 ps. The clock pin slew
misses are one leaf of the station tap whose 24 registers run 225 um along
the station channel, from y = 72 to 297 um: the cluster cap of P12 did not
split it. The setup misses are the merge select behind the hold delay cell
of P13 and the raw reset into ``req_ready``.

The next run should change three things. Split any leaf clock net whose
registers span more than 50 um with a buffer for each part, ahead of the
tap balance. Calibrate the layers' resistance and capacitance for global
route parasitics as the clock wire was calibrated here, so that hold
repair there does not pile delay cells onto setup paths, and write the
sequencer's mean clock arrival beside its copied views, so that its lead
stays at 221 ps. Give the south lanes a faster feed from the trunk, since
they lead the top's registers by only 66 and 46 ps at FF.

S4, lane, sign-off recorded on the L3 layout
--------------------------------------------

Run: ``signoff run signoff/rau_lane.toml --record -j 4`` at commit 0120af7 on
the finish of run L3 (the flow of commit 19c0ad2). It passes 27 checks and
leaves ``clocks`` open on its pending row, so the verdict is SIGNOFF OPEN::

  OPEN  clocks       8 of 10 items passed, 821 s
  SIGNOFF OPEN rau_lane (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, record

The lane's row in ``runs/signoff.csv`` now holds this run's figures in
place of S2's. The clock pin slew misses are those of L4 (236.5 ps at TT on
38 pins of table entries 11, 10 and 2).

T8, top, the whole flow on the lane's L3 views
----------------------------------------------

Run: ``make finish-rau PARTITION_STAGE=cts THREADS=4`` at commit 0120af7, with
the lane's finish views of run L3 and abstracts of the sequencer's tree of
run C6, then ``signoff run signoff/rau.toml --only timing`` on the finish,
with those abstracts copied beside the sequencer's build for the run and
removed after it. This is the first top run on the frozen RTL at every
level.

The top placed at +2.8 ps at SS and met hold by 15.0 ps at FF before the
tree. After the tree it read -26.2 ps, after routing -103.7 ps, and the
post-route swaps brought it to -11.5 ps. Sign-off's timing checks agree::

  FAIL  slack        29 of 30 items passed, 51 s
        fail setup/func/SS: -0.011449 ns (at least 0), rsp_ready to u_east.skid_data[8]$_DFFE_PP_/D; 39 of 8414 endpoints miss, by 0.2793 ns in all
  PASS  clocks       10 of 10 items passed, 127 s

The misses start at ``rsp_ready``, behind a 145 ps ``HB4xp67`` delay cell
that hold repair put right after the port's input buffer, and end on the
east skid register. Hold is met at every corner (+4.4 ps at FF), clock pin
slew and port skew pass, and two detour legs still exceed the slew limit
(334.4 ps at SS). On the lane's earlier views (T7) the same flow met setup
by 2.2 ps, so the lane's earlier clock arrival, 40 ps later at SS, had
covered this path. The delay cell belongs on the branch of ``rsp_ready``
that misses hold, not on the shared input.

.. image:: img/rau_finish_t8.png

S5, lane, sign-off recorded on the L5 layout
--------------------------------------------

Run: ``signoff run signoff/rau_lane.toml --record -j 4`` at commit 53b395a on
the finish of run L5 (the flow of commit 308fbbc). Every check that applies
passes::

  SIGNOFF PASS rau_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The lane's row in ``runs/signoff.csv`` now holds this run's figures. The
plan's clock targets, which sign-off does not measure, still miss on this
layout (``make check-clock-rau_lane``, run L5): insertion 252.9 ps at SS
against 250 ps and skew between registers that talk 65.9 ps against 40 ps.
