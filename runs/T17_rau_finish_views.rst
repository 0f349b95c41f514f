T17 and S9, top rebuilt on the partitions' finish views, and its whole sign-off run
===================================================================================

Run T17: ``make finish-rau PARTITION_STAGE=cts THREADS=4`` at commit 7a61362,
with the top's detailed route on eight threads (``THREADS_rau_route := 8``,
which ``flow/pnr.mk`` now fixes). Both partitions have finish views (the
lane's of L8, the sequencer's of R7), so the top's floorplan read them and
the top was built again from its floorplan, now on the sequencer's finish
LEF instead of the tree stage's abstract. Run S9: ``signoff run
signoff/rau.toml -j 4 --record`` on T17.

Why
---

S8 failed the macros check because the top's database kept the sequencer's
masters from the abstract of its tree stage (T15), which ``make eco-rau``
does not replace. A top built from its floorplan on the finish LEF has the
masters that sign-off compares.

Results of T17
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T15 (C9 abstract of the sequencer)
     - T17 (R7 finish views)
   * - setup WNS at SS, placed (ps)
     - +4.3
     - +4.3
   * - after the tree, setup WNS at SS (ps)
     - -75.5
     - -158.6
   * - after detailed route, setup at SS, hold at FF (ps)
     - -15.2, +7.7
     - -73.7, +7.2
   * - detailed route violations, time
     - 0, 132 minutes on four threads
     - 0, 56 minutes on eight threads
   * - after the post-route swaps (ps)
     - +6.6, +7.7
     - -29.0 (TNS -86.3 at finish), +7.2
   * - cells, flow's hold buffers
     - 12,406, 1,229
     - 18,064, 6,844
   * - register clock at SS, flow's report (ps)
     - not comparable
     - 682.2 to 753.4
   * - supply drop, VDD and VSS (flow's analysis)
     - 2.77%, 1.43%
     - 2.77%, 1.42%

The tree stage gave the sequencer's clock pin a lead of 388.9 ps at FF,
which its R7 view asks for (the register clocks of R7's unfinished route
reach 497.3 ps at SS), and it delayed the top's own register tree to
423.2 ps at FF to match. That delay and the hold cells that follow from it
account for the added cells and for the setup that the tree stage lost.
After the post-route swaps the worst path still misses by 29.0 ps at SS: it
runs from ``u_east.history_busy_q`` across the die into the sequencer's
``arr_valid``, through six wire buffers and an AND4x1 whose input wire
takes about 90 ps, against a library setup time of 67.0 ps that R7's view
gives that pin. Every cell on it is SLVT already, so the swaps stop there.
The four pins that failed sign-off's electrical check in S8 (INVx1 into
``arr_lane_slot``) were sized by the placement repair: the flow's
electrical report after the post-route stage is empty.

Results of S9
-------------

S9 ends in SIGNOFF FAIL: 22 checks pass; slack, ir, macros and electrical
fail; drc, lvs and levels are open (on the pending list). Macros and
electrical fail only because nothing fails under their pending rows any
more ("nothing fails under the pending row rau:macros: remove the row", the
same for rau:electrical): the top's database now holds the sequencer's
finish LEF, and the four pins of S8 are mended. Both rows are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - S9 on T17
   * - slack
     - 29 of 30 items: setup -29.0 ps at SS in func (the five paths that
       the report lists all miss), hold +7.2 ps at FF; shift met
   * - ir
     - 0 of 2: VDD 3.55%, VSS 3.68% against 2.25%, both at the sequencer's
       own terminal (77.9, 200.4 um); every other node of the top reads 2.0%
       or less. Total power 139.5 mW, the partitions' power from their own
       runs now counted (S8: 6.85 mW, the top's own cells only, 1.01%)
   * - drc (open)
     - 14 of 17 rules fail on 224 of 1,120 windows (7,739 s): 13 rules only
       at x = 60 to 103 um, y = 208 to 229 um, inside the sequencer's R7
       layout; M9.W.5 (maximum width 2 um) on 47 bump pads, which are
       16 um squares of M9
   * - lvs (open)
     - 6 of 7: one VDD to VSS short, with the partitions traced to their
       pins
   * - levels (open)
     - the sequencer's S7 fails, the lane's S6 passes
   * - macros, electrical
     - pass but for their pending rows, which are removed
   * - other checks
     - 22 pass, among them equivalence, crossings, structure, clocks,
       routing, grid, power, rtl, gatesim, bench, coverage and mutants

``runs/signoff.csv`` holds S9's figures for the top (``--record``): 9,716
synthesis cells, 2,674.1 um2 of cell area, 184,756 um of wire, 139.5 mW,
and the levels check's own figure ``all_levels_cells`` of 128,261, which
it does not write to the file.

Own checks on T17 (``make -k checks THREADS=4`` at 7a61362, 10 passed, 3
failed): scan shift passes at every level (top: 8 chains, 32,950 flops,
505 s); SLVT share 0.9% at the top (154 of 18,064 cells); channels 12.000
um at most; the clock check fails for the sequencer (R7, unchanged) and the
top (302.6 to 753.4 ps at SS, skew 390.2 ps); flat timing fails func setup
at SS (-50.9 ps, 9 endpoints), func hold at FF (-101.6 ps, 322 endpoints)
and shift hold at FF (-41.6 ps, 308 endpoints from ``rsp_ready`` into
``u_east``, which S9 reads as met against the sequencer's view).

Next
----

The bump pads must leave M9's width rule, and the static drop at the
sequencer's terminal needs its cause read. Read from T17's database, the
top's grid over the sequencer has 12 M7 straps per rail, joined to its M6
pins by 576 via arrays of 3 x 2 cuts and fed by 120 M7-M8 and 30 M8-M9
arrays per rail; no resistor of ``ir/VDD.current.csv`` ends at the
terminal's node, and the currents on the M6 pins beside it are under 1 mA. Everything else that fails at
the top follows the sequencer's R7 layout: its clock lead, its input setup
times, its drc markers and its short.

.. image:: img/rau_finish_t17.png
   :width: 50%
