S10 to S12, whole sign-off runs of the rebuilt layouts
======================================================

Runs: ``signoff run signoff/LEVEL.toml --record -j 4 --out
build/signoff/LEVEL`` at commit 8c76cee, the lane first, then the sequencer,
then the top, on the layouts that make rebuilt from an empty build folder
(the lane as L8 to the cell, the sequencer R9, the top T18).

S10, lane
---------

::

  SIGNOFF PASS rau_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +32.2 ps at SS, hold +2.0 ps at SS and +6.4 ps at FF, 12.77 mW, drop
0.30% (2.1 mV). The figures equal S6's, since the layout is the same.

S11, sequencer
--------------

::

  SIGNOFF FAIL rau_seq (not signed off): 23 passed; failed: drc, lvs; open: routing, slack, clocks, electrical

drc and lvs fail only on their pending rows, which name R7's shorts and
markers: both checks pass on R9 (``nothing fails under the pending row``),
and the rows are removed. The open items:

.. list-table::
   :header-rows: 1

   * - Check
     - S7 on R7
     - S11 on R9
   * - routing
     - 28,574 markers
     - 2 M4 spacing markers at read data bit 0 of history banks 0 and 2
   * - setup at SS
     - +0.8 ps
     - -18.3 ps, 31 endpoints (``arr_data`` inputs behind a hold buffer)
   * - hold at FF
     - -101.6 ps
     - -27.3 ps, 74 endpoints (dispatch entry scan inputs, no hold cells)
   * - slew at SS
     - 251 pins, worst 935.8 ps
     - 28 pins, worst 416.6 ps
   * - clock slew at TT
     - 996 pins, up to 575.2 ps
     - 1 pin, 73.3 ps
   * - port skew
     - passed
     - 2 of 1,040 port registers, 79.0 ps against 58.8 at SS
   * - power, drop
     - 80.5 mW, 0.32%
     - 81.1 mW (55.0 in the 13 SRAMs, typical views only, an estimate), 0.46% (3.2 mV)

Power, drop, equivalence, crossings, gate-level simulation, macros and
mutants pass.

S12, top
--------

The top's run on T18, with the partitions' runs S10 and S11 beside it, so
that the drop analysis counts their power. Its checks as they came in:

.. list-table::
   :header-rows: 1

   * - Check
     - S9 on T17
     - S12 on T18
   * - setup at SS, hold at FF
     - -29.0 ps, +7.2 ps
     - met (the ``rau:slack`` row has nothing left to cover)
   * - static drop
     - 3.55% VDD, 3.68% VSS at the sequencer's terminal
     - 1.98% VDD, 1.95% VSS (limit 2.25%), on the bump straps of DR-14
   * - lvs
     - 1 short, VDD to VSS
     - passes
   * - electrical
     - passed
     - 4 pins, the lanes' done slot returns, up to 616.9 ps and 49.8 fF
   * - macros
     - passed
     - each partition's LEF differs in 12 items from the abstract that the
       layout was drawn with
   * - clocks, routing, power, bench, gate-level simulation
     - passed
     - passed

The drop analysis reads::

  Worstcase IR drop: 1.39e-02 V
  Percentage drop  : 1.98 %

ir and lvs fail only on their pending rows, which are removed, as is the
setup row. The macros item follows from building T18 on the partitions'
tree-stage abstracts, which T17 was not.
