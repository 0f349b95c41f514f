T9 to T12, top, hold cells on their own branch and the lane's L5 views
=======================================================================

Run T9: ``make finish-rau PARTITION_STAGE=cts THREADS=4`` at commit
5b91bea, with the lane's finish views of run L5 and abstracts that make
wrote from the sequencer's committed tree stage (run C8). Run T10:
``signoff run signoff/rau.toml --only timing --out build/signoff_t9 -j 4``
on the T9 finish, with the sequencer's abstracts copied beside its build
for the run and removed after it. Run T11: ``make eco-rau
PARTITION_STAGE=cts THREADS=4`` on the routed database of T9, with the same
abstracts copied beside the sequencer's build as if they were its finish
views, first at 5b91bea and then at bd4ca5a. Run T12: ``signoff run
signoff/rau.toml --only timing --out build/signoff_t12 -j 4`` on the T11
finish, with those copies still in place; they were removed after it.

Cause
-----

In T8 the route stage's hold repair put a 145 ps HB4xp67 right behind the
``rsp_ready`` input buffer. It fed every branch of the port, so the long
paths into the east skid register missed setup by 11.4 ps at SS after
routing. ``repair_timing -hold`` places its cell on the first driver of a
failing path whose loads have more setup slack than the hold miss at the
fast corner, but the cell costs three to four times its fast delay at SS,
so the check lets it onto nets that setup-critical paths share.

Fix
---

After ``repair_timing -hold`` in the clock tree and route stages, the flow
now takes out every hold cell whose output has less than the stage's setup
margin (30 ps after the tree, 20 ps at global route), and mends the misses
that remain with HB1xp67 cells (``flow/rau/hold.tcl``). Each failing path
is followed from its start, and the cell goes on the first net whose
setup slack can pay for it, in front of the loads of that net that miss
hold. A cell that leaves less than the margin on any path through it is
taken back. Where no net has the margin to spare, a cell right at the
endpoint may take that endpoint's setup slack down to zero.

Each detour round a partition's end now also takes a buffer every 70 um
on the leg across the end. The sequencer's end is 138 um wide, and its
single BUFx4f leg gave the two slew misses of T8.

