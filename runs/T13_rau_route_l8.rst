T13 and T14, top, rebuilt on the lane's L8 layout
=================================================

Run T13: ``make finish-rau PARTITION_STAGE=cts THREADS=4`` at commit
07208db, from an empty build, started while the lane was still in its route
stage. Floorplan, placement, tree and route therefore read abstracts that
make wrote from the lane's and the sequencer's tree databases (L8's and
C9's tree stages). By the post-route stage the lane's finish views of the
same build existed, so the post-route swaps and the finish timed the lanes
by their own L8 views and the sequencer by C9's abstracts. Run T14:
``signoff run signoff/rau.toml --only timing --out build/signoff_t13 -j 6``
on the T13 finish, with the sequencer's abstracts copied beside its build
for the run and removed after it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T9, T10 (L5 views, C8 abstracts)
     - T13, T14 (L8, C9 abstracts)
   * - setup WNS at SS, placed (ps)
     - +4.3
     - +1.2
   * - after the tree, setup at SS and hold at FF (ps)
     - -75.5, not kept
     - -15.2, +5.1
   * - global route overflow
     - 0
     - 0 (5.42% of M2 to M7 used, 202,965 um)
   * - detailed route violations after each iteration
     - not kept
     - 4,457, 707, 562, 20, 0 (118 minutes on four threads)
   * - after detailed route, setup at SS and hold at FF (ps)
     - -15.6, not kept
     - -19.1, +7.2
   * - after the post-route swaps (ps)
     - +8.1 (19 setup swaps)
     - +10.6 (16 setup swaps, 2 for slew, 3 clock leaves)
   * - sign-off setup at SS, hold at FF (ps)
     - +8.1, +4.9
     - +10.6, +7.2
   * - sign-off port skew at SS (ps, limit 58.8)
     - 40.0
     - 41.6 (``rst_west_q``)
   * - mean register clock at SS, skew (ps)
     - 517.2, 72.9
     - 515.8, 75.4
   * - clock pin slew at TT (ps)
     - 31.6
     - 31.6
   * - cells, hold cells, SLVT
     - 12,421, not kept, 78
     - 12,511, 1,327, 94 (0.8%)
   * - the flow's supply drop, VDD and VSS
     - 5.03%, 2.03%
     - 5.03%, 1.94%

T14 passes all eight timing checks::

  PASS  slack        30 of 30 items passed, 82 s
  PASS  clocks       10 of 10 items passed, 220 s
  figures: period_ns=1.176 setup_slack_ns=0.010571 hold_slack_ns=0.007174 timed_endpoints=17032 exceptions=1 excepted_endpoints=0
  SIGNOFF PARTIAL rau (not signed off): 8 passed; not run: lock, design, ...

``make check-slvt-rau`` and ``make check-channels`` pass on the T13 finish
(94 SLVT of 12,511 cells; widest channel 12.000 um, limit 12 um).

The tree balances every tap to the gated result queue registers (mean
515.9 to 529.3 ps at SS after the tree), so the top's insertion and skew
stand as in T9, and the plan's 400 ps and 40 ps limits are missed for the
same cause. The flow's supply drop on VDD is unchanged at 5.03%, against a
3% limit, and sign-off has not judged it.

Not run: the rest of the sign-off, since the sequencer has no layout, so
the top's drc, lvs, power, ir and levels would read an empty sequencer; the
flat timing and ``make check-clock-rau``, which need the sequencer's final
netlist and SPEF; the scan shift simulation of the top.

.. image:: img/rau_finish_t13.png
   :width: 50%
