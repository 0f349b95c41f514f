P43, sequencer, scan groups limited by span
===========================================

Run: the place stage's recipe (``FLOW_LEVEL=rau_seq FLOW_BUILD=<folder>
openroad -no_init -exit -threads 4 flow/rau_seq/place.tcl``) at commit
ebfae57 on the floorplan of run P42. The re-stitch figures come from an
OpenROAD session that loads P42's placement, disconnects every scan input,
stitches again and runs the place stage's congestion estimate (the route
stage's layers, a quarter of each layer derated, five overflow passes).

Cause
-----

The placement of P42 overflowed by 9,254 in the estimate, against 3,428
for P40. The two differ in the scan stitch only, which runs after global
placement, so the placer never saw the chains. P42 kept the flops of every
clock gate with up to 16 flops together. The eight expected-byte flops of
one history source spread over about 48 um in the east of the band, and
their chain went back and forth across the slot stripe once for each of
256 sources. Re-stitching P42's placement shows how much of the overflow
the chains carry:

.. list-table::
   :header-rows: 1

   * - Stitch of P42's placement
     - Chain items, gate groups
     - Overflow (M3, M5)
     - Wirelength (um)
   * - gates up to 16 flops kept together (as P42)
     - 6,660, 576
     - 9,406 (5,102, 2,984)
     - 1,038,416
   * - by location only
     - 10,628, 0
     - 3,666 (1,396, 1,237)
     - 1,008,358
   * - no chains
     - 10,628, none
     - 3,040 (1,252, 887)
     - 977,898
   * - gates within 10 um kept together
     - 8,839, 256
     - 3,705 (1,540, 1,161)
     - 1,002,962
   * - gates within 20 um kept together
     - 8,654, 285
     - 3,622 (1,454, 1,220)
     - 1,008,421

Fix
---

``scan_stitch`` takes a span limit, the sum of a group's extent in x and y.
A gate whose flops spread wider has them taken one by one by location. The
sequencer keeps gates of up to 16 flops within 20 um together, which still
holds the 256 marks groups of the history slots, whose flops lie within
about 5 um. The lane passes no limit, so its stitch is unchanged.

The placement stage with this stitch repeats P42's timing exactly, and the
estimate falls to 3,496::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M3              827489        488818           59.07%             1 /  5 / 1653
  M5              699468        299759           42.86%             1 /  6 / 998
  Total          3369376       1517584           45.04%            11 / 14 / 3496

A second placement set the route stage's layers and derating before global
placement, so that the placer's routability mode saw them (as in P33,
without the padding). It read 2,433, but wirelength grew from 1,006,776 to
1,101,401 um and setup after legalisation fell to -9.1 ps at SS (hold
-3.5 ps at FF), so it was not taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - P42
     - P43
     - derated before placement
   * - setup WNS at SS, hold WNS at FF (ps)
     - 26.3, 0.1
     - 26.3, 0.1
     - -9.1, -3.5
   * - derated overflow (M3, M5)
     - 9,254
     - 3,496 (1,653, 998)
     - 2,433 (1,112, 823)
   * - wirelength of the estimate (um)
     - 1,038,359
     - 1,006,776
     - 1,101,401
   * - cells, utilisation
     - 49,525, 54.0%
     - 49,527, 54.0%
     - 50,102, 54.2%

The stripe across the middle of the band still carries most of what is
left (picture below, red where a gcell is full).

.. image:: img/rau_seq_place_p43_congestion.png
   :width: 300