In T9 neither stage found a stock hold cell short of its margin (the tree
stage's 296 cells and the route stage's two all had more), so the removal
did not act in this run. The route stage mended five endpoints still under
its 10 ps margin with two cells, and ``rsp_ready``'s input buffer now
drives the NOR2 of its long paths directly, with its own delay cell on
the other branch::

  BUFx4f_ASAP7_75t_L input1277 (.A(rsp_ready), .Y(net1277));
  NOR2x2_ASAP7_75t_SL _10355_ (.A(net1277), ...
  HB1xp67_ASAP7_75t_R hold_branch_3241 (.A(net1277), ...

``make hold-probe-rau`` shows the removal on T9's tree stage. It plants an
HB4xp67 in front of both loads of that input buffer, which takes the
stage's setup WNS from -68.5 to -121.3 ps, and passes only if the audit
takes the cell out and the slack comes back::

  hold probe: hold_probe_2198 on 2 loads of input1277/Y, setup WNS -121.3 ps
  hold probe: 1 cell(s) removed, setup WNS -68.5 ps
  PASS hold probe: the planted cell hold_probe_2198 was taken out

With the audit made to remove nothing, in a scratch copy, the probe
failed as it must (``FAIL hold probe: the planted cell hold_probe_2198
stayed``). The probe reads the tree stage with the stage's own clock wire
estimate, since the library's default one puts hold at -179 ps there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - T8 (L3 views, C6 abstracts)
     - T9, T10 (L5 views, C8 abstracts)
   * - setup WNS at SS, placed (ps)
     - +2.8
     - +4.3
   * - after the tree (ps)
     - -26.2
     - -75.5 (``rst_n`` to ``u_east.rsp_valid``)
   * - after detailed route (ps)
     - -103.7
     - -15.6
   * - after the post-route swaps (ps)
     - -11.5
     - +8.1 (19 setup swaps)
   * - sign-off setup at SS (ps)
     - -11.4 on 39 endpoints
     - +8.1 (``rst_top_q`` to ``u_east.lane_done[2]``)
   * - sign-off hold at FF / SS / TT (ps)
     - +4.4 at FF
     - +4.9 / +9.7 / +10.8
   * - sign-off slew at SS, worst (ps)
     - 334.4 on 2 pins
     - 315.2, none over 320
   * - port skew at SS (ps, limit 58.8)
     - not kept
     - 40.0 (``rst_west_q``)
   * - mean register clock at SS, skew (ps)
     - not kept
     - 517.2, 72.9
   * - clock pin slew at TT (ps)
     - passed
     - 31.6

T10 passes every timing check item; slack and electrical fail only on
their pending rows, which are removed::

  FAIL  electrical   13 of 14 items passed, 66 s
        fail pending/*: nothing fails under the pending row rau:electrical: remove the row
  FAIL  slack        30 of 31 items passed, 66 s
        fail pending/*: nothing fails under the pending row rau:slack: remove the row
  PASS  clocks       10 of 10 items passed, 137 s
  figures: period_ns=1.176 setup_slack_ns=0.008108 hold_slack_ns=0.004888

After the tree the worst path ran from the raw ``rst_n`` into
``u_east.rsp_valid`` through ``detour_53_1``. Repair had removed the near
and far buffers of that detour, so its middle buffer drove the whole far
leg (56 fF). The route stage's repair took the path to -10.7 ps at global
route, and in the finish it is not among the twenty worst endpoints that
the stage reports at SS. The detour step does not lead such a net round
the partition again, because its driver then stands beyond the
partition's end, neither west nor east of it.

The margins are thin: 8.1 ps of setup, 4.9 ps of hold, 4.8 ps under the
slew limit and 18.8 ps under the port skew limit. The flow's own supply
drop analysis reads 5.03% on VDD and 2.03% on VSS, as in T6 (4.99%), which
sign-off did not judge here.

The ECO step
------------

The post-route stage now depends on the partitions' views, and ``make
eco-rau`` runs ``make finish-rau -o build/rau/route.odb``: the routed
database is held as it stands, and the post-route swaps and the finish run
again on the views that the partitions give at that time. With the
sequencer's finish views in ``build/rau_seq`` this is the step that puts
the top on them without a new route.

T11 is that step on the T9 route. At 5b91bea make reran only the post-route
stage, which wrote a database equal to T9's to the byte, so the finish,
which then depended on that database alone, did not run. From bd4ca5a the
finish also depends on the views and on a partition's ``final.gds``, and the
second try reran the finish alone::

  stamp: build/rau/finish.stamp: changed build/rau/views/rau_lane.stamp build/rau/views/rau_seq.stamp build/rau_lane/final.gds
  FLOW WARNING: rau_seq has no layout yet and stays empty in build/rau/final.gds

Neither try touched the floorplan, placement, tree or route. The finish
gave T9's figures, and T12 passes all eight timing checks with the two
rows removed (``SIGNOFF PARTIAL``, 8 passed), with T10's figures to the
tenth of a picosecond. Since the views were the abstracts again, T11 shows
the mechanism, not the effect of a new sequencer.

Clock insertion and skew
------------------------

Run T9's register clocks, by tap, from the extracted finish in an
OpenROAD session of its own (mean of early and late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - FF mean
     - SS mean
     - SS range
   * - west
     - 214
     - 304.9
     - 537.3
     - 533.0 to 557.2
   * - station
     - 688
     - 315.1
     - 503.2
     - 484.3 to 554.1
   * - east gates
     - 2,304
     - 326.2
     - 519.4
     - 511.7 to 527.3
   * - east
     - 484
     - 331.7
     - 518.1
     - 507.7 to 551.0

Two thirds of the top's registers are the result queues' entries behind
their clock gates. Their tap hangs on the trunk at the station channel's
corner (305.6 ps at SS), and the tap's tree, the gate and the gate's own
two levels add 214 ps. The trunk's east end is 333.4 ps from the port at
SS, after nine BUFx16f legs round the sequencer's north end, so the east
tap's tree ends near the gated registers only behind four delay buffers.
Every other tap is delayed to them with BUFx4f chains, 24 on the west tap.
A cell chain grows by 1.75 from FF to SS and the trunk's wire by about
1.5, and the balance splits the difference, so the west strip runs 27 ps
early at FF and 19 ps late at SS against the east. That and each tap's
own spread (70 ps on the station tap at SS) give the 72.9 ps of skew.

The 400 ps target cannot be met by balancing alone, since the gated
registers sit at about 520 ps at SS behind a single delay buffer, which
also drives the feed from the station channel's corner to their tap. It
needs a shorter path to the east strip than the trunk round the
sequencer's end, and a gated tree of fewer levels. The skew needs delay
elements that scale like the trunk, such as a wire leg of the trunk
itself, in place of cell chains. Neither was tried.

Not run: ``make check-clock-rau`` and the flat timing, which need the
sequencer's final netlist and SPEF; drc, lvs, power, ir and levels,
because the sequencer has no layout; the rest of the sign-off.

.. image:: img/rau_finish_t9.png
   :width: 50%
