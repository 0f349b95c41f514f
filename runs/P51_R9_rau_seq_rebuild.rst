P51, C12 and R9, sequencer, the committed flow from synthesis to its finish views
=================================================================================

Run: ``make finish-rau_seq THREADS=4`` on commit 1eca070 in an empty build
folder, so every stage ran from the committed scripts (the detailed route at
8 threads, as ``flow/pnr.mk`` sets). The lane was built beside it with
``make finish-rau_lane THREADS=4`` and reproduced L8 to the cell (23,582
cells, setup +32.2 ps at SS, hold +6.4 ps at FF).

Stages
------

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Other
   * - P51, place
     - +1.0
     - -0.5
     - 51,225
     - global route at full capacity: 0 overflow, 25.95% used, 820,541 um
   * - C12, cts
     - -11.0
     - -8.5
     - 55,017
     - 1,042 hold buffers; register clock 218.0 to 317 ps
   * - R9, route
     - -135.1
     - -42.8
     - 56,871
     - derated global route 57 overflows (M3 to M6 at 75%); detailed route 76 min, 2 violations
   * - R9, postroute
     - -14.0
     - -27.3
     - 56,871
     - 759 Vt swaps; 73 hold misses left, no hold cells (see below)
   * - R9, finish
     - -9.9
     - -27.3
     - 56,871
     - 3,231 SLVT (5.7%); 95,288 fill cells

P51 meets the place stage's judge: no overflow at full capacity and placed
setup within 5% of the period. Global routing after the tree, with a quarter
of every layer held back, left 57 overflows (R8's tree: 92), and the detailed
router reached 2 violations by its fifth iteration and kept them to the
end of its 64, as in R8::

  violation type: Metal Spacing
	srcs: inst:u_history.g_bank\[2\].u_bank.u_macro net:history_read\[192\]
	bbox = (101.8000, 44.1600) - (101.8240, 44.2080) on Layer M4
  violation type: Metal Spacing
	srcs: inst:u_history.g_bank\[0\].u_bank.u_macro net:history_read\[64\]
	bbox = (101.8000, 221.5200) - (101.8240, 221.5680) on Layer M4

Both lie at the same pin, read data bit 0, 48 nm above the south edge of a
mirrored history bank whose south edge is the row's base (banks 0 and 2).
The same pin of banks 1 and 3, stacked 42 um above them, routes clean. Why
the router can reach one and not the other has not been read. The kit's
notes say that mirrored macros go on track only with ``place_macro``, which
the floorplan already uses, so the bank's offset against the M4 tracks is
the first thing to check.

After the detailed route, timing at SS fell from +0.1 ps after the repair on
global-route parasitics to
-135.1 ps, on dispatch paths that cross the core (``first_n`` of lane 0 to
``lane_op_n``, through an AND5x1 whose output slew reached 412 ps on the
extracted wires). The post-route Vt swaps took it to -14.0 ps, and the
finish's extraction reads -9.9 ps, on inputs from ``arr_data`` behind a
shared hold buffer.

Hold cells
----------

The post-route stage leaves its hold cells out whenever the route stage left
any violation, a rule made for R7's 25,917, where each further iteration
took a quarter of an hour. Here it left 73 hold misses, the worst -27.3 ps
at FF on dispatch entry registers, for two markers that take seconds an
iteration. A trial of the post-route stage on R9's routed database, with the
rule raised to more than 20 violations, inserted 105 hold cells (R9b below). The rule is raised in the
committed flow. The finish views of this run, which the top's T18 and the
sign-off run S11 read, still carry the 73 misses.

Clock
-----

``make check-clock-rau_seq`` on the finish: insertion 184.9 to 410.6 ps at
SS (limit 250), 139.3 to 344.0 at TT and 115.2 to 312.0 at FF, skew between
registers that talk 188.9 ps at SS (limit 40), from the dispatch entries'
stored operations to the lanes' output registers. The tree stage had put the
registers at 218.0 to 317 ps on placement parasitics. The routed clock adds
about 90 ps at the latest register, most of it on two trunk nets to the
east half (``clkbuf_3_7_0_clk`` 84.7 ps, ``clkbuf_1_x`` about 50 ps).

.. image:: img/rau_seq_finish_r9.png
   :width: 45%

.. image:: img/rau_seq_route_r9_congestion.png
   :width: 45%

P52, the placement with the history queue fix
---------------------------------------------

The same place stage on the RTL with the history write queue's double landing
(DR-17) in place of the frozen queue: 52,450 cells (+1,225), utilisation
54.2%, setup +4.1 ps at SS, hold -2.9 ps at FF, and at full capacity 0
overflow, 26.71% used, 847,837 um. Synthesis alone read 47,041 cells against
45,609, and the new select's worst slack on the netlist without wires was
424 ps. The fix therefore costs neither timing nor routability at
placement. It was not taken further.

R9b, the post-route stage with hold cells
-----------------------------------------

Run: ``flow/rau_seq/postroute.tcl`` and ``finish.tcl`` at 4 threads on a copy
of R9's routed database, with hold cells inserted unless the route left more
than 20 violations (the committed rule since). Seven rounds inserted 105 hold
cells and left no endpoint under 0 ps before the new cells were routed. The
router took the 188 touched nets and came back to the same 2 markers::

  FLOW hold cells: 105 inserted, 0 endpoint(s) left
  FLOW hold cells: 188 net(s) to route again
  FLOW hold cells' route: 2 violation(s), route stage 2

.. list-table:: Post-route stage (ps)
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
     - Cells
   * - R9
     - -14.0
     - -27.3
     - -705.2
     - 56,871
   * - R9b
     - -14.0
     - -6.0
     - -13.0
     - 56,976

The hold cells' route took 41 minutes. The finish of R9b reads setup -9.9 ps
at SS and hold -6.0 ps at FF (-13.0 ps in all), 56,976 cells. The 6 ps left
at FF on the extracted wires call for a hold margin in that round, which it
does not have. R9b's views came too late for the top's T18, which reads R9's,
and R9b had no sign-off run.
