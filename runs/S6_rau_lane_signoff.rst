S6, lane, whole sign-off of L8
==============================

Run: ``signoff run signoff/rau_lane.toml --out build/signoff_lane -j 4
--record`` on the lane's finish from a clean build at commit 07208db
(``make finish-rau_lane THREADS=4``), whose tree stage is L8's. The
rebuild repeats L8's figures: setup +32.2 ps at SS and hold +6.4 ps at FF in
the flow's finish report, 23,582 cells, no route violation. Both modes ran
at every corner. It took 33 minutes beside the sequencer's route and the
top's flow. Verdict::

  SIGNOFF PASS rau_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - S5 (L5 layout)
     - S6 (L8 layout)
   * - setup WNS at SS (ps)
     - 14.6
     - 32.2
   * - hold WNS, worst corner (ps)
     - 6.1
     - 2.0 at SS (6.0 at TT, 6.4 at FF)
   * - cell area (um2)
     - 3,609.4
     - 3,598.8
   * - power on the workload (mW)
     - 12.78
     - 12.77
   * - wire length (um)
     - 188,131
     - 185,793

The run wrote its figures to ``runs/signoff.csv``. The mutation check kept
one survivor::

  survivor 2 (all): rtl/rau_lane.v:294: '!lookup_fadd' stuck at 1 in 'lookup_execute & !lookup_fadd', in the logic of execute_write

The project's own checks on the same layout all pass::

  PASS scan rau_lane: 8 of 8 chains shift, 4658 flops, 123 s
  PASS slvt rau_lane: 735 SLVT of 23582 cells (3.1%, 5.7% of cell area); LVT 7108, RVT 15739; limit 25%
  PASS utilisation rau_lane: 53.22% (3284 um2 of cells and taps, 1404 um2 of macros, core 8809 um2; 44.3% of the area beside the macros), target 54% within 2 points
  PASS clock rau_lane func SS: insertion 143.8 to 219.2 ps (limit 250), skew 33.6 ps between registers that talk (limit 40)
  PASS clock rau_lane func TT: insertion 104.4 to 171.9 ps (limit 250), skew 28.1 ps between registers that talk (limit 40)
  PASS clock rau_lane func FF: insertion 83.1 to 148.5 ps (limit 250), skew 29.9 ps between registers that talk (limit 40)

Hold at SS is the thinnest margin, 2.0 ps in both modes.
