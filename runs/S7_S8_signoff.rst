S7 and S8, whole sign-off runs of the sequencer and the top
===========================================================

Runs: S7 is ``signoff run signoff/rau_seq.toml -j 4 --record`` on the R7
layout of the sequencer, and S8 is ``signoff run signoff/rau.toml -j 6
--record`` on the T16 layout of the top, both at commit 0ecf4ca and side by
side. ``make -k checks`` ran the project's own checks on the same layouts
beside them. S7b is ``signoff run signoff/rau_seq.toml --only structure``
after the reserved bits of the operation beats were listed.

Sequencer (S7)
--------------

The function, equivalence, crossing, placement, grid, power and drop
checks pass on the first layout, and the static drop is 0.27% on VDD and
0.32% on VSS against the partition's 0.75%. What fails follows from the
unfinished detailed route (R7)::

  OPEN  routing      4 of 35 items passed, 2400 s
  FAIL  lvs          6 of 7 items passed, 531 s
          fail shorts: 108 shorts: VDD to VSS to _01145_ to _01362_, ...
  FAIL  electrical   1 of 13 items passed, 1688 s
          fail slew/func/SS: 251 pins over; worst _48251_/C 0.9358 ns (at most 0.32)
  FAIL  clocks       8 of 10 items passed, 2187 s
          fail slew/func/TT: 575.23 ps (at most 60), ...; 996 of 10628 pins over

Setup is met by 0.8 ps at SS. Hold misses by 101.6 ps at FF on dispatch
entry registers behind those clock nets, where the post-route stage left
its hold cells out, and the minimum pulse width fails on five of their
clock pins (slack, open). The run ends::

  SIGNOFF FAIL rau_seq (not signed off): 21 passed; failed: structure, drc, lvs, clocks, electrical; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, goals, record

The drc check ran its deck on 76 of the die's 378 windows and found 13 of
16 rules broken on M3 to M6 and their vias, all in the middle band.

The structure check failed on 24 constant outputs, the reserved bits 166
and 175:171 of each lane's operation beat, which the specification drives
0. They are now listed under ``[[allow]]``, and S7b passes with them::

  FAIL  structure    7 of 8 items passed, 57 s
          fail pending/*: nothing fails under the pending row rau_seq:structure: remove the row
          note: constant outputs that are listed: 24

Top (S8)
--------

Setup, hold, clocks, routing, power and the static drop pass. With the
bumps as its only sources, the top's drop is 1.01% on VDD and 0.59% on VSS,
against 2.25%; the flow's own analysis of the same layout reads 2.77% and
1.43%. Three checks fail:

- electrical: four pins over the slew and capacitance limits at every corner.
  INVx1 cells drive ``lane_done_slot`` into four sequencer pins each, and the
  sequencer's R7 view gives each pin 11.8 fF, against 1.7 fF in the tree
  stage's abstract that the top was built and repaired on.
- macros: the sequencer's LEF differs from the one in the top's database in
  12 items, the implant obstructions among them. The top's masters come
  from the tree stage's abstract at its floorplan, and ``make eco-rau``
  keeps them.
- lvs: one short, VDD to VSS. The partitions are traced to their pins, and
  the sequencer's own layout has VDD shorted to VSS, the likely source.
  Where the top's short lies has not been read.

The drc and levels checks of S8 had not ended when these results were
recorded, and the top's figures are not yet in ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - passes at every level: the lane's 8 chains (4,658 flops), the
       sequencer's 8 (10,628) and the top's 8 (32,950)
   * - SLVT share
     - lane 3.1%, sequencer 4.9%, top 0.6%
   * - utilisation
     - lane 53.22%, sequencer 52.27%
   * - channels
     - 7 channels, widest 12.000 um
   * - flat timing
     - setup at SS passes in func (+0.8 ps) and shift (+1,826.4 ps), hold at
       FF passes in shift (+4.7 ps) and misses by 101.6 ps in func on the
       sequencer's own 14 endpoints
   * - clock insertion and skew
     - the lane passes; the sequencer reads 261.4 to 497.3 ps at SS and
       183.6 ps of skew, the top 383.4 to 720.5 ps and 183.9 ps

Later reading (run S9)
----------------------

S8's drop analysis counted 6.85 mW, the top's own cells only (the total
power line of its ``ir/VDD.log``): the partitions' power did not enter it.
S9, on T17, counts each partition's power from its own run (139.5 mW in
all) and reads 3.55% on VDD and 3.68% on VSS at the sequencer's terminal,
so S8's 1.01% and 0.59% do not show that the top meets its 2.25%.
