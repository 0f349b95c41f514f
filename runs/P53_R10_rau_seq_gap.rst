P53, C13 and R10, sequencer on the history queue fix, routed clean
=================================================================

Run: ``make finish-rau_seq THREADS=4`` from commit b11dfc0, with the route
stage's inputs at d62fbf0 and the post-route stage's at d4e46e9 (each stage
reads its scripts when make reaches it), in the build folder of the
previous layout, so that every stage from synthesis on ran again on the RTL
with the history write queue fix (DR-17). The detailed route ran at 8
threads, as ``flow/pnr.mk`` sets.

Three changes came in ahead of the stages that read them:

- Floorplan: the two history banks of each stack stand 0.48 um apart (ten
  M4 tracks). Abutted, the upper bank's read data bit 0, an M4 pin 48 nm
  above its south edge, lay 48 nm from the lower bank's M4 obstruction. The
  router could not keep spacing there and left one marker in each stack in
  R8 and R9 (``history_read[64]`` and ``[192]``). Banks 0 and 2, with nothing
  below them, were always clean.
- Route: slew is repaired 20% inside its limit, where 10% left 28 pins over
  it once extracted (a BUFx2 across 64 um at 416.6 ps in S11). Hold cells
  that leave a path under 20 ps of setup are taken out and the misses
  mended on their own branches, as at the top (T8), because a hold cell on
  the shared net of an arrival data input took 31 endpoints 18.3 ps short
  in S11.
- Post-route: the drivers of the slews that Vt swaps leave are sized up,
  hold is mended to 8 ps with cells on the failing branches, and every cell
  that keeps its place and master is locked while the new and resized ones
  are legalised. Only the nets of the new, resized or moved cells are
  routed again. Two trials on R9's routed database chose this form (below).

Stages
------

.. list-table:: Flow figures at SS for setup and FF for hold (ps)
   :header-rows: 1

   * - Run, stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Other
   * - P53, place
     - +4.7
     - -0.8
     - 52,615
     - global route at full capacity: 0 overflow, 26.97% used, 854,688 um
   * - C13, cts
     - -8.5
     - -17.0
     - 56,767
     - 1,225 hold buffers; register clock 214.2 to 325.3 ps
   * - R10, route
     - -97.2
     - -2.6
     - 59,586
     - derated global route 86 overflows (M3 to M6 at 75%); repair 83 min; detailed route 55 min, 0 violations
   * - R10, postroute
     - +0.2
     - +8.1
     - 59,613
     - 678 Vt swaps, 7 drivers sized up, 27 hold cells, 69 nets routed again, 0 violations
   * - R10, finish
     - +0.2
     - +5.1
     - 59,613
     - 3,408 SLVT (5.7%); 95,587 fill cells; die 134.784 x 265.68 um (see below)

The route stage's hold mend took out 51 hold cells that left a path under
20 ps of setup and put 227 cells on failing branches, leaving 7 endpoints
under 10 ps on global-route parasitics::

  FLOW hold cells short of setup: 51
  FLOW hold round 0: 127 endpoint(s) under 10 ps, 121 cell(s) added, 0 left
  ...
  FLOW hold round 5: 7 endpoint(s) under 10 ps, 0 cell(s) added, 7 left

The detailed route reached no violation, the first clean route of the
sequencer. The markers of R8 and R9 are gone with the gap between the
history banks.

After the detailed route, setup at SS read -97.2 ps, on the history
queue's write data to bank 1 (``u_history.read_select[4]`` through the
write select and three wire buffers to ``wd_in[17]``, 111 ps in the last
wire alone) and on dispatch paths to ``lane_op_n`` of lane 0. The
post-route Vt swaps (652 on setup paths, 25 on slow drivers, 1 on a hold
path) took it to +0.2 ps. The stage left 15 pins over the slew limit (the
worst 596.2 ps at ``wire19787/A``, whose BUFx3 driver no larger buffer
cleared within five sizes without costing slack) and 2 over the
capacitance limit, one of them the NAND2x1p5 that the stage itself sized
up (27.2 fF against 23.04).

Trials of the post-route stage on R9
------------------------------------

Both ran ``flow/rau_seq/postroute.tcl`` in a scratch folder on a copy of
R9's routed database (2 markers, setup -135.1 ps before swaps).

