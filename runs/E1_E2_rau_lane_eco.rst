E1 and E2, lane, saturating fetch-add ECO and its sign-off run
==============================================================

E1 is the ECO stage on the lane's frozen database: ``make eco-rau_lane
THREADS=4`` with the stage script of commit fc4b726, on a copy of the frozen
lane rebuilt with the same flow as S6 (setup +32.2 ps at SS, hold +6.4 ps at FF, 23,582 cells). E2 is
the whole sign-off run of E1: ``signoff run signoff/rau_lane_eco.toml --out
build/so_lane_eco -j 4``.

The stage rewired 18 spare gates and one spare buffer, and added, removed,
resized and moved no cell::

  FLOW replacing-operand select: 5 buffer input(s) and 14 pin(s) moved
  FLOW spares used: 19 NOR2x1_ASAP7_75t_R 5 NAND2x1_ASAP7_75t_R 5 INVx1_ASAP7_75t_R 4 OAI21x1_ASAP7_75t_R 4 BUFx2_ASAP7_75t_R 1
  FLOW nets touched: 59
  FLOW detailed route: 0 violation(s)
  FLOW swaps: none, metal-only

The detailed route went over the whole lane, 424 violations after the first
pass, 281, 273, 1 and then none, and took 65 minutes on four threads. It
moved wires of neighbouring nets too, so 215 nets differ from the frozen
layout, on M1 to M6, with no change to the supply grid. The first attempt
routed clean as well but stopped writing its report, because the report
folder did not exist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (S6 flow)
     - E1 and E2
   * - cells added, removed, resized, moved
     - --
     - 0, 0, 0, 0
   * - spare gates used (of 28 logic spares)
     - 0
     - 18, and 1 of 4 BUFx2
   * - layers changed
     - --
     - M1 to M6 signal wires and their vias
   * - setup WNS at SS (ps)
     - 32.2
     - 32.0 (flow and sign-off)
   * - ``update_take`` at SS (ps)
     - 127.7
     - 51.3 carry path, 82.5 compare path
   * - hold WNS at FF (ps)
     - 6.4
     - 6.4
   * - hold WNS, worst corner, sign-off (ps)
     - 2.0 at SS
     - 1.8 at SS
   * - power on the workload, sign-off (mW)
     - 12.77
     - not measured, the workload run fails
   * - power at TT, flow, 0.1 input activity (mW)
     - 30.20
     - 30.26
   * - static drop VDD, VSS (flow)
     - --
     - 0.46%, 0.33%
   * - wire length (um)
     - 185,793
     - 186,245

E2's verdict::

  SIGNOFF FAIL rau_lane_eco (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, power, ir, record; not applicable: lock, antenna, rebuilt, levels

Equivalence with the patched RTL's synthesis and with the patched RTL pass,
and so do frozen (13 items, 0 changes), drc, lvs, routing, slack, clocks,
electrical and faults. Every failure comes from the testbench, which is
still the frozen one: six of its twelve runs (workload, reorder, history,
opcodes, both random runs) send code 11 and expect UNKNOWN_OPCODE, and get
OK from the patched lane::

  fail run/test=opcodes: BENCH FAIL, after: ERROR opcodes cycle 182: response src=0 seq=16 OK value fffffffffffffff0 matches nothing owed

Coverage, mutants, power and ir need a passing workload run and could not
run. Record fails because ``runs/signoff.csv`` has no row for
``rau_lane_eco`` yet. The run repeats once the testbench patch is in.

A directed check of the lane alone (60 operations on three words, spaced
and back to back: saturation, a sum of exactly 2^64 - 1, a zero operand,
compare-and-swap, minimum, a pass-through beat with code 11, code 12) passed
on the patched RTL and on E1's final netlist, and missed 51 of 60 on the
frozen RTL and netlist, as it must. It is not part of the repository.

The project's own checks on E1 pass::

  PASS scan rau_lane: 8 of 8 chains shift, 4658 flops, 88 s
  PASS slvt rau_lane: 735 SLVT of 23582 cells (3.1%, 5.7% of cell area); LVT 7108, RVT 15739; limit 25%
  PASS clock rau_lane func SS: insertion 143.8 to 219.6 ps (limit 250), skew 33.7 ps between registers that talk (limit 40)
  PASS clock rau_lane func TT: insertion 104.4 to 172.3 ps (limit 250), skew 28.4 ps between registers that talk (limit 40)
  PASS clock rau_lane func FF: insertion 83.2 to 148.9 ps (limit 250), skew 30.3 ps between registers that talk (limit 40)

The top's ECO (``make eco-rau_top``) and its sign-off have not run, because
the top's routed database does not exist in this build.
