P48 to P50, sequencer, a floorplan and a slot array drawn from its content
==========================================================================

Runs: the sequencer's floorplan and place stages, each
``FLOW_LEVEL=rau_seq FLOW_BUILD=<folder> openroad -no_init -exit -threads 4
flow/rau_seq/floorplan.tcl`` and then ``place.tcl`` in a build folder of its
own, with the scripts named below. The place stage now ends with a global
route of the placement at full layer capacity (M2 to M6, no derating, five
overflow passes), which is how a floorplan is judged. The same placement
was also routed globally with a quarter of every layer held back, as in
P43 to P47, so that the runs compare with those.

Cause
-----

The first floorplan was drawn for 18,000 cells, and the sequencer holds about
44,000 with 10,600 flops. The history slots are a third of them: 256
sources of 16 bits, 4,096 flops and 512 clock gates, read by a 256-way
lookup port (8 bits) and a 256-way check port (16 bits). Synthesis maps each
port as one flat AND-OR over all sources, so nothing in the netlist ties a
read gate to a few flops, and the placer gathered the read gates of every
source in one stripe of the band, where R7's route stopped with 25,917
violations (P44 to P47 tried six placements against it).

Changes
-------

* P48: the floorplan alone. The two history banks of each row stand stacked
  at the row's east end with their pins facing east, in place of facing a
  history channel, so the logic is one region of 16,849 um2 (50.2% of the
  core) from the band to the east edge. The RTL is the frozen one.
* P49: P48's floorplan with the slot array split into sixteen row modules,
  which synthesis keeps apart until the gates are mapped (``read_slang
  --keep-hierarchy`` for the sequencer, the row modules' cells named and
  flattened after mapping). Each row reads its sixteen sources with the
  lower select half, and the sixteen row words of each port are ORed. The
  place stage sets the rows out as a 4 x 4 array of row blocks, 89.4 x
  75.6 um in the middle of the band, each source 96 sites by 16 rows with its
  flops in one column and its clock gates beside them, held during global
  placement and legalised with the rest. The core grows to 130.03 x
  261.36 um (7,461 um2 of cells against 7,271), the logic region to
  17,242 um2 (50.7%).
* P50: P49 with sources of 88 sites, the array 11 um from the state RAM in
  place of 13.5, and the lanes' done returns moved to the east edge.

A first form of P49 gave each row a placement region of its own
(``EXCLUSIVE``, 19.0 x 17.3 um). The global placer stopped in its first
iterations (``GPL-0305 RePlAce diverged during gradient descent``), after
it reported every region with 4,712.7 um2 of fixed cells in 328.5 um2 of
area and a utilisation of -5.8%. The held array took its place.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup WNS at SS, hold at FF (ps)
     - Global route at full capacity: overflow, usage, wirelength (um)
     - Derated by a quarter: overflow (M3, M4)
   * - P43 (reference, first floorplan)
     - +26.3, +0.1
     - not run
     - 3,496 (1,653 on M3)
   * - P48 floorplan
     - +19.9, +3.6
     - 0, 30.9%, 952,684
     - 5,039 (1,136, 2,146)
   * - P49 floorplan and slot array
     - +2.3, -3.3
     - 0, 24.8%, 789,874
     - 49 (2, 45)
   * - P50 as P49, tighter array
     - -10.9, -3.5
     - 0, 25.6%, 812,940
     - see the table in runs.rst

P48 routes globally at full capacity, as P43 did, but its derated estimate
is worse than P43's, and the congestion map shows the slot stripe again in
the north half of the band. The floorplan alone does not move the demand.
In P49 the stripe is gone: the row blocks read as an even grid of moderate
use, the total demand falls by a fifth and the wirelength by 17%, and the
derated route leaves 49 overflows. What is left is warm along the east
strips, where the op-bus registers and the dispatch buffer's output
selects stand in about 29 um. P50's tighter array gave no relief there and
cost 13 ps of setup, so P49's array is kept, with P50's pin change.

.. image:: img/rau_seq_place_p48_congestion.png
   :width: 40%

.. image:: img/rau_seq_place_p49_congestion.png
   :width: 40%
