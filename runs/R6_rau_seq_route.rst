C9, R5 and R6, sequencer, tree and route on the P43 placement
==============================================================

Runs: C9 is the tree stage (``make cts-rau_seq THREADS=4``) on the P43
placement, first at commit ebfae57 and again from a clean build at 07208db,
with the same figures to the tenth of a picosecond. R5 is the route stage's
recipe at ebfae57 on eight threads on C9, which the machine stopped in its
fourth detailed routing iteration (iteration 3). R6 is ``make route-rau_seq`` at 07208db
(eight threads, detailed routing capped at 40 iterations) on the rebuilt C9,
run beside the lane's route and the top's flow.

The tree
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - C8 (P42 placement)
     - C9 (P43 placement)
   * - setup WNS at SS, hold WNS at FF (ps)
     - +2.0, +3.2
     - +2.4, +5.0
   * - hold buffers
     - 2,363
     - 3,783
   * - cells, utilisation
     - not kept, 56.3%
     - 55,483, 56.8%
   * - register clock arrival at SS (ps)
     - 263.3 to 360.6
     - 263.3 to 359.7

The latest register clock at SS is 109.7 ps over the specification's 250 ps
partition limit, which is open.

Global route and repair
-----------------------

R5 and R6 give the same global route after ten overflow passes (26 minutes
in R6), derated by a quarter on M2 to M6::

  Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  M3        827489   529669      64.01%       1 /  4 / 1990
  M5        699468   303900      43.45%       0 /  5 / 1535
  Total    3368870  1603934      47.61%      10 / 12 / 4183

At full capacity the same guides overflow by about 72. The congestion map
below is dark across the whole middle band, where the history slots, the
state pipeline and the dispatch buffer sit, and is green in the channels
between the macros of the north and south rows, so the demand stands in the
band and not at the macro pins.

The repair at global route parasitics buffered 577 nets for slew (1,216
buffers), took setup from -20.1 to +1.7 ps at SS, and hold from -134.1 ps
at FF on 1,590 endpoints to -44.2 ps on one, a scan input::

  0     | ... | -134.107 | -5404.402 | u_dispatch.g_entry[9].stored_op_n[16]$_DFF_P_/SI
  final | ... |  -44.152 |   -44.152 | u_dispatch.g_entry[8].stored_op_n[31]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair step took 40 minutes in R5 and 60 in R6, most of it in the
single-threaded hold repair, so the route stage now saves its repaired
database (``route_repaired.odb``), and ``FLOW_ROUTE_RESUME=1`` starts the
stage again from it. The post-route stage now mends hold misses that its Vt
swaps leave with the top's branch delay cells (``flow/rau/hold.tcl``), which
has not run yet.

Detailed route
--------------

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Iteration
     - R5
     - R6
   * - 0
     - 72,417
     - 72,417
   * - 1
     - 44,654
     - 44,654
   * - 2
     - 45,924
     - 45,924
   * - 3
     - 30,873
     - 30,873
   * - 4
     - not reached
     - 28,002

R6 repeats R5 to the violation, as it must at the same thread count. Each
iteration took 20 to 25 minutes beside the other runs (R5, alone: 10 to 13),
so the 40 iterations that the stage allows could not end before the machine
was stopped, and R6 left no routed database. R5's log spread the
violations over M2 to M6, with short circuits, spacing and end-of-line
keep-outs among them. Where they lie was not read, since the router writes
its report only every tenth iteration.

The next step is to take demand out of the band rather than to route longer.
The map shows the channels between the macros of both rows well below their
capacity, so the logic that only the banks read or write can move there, and
the band's own placement density can be held down, for instance with a
partial blockage, at placement, where a change can be judged in one run.

.. image:: img/rau_seq_cts_c9.png
   :width: 40%

.. image:: img/rau_seq_route_r6_congestion.png
   :width: 40%