.. list-table::
   :header-rows: 1

   * - Trial
     - Slew repair
     - Hold cells
     - Setup WNS
     - Hold WNS
     - Slew
   * - R9c
     - repair_design on the extracted wires
     - 200, to 5 ps, every cell free
     - -159.9
     - -6.5
     - worst 560.3 ps
   * - R9d
     - drivers sized up (5)
     - 308, to 8 ps, unchanged cells locked
     - -107.2
     - -6.5
     - 11 pins left

R9c showed that repair_design on a routed database sizes its buffers with
wire load models for the new nets (EST-0027), and its wire buffers then read
up to 560 ps routed. Sizing a driver keeps its net and was taken. In both
trials the hold cells on R9's arrival inputs, 240 to 310 of them, stood in
series behind ``arr_data`` inputs once legalised (three HB1xp67 in a row,
162 ps of slew), and setup fell with them. R10's route stage leaves only 27
endpoints under 8 ps, and its post-route stage lost no setup to them. Hold
at -6.5 ps in both trials is one capture register whose clock leaf moved
with the legaliser in R9c; R9d locked the tree's cells and read the same
figure, so the cause is the reroute of the data nets and is not settled.

The die grew
------------

The floorplan sized the core from the netlist at 52%, and the history
queue fix's netlist came out 0.432 um wider than the frozen one's (core
130.46 um against 130.032). The die is then 134.784 x 265.68 um, 35,809 um2
against the goal of 35,700 for the outline fixed at RTL freeze, and the
east edge's pins stand 0.432 um east of where the top's routing (T19)
meets them. The floorplan now keeps the frozen core (commit e12e6fe), and
the sequencer is built again on it, so R10 is not the layout that make
gives at the current commit.

Not run or not read
-------------------

- The route stage's log lost its first 20 kB (global route and the start
  of the repair) when a second make started the same stage in the same
  folder for 16 s and was stopped. The stage itself ran once, and its
  reports (``global_route.txt``, congestion map, timing) were written in
  full.
- The top was not built on this layout.

.. image:: img/rau_seq_finish_r10.png
   :width: 45%

.. image:: img/rau_seq_route_r10_congestion.png
   :width: 45%

S14, the sequencer's whole sign-off on R10
------------------------------------------

Run: ``signoff run signoff/rau_seq.toml --record -j 4`` at commit d4e46e9
on R10, in 56 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - S11 on R9
     - S14 on R10
   * - routing
     - 2 markers
     - passes
   * - slack
     - -18.3 ps at SS, -27.3 ps at FF
     - passes: setup +0.2 ps at SS, hold +8.1 ps at FF (+24.9 at SS)
   * - electrical
     - 28 slew pins, worst 416.6 ps
     - 18 slew pins, worst 596.2 ps; 2 capacitance pins, worst 27.1 fF
   * - clocks
     - 1 clock pin at 73.3 ps at TT; port skew on 2 registers
     - 9 register clock pins up to 201.6 ps at TT; port skew passes
   * - power, drop
     - 81.1 mW; 0.46%
     - 83.5 mW; 0.39% VDD, 0.42% VSS
   * - drc, lvs, bench, coverage, mutants, gatesim, ir, macros, equiv
     - pass
     - pass
   * - goals
     - pass
     - die area 35,809 um2 against 35,700

Routing and slack fail only on their pending rows, which are removed. The
verdict is SIGNOFF FAIL on the goal; electrical and clocks stay open. The
9 clock pins over the slew limit (worst
``u_dispatch.g_lane[3].g_slot[15].number_n[4]``) had not failed before, and
the worst of them is a slot gate's only register: the ICGx1 of
``u_dispatch.g_lane[3].g_slot[15]`` stands at x = 111 um and drives its
register at x = 41 um over 22.6 fF of wire. The tree builds no subtree
behind the slot gates, so placement must keep each register beside its
gate; the other eight pins were not read. ``make check-clock-rau_seq`` on R10 reads
188.2 to 365.5 ps at SS with 141.0 ps of skew between registers that talk
(R9: 184.9 to 410.6 ps, 188.9 ps). The scan shift simulation passes on
R10 (8 chains, 10,616 flops), and the SLVT share is 5.7%.
