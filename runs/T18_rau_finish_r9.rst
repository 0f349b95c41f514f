T18, top, rebuilt on the lane's S10 layout and the sequencer's R9
=================================================================

Run: ``make route-rau PARTITION_STAGE=cts THREADS=4`` on commit 8c76cee,
started while the sequencer was still being routed, so the top's floorplan,
placement, tree and route read abstracts of the sequencer's tree stage (C12)
and the lane's finish views. Then ``make eco-rau PARTITION_STAGE=cts
THREADS=4`` ran the post-route repair and the finish on the routed database
with the sequencer's R9 finish views and the lane's. The return stations of
DR-15 stand at the turns of their route, with legs of 126.3, 137.0, 144.8
and 115.6 um.

.. list-table:: Flow figures (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Register clock at SS
   * - place
     - -0.1
     - +15.0
     - 10,685
     - ideal
   * - cts
     - -21.2
     - +5.1
     - 12,070
     - 493.5 to 586.0
   * - route (sequencer's abstract)
     - -72.2
     - +0.5
     - 13,095
     - 468.6 to 576.6
   * - post-route (finish views)
     - +0.3
     - +2.3
     - 13,095
     -
   * - finish
     - +0.4
     - +2.3
     - 13,095
     - 468.6 to 576.6

The detailed route ended with no violation. Synthesis gave 9,769 cells; the
finish holds 13,095, of which the flow counts 3,733 as buffers, 1,684 of them
hold cells.

Setup at SS now passes where S9 missed by 29.0 ps: ``history_busy`` reaches
the sequencer over the stations.

The top's tree must put its registers level with the sequencer's, whose view
asks for its clock pin to lead by the sequencer's own insertion, so the top's
registers sit at 468.6 to 576.6 ps at SS. ``make check-clock-rau`` reads the
flat clock at 382.7 to 641.6 ps at SS with 189.0 ps of skew between registers
that talk, the latter inside the sequencer (dispatch entries to lane
registers), against 400 ps and 40 ps.

Two nets of the lanes' done slots (``lane_done_slot[0]`` and ``[3]``) now run
from the lanes to the sequencer's east edge behind an INVx1, and read 49.3 to
49.8 fF against 46.08 fF and up to 616.9 ps of slew at SS in sign-off (S12).
The route stage's repair, on global-route parasitics with a 10% margin, left
them, and the post-route stage swaps Vt only, so an x1 driver on a net that
long must be caught before the detailed route.

.. image:: img/rau_finish_t18.png
   :width: 60%
