T13, top, rebuilt on the lane's and the sequencer's tree abstracts
==================================================================

Run: ``make finish-rau PARTITION_STAGE=cts THREADS=4`` at commit 07208db,
from an empty build, started while the lane was still in its route stage.
Floorplan, placement, tree and global route therefore read abstracts that
make wrote from the lane's and the sequencer's tree databases (L8's and
C9's tree stages), not the lane's finish views as T9 did. The post-route
stage would read the lane's finish views, which were written while the top
was in detailed routing. The run was stopped in its detailed route, fourth
iteration, so the top has no layout from this run and no sign-off was made.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9 (L5 views, C8 abstracts)
     - T13 (L8 and C9 abstracts)
   * - setup WNS at SS, placed (ps)
     - +4.3
     - +1.2
   * - after the tree, setup at SS and hold at FF (ps)
     - -75.5, not kept
     - -15.2, +5.1
   * - register clock at SS after the tree (ps)
     - not kept
     - 508.9 to 588.0
   * - global route overflow
     - 0
     - 0 (5.42% of M2 to M7 used, 202,965 um)
   * - detailed route violations, iterations 0 to 2
     - not kept
     - 4,457, 707, 562

The worst path after the tree is the raw ``rst_n`` input into
``u_east.rsp_valid``, against a register whose clock arrives 568.6 ps at SS
behind the trunk, the east gates' tap, a result queue entry's clock gate and
its two levels. The tree balances every tap to the gated result queue
registers (mean 515.9 to 529.3 ps at SS), so the top's insertion and skew
stand as in T9 and the plan's 400 ps limit is missed by the same cause.

Each detailed route iteration took 15 to 45 minutes on four threads, beside
the sequencer's eight-thread route and a CI run.

.. image:: img/rau_cts_t13.png
   :width: 50%
