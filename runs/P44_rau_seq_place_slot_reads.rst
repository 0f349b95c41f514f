P44 to P47, sequencer, placement trials against the stripe of slot reads
=======================================================================

Runs: six placements of the sequencer, each the place stage's recipe on four
threads (``FLOW_LEVEL=rau_seq FLOW_BUILD=<folder> openroad -no_init -exit
-threads 4 flow/rau_seq/place.tcl``) with the scripts of commit 7a61362 and
the changes named below, none of which is merged. The reference is the
placement of the current flow (P43, at 7a61362, whose database is the one
that R6 and R7 routed). Every figure is the place stage's own: legalised
wirelength, slack after legalisation, and the congestion estimate with the
route stage's layers and a quarter of every layer derated, five overflow
passes.

Where R7 failed
---------------

The 25,917 violations that R7's detailed route left (runs R7) lie almost all
in one area, x = 30 to 80 um and y = 120 to 160 um, read from its
``reports/route/drc.rpt`` in 10 x 20 um bins (7,917 in the worst bin, none
in the north and south macro rows). The placement there (P43) holds 4,377
cells in 50 x 27 um, among them 1,108 AO32x1, 375 AND3x1, 266 AO221x1 and
only 174 flops. Those gates are the two read ports of the history slots
(``rau_seq_slots``: 256 sources of 16 bits, read as a 256-way AND-OR per
bit for the check and lookup ports), and 2,012 of the 4,096 ``stored`` nets,
each from one flop to its first read gate, cross the area. Of the 6,146
first read gates, 60% stand 10 to 80 um from their flop (median 15.7 um).
The slot flops themselves spread over the whole upper band and the north
east strip, and the expected bytes of one source lie up to 70 um from its
marks.

Trials
------

* P44: the read is split by rows. Each row of sixteen sources (one value
  of the upper select half) is a module of its own (``keep_hierarchy``),
  which synthesis maps alone and flattens after mapping, and the sixteen
  row words are joined by a 16-way OR. The function is unchanged; the
  sequencer's bench, coverage, mutants and bench faults pass on it
  (``signoff run signoff/rau_seq.toml --only lock,design,bench,coverage,mutants``
  and ``--only faults``). Synthesis gives 44,268 cells against 43,966.
* P45: P44's netlist with the slot flops and clock gates set out by hand as
  a 72.6 x 69.1 um array of sixteen row blocks, each of sixteen sources of
  84 sites by 16 rows (marks and expected bytes one column of sixteen flops,
  the two gates beside), held during global placement and legalised with
  the rest.
* P46: the route stage's layers and derating set before global placement,
  with the routability mode's inflation raised
  (``-routability_inflation_ratio_coef 5 -routability_max_inflation_ratio 8``),
  on P44's netlist (P46a) and on the current one (P46b).
* P47: global placement without ``-timing_driven``, on P44's netlist (P47a)
  and on the current one (P47b).

.. list-table::
   :header-rows: 1

   * - Run
     - Legalised wirelength (um)
     - Setup WNS at SS, hold WNS at FF (ps)
     - Derated overflow (M3, M5)
     - Global route wirelength (um)
   * - P43 (reference)
     - 729,520
     - +26.3, +0.1
     - 3,496 (1,653, 998)
     - 1,006,776
   * - P44 rows
     - 740,199
     - +3.8, -2.6
     - 3,763 (1,442, 1,133)
     - 1,028,908
   * - P45 array
     - 817,717
     - +0.4, -3.9
     - 54,614 (19,690, 9,526)
     - 1,238,573
   * - P46a rows, derated, inflation
     - 810,699
     - -0.1, -6.5
     - 3,849
     - not read
   * - P46b current, derated, inflation
     - 805,289
     - -5.8, -0.5
     - 3,522
     - not read
   * - P47a rows, no timing weights
     - 756,336
     - -5.1, -4.3
     - 4,024
     - not read
   * - P47b current, no timing weights
     - 728,318
     - +15.4, -7.7
     - 4,863
     - not read

Findings
--------

No trial took demand out of the band. In P44 the read gates of each row
still gathered at one place, because the 256 flops of a row did not
gather: each row's flops spread over 54 to 113 um by 50 to 103 um. The row
and column selects of both write ports and both read ports pull on a source
alike, so the rows do not cluster, and the stripe moved to x = 40 to 90 um,
y = 140 to 180 um, with 1,155 AO32x1 still in it. Fixing the flops as an
array (P45) pushed every other net of the band across the array, whose
write and select nets now span it: the whole band overflowed (image
below). Inflating cells for the derated estimate (P46) spread the stripe
(the worst 10 x 20 um bin fell from 713 to 461) but left the total as it
was, at 10% more wirelength. Without the timing weights (P47) the total
rose.

P43's global route lays 1,006,776 um of wire over the 23,480 um2 of the
core outside the macros, about 43 um per um2. What is left to try is to give
the slot array a shape that both selects agree with, or to route the stripe
with more of the capacity, and neither has run. None of the changes is
merged: the RTL stays frozen as it was, and the place stage is unchanged.

.. image:: img/rau_seq_place_p44_congestion.png
   :width: 40%

.. image:: img/rau_seq_place_p45_congestion.png
   :width: 40%
