C11 and R8, sequencer, clock tree trials and a detailed route on the P49 placement
==================================================================================

Runs: four trials of the tree stage on the P49 placement, each
``openroad -threads 4 flow/rau_seq/cts.tcl`` in a build of its own with one
change (C11), and one global and detailed route of P49 after a tree built
with the tree recipe of commit 1eca070's parent, 8 threads and 64 iterations
(R8). Figures are the flow's own reports at SS with placement parasitics
and M5 clock wires, not sign-off's.

Clock tree
----------

The plan allows 250 ps of insertion inside a partition. C9 and C10 showed
that the tree builder, balancing from one root, puts the wide clock gates on
a tree of their own and delays the free registers to match them. C11 tried
four structures on the new floorplan:

.. list-table:: Tree stage, register clock arrival at SS (ps) and hold buffers
   :header-rows: 1

   * - Trial
     - Change
     - Earliest to latest
     - Hold buffers
   * - reference
     - the tree recipe of R7, on P49
     - 265.0 to 376.4
     - 2,177
   * - T1
     - each wide gate other than the slots' cloned by place (at most 24 flops
       within 30 um)
     - 266.6 to 336.7
     - 1,285
   * - T2
     - T1 and ``-no_insertion_delay``, so gates and free registers share one
       tree
     - 220.2 to 312.7
     - 1,183
   * - T3
     - every gate held in place, ``-no_insertion_delay``
     - 213.7 to 410.7
     - not kept
   * - T4
     - T3 with BUFx24 trunk buffers
     - 237.4 to 434.6
     - not kept

T2 is committed. After it the stage reports setup -17.2 ps at SS and hold
-5.9 ps at FF, before post-route repair. None of the trials brings the
latest register under 250 ps. The clock pin stands on the west edge where
the top's tree reaches the sequencer, and the root leg to the register
groups in the east half is about 81 um. Below it the tree has five levels
of buffers, the clock gate and two levels under each gate, which is about
300 ps at SS with these cells. Holding the gates in place (T3, T4) left the
slot gates' subtrees unbalanced against the rest and widened the spread.

With C9, C10a to C10c and C11 T1 to T4, the sequencer's insertion target has
had more than three different attempts, and it stands as a miss at the best
figure of the final layout's clock check (see ``signoff/pending``).

Detailed route
--------------

R8 routed P49 with the reference tree. Global route after the tree, derated
by a quarter as the flow routes, left 92 overflows. Detailed routing ran all
its iterations without a cap and ended after 79 minutes with 2 violations,
where R7 had stopped at 25,917. The router's log was not kept, since the
machine that held the build was replaced.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Detailed route violations
     - Time at 8 threads
   * - R7
     - P43, first floorplan, capped at 5 iterations
     - 25,917
     - stopped
   * - R8
     - P49, floorplan E with the slot row array
     - 2
     - 79 min

R8's tree was not the committed one, and the route was not taken on to the
finish views. The committed flow is rebuilt by make on commit 1eca070 and
its figures stand in the run that follows (R9).
