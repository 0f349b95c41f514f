L7 and L8, lane, table gate roots split at bank 1
=================================================

Runs: ``make finish-rau_lane THREADS=4`` at commit bfcd179 (L8). L7 is the
tree stage of the same flow without the default rule on the gate's output
net (not committed). The change to ``flow/lib/scan.tcl`` since L5 renewed
the floorplan and placement stamps, so the lane was placed again first, with
the same result as before (setup -18.5 ps at SS after placement, as in L1).
Each tree stage was judged by a global route in a separate OpenROAD session
on its database, with the route stage's layers and adjustment, before
detailed routing was started.

Cause
-----

Bank 1 stands at x = 63.9 to 80.7 um and y = 46.6 um up to the core's north
edge, and it blocks M1 to M4. The table's flops lie on both sides of it, and
every table gate, with the root buffer of its branch, stands at one of its
edges (x = 61.6 or 81.9 to 83.1 um, y = 57 to 64 um). Each root net then
drives eight leaf buffers, some on the far side of the bank. Over the bank
only M6 runs east to west. The signals between the table's two halves take
three to five M6 tracks in each global routing cell there (guides of L5's
route), which holds about six after the 25% adjustment, and the tree
builder gives every root net double spacing, which costs two tracks in
global route. The router took the root nets of entries 3 to 5 out to the
core's east edge, down to y = 27 um and back west under bank 1, for
instance entry 4 (L5, ``route.odb``)::

  M5 (104.9,27.2)-(104.9,54.4)
  M4 (51.3,27.7)-(63.9,27.7)
  M4 (82.8,27.2)-(97.9,27.2)

Fix
---

The tree stage (``flow/rau_lane/cts.tcl``, step ``split_roots``) now gives
the leaves that lie across a bank from their root buffer, with both beside
the bank, a second root buffer at their centre. The gate's output net is
then the only net that crosses, with three pins. All 13 table gates were
split (two or three leaves each). With the double spacing kept on that net
(L7), global route still took the root net of entry 4 round the bank and
gave the gate nets of entries 2 and 3 guides of about twice their spans, so
the crossing net now takes the default rule (L8).

.. list-table:: Register clock arrival at SS after global route (ps)
   :header-rows: 1

   * - Tree stage
     - Range
     - Latest table entry
     - Worst setup at SS, hold at FF before repair
   * - L5
     - 194.4 to 282.1
     - entry 1, 282.1; entry 4, 278.2
     - -104.3, -41.9
   * - L7
     - 200.1 to 247.8
     - entry 4, 247.8
     - -101.0, -6.0
   * - L8
     - 197.4 to 231.0
     - entry 3, 231.0
     - -54.8, -3.8

L8 route
--------

Global route had no overflow (322,141 of 1,050,759, 30.7%). Repair at
global route fixed 38 slew misses with 77 buffers and put 211 hold cells on
320 endpoints. Detailed route took 60 minutes on four threads and left no
violation (9,218 after the first pass, then 1,411, 991, 7 and 0). Every
table gate net crosses the bank on M6 (17 to 34 um of M6 each). The route
stage lists one clock net routed over twice its span, the port tree's leaf
to the gates of entries 8, 9, 11 and 12::

  clknet_leaf_2_clk      62.1 um over a span of   24.5 um

The routed lane missed setup by 18.1 ps at SS (TNS -112.6 ps, from
``update_take`` to ``u_fadd.shift1``), which the post-route stage mended
with 57 Vt swaps, 35 of them to SLVT, so that setup is met by 32.2 ps. L5's
post-route stage needed none.

.. list-table::
   :header-rows: 1

   * - Figure
     - L5, tree
     - L5, finish
     - L8, tree
     - L8, finish
   * - setup WNS / TNS at SS (ps)
     - 11.2 / 0.0
     - 14.6 / 0.0
     - 11.2 / 0.0
     - 32.2 / 0.0
   * - hold WNS at FF (ps)
     - 5.0
     - 6.1
     - 4.9
     - 6.4
   * - hold buffers
     - 313
     - 617
     - 297
     - 508
   * - register clock arrival at SS (ps)
     - 186.9 to 219.5
     - 180.6 to 252.9
     - 185.6 to 219.5
     - 180.5 to 219.2
   * - SLVT cells
     - 667
     - 705
     - 683
     - 735
   * - cells, utilisation
     - 23,277, 56.9%
     - 23,701, 57.5%
     - 23,294, 57.0%
     - 23,582, 57.3%

The flow's own drop analysis reads 0.46% on VDD and 0.33% on VSS.

``make check-clock-rau_lane`` on the L8 layout now passes at every corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew between registers that talk (ps)
     - Worst pair
   * - SS
     - 143.8 to 219.2 (L5: 252.9)
     - 33.6 (L5: 65.9)
     - ``u_fadd.sum5[9]`` to ``u_table.entry[3].value[9]``
   * - TT
     - 104.4 to 171.9 (L5: 211.9)
     - 28.1 (L5: 66.9)
     - ``update_operand[9]`` to ``u_table.entry[3].value[9]``
   * - FF
     - 83.1 to 148.5 (L5: 192.8)
     - 29.9 (L5: 75.7)
     - ``update_result[57]`` to ``u_table.entry[3].value[57]``

``make check-scan-rau_lane`` passes (8 of 8 chains, 4,658 flops) and
``make check-slvt-rau_lane`` passes (735 SLVT of 23,582 cells, 3.1%).

The latest register is now in entry 3, whose gate net crosses with 32 um of
M5 in jogs, and the skew margin at SS is 6.4 ps. The crossing net has no
double spacing, so it can pick up more coupling than the rest of the tree.
Sign-off extracts no coupling for timing, so that has not been judged.

.. image:: img/rau_lane_finish_l8.png
   :width: 300
