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

E3, sign-off of the lane's ECO on the patched bench
---------------------------------------------------

E3 repeats E2 with the ECO's design files naming the patched testbench
(``build/eco/tb/rau_tb.sv``, which ``make eco-tb`` writes from
``eco/tb.patch``). At commit 2441bc1 the stage was built again with ``make
eco-rau_lane THREADS=4`` on a copy of the frozen lane's build, and then
signed off with ``signoff run signoff/rau_lane_eco.toml --record -j 4``
(into ``build/signoff/rau_lane_eco``). The sign-off took 33 minutes.

The stage reproduced E1 exactly. It used the same 18 spare gates and spare
buffer, and its detailed route went through the same counts (424, 281, 273,
1, 0 violations) in 62 minutes. Its ``final.def``, ``final.v`` and
``rau_lane.lef`` are byte for byte those of E1, and its GDS differs only in
the date fields of its library and structure records::

  FLOW summary eco: ... cells 23582 ... setup_wns_SS_ps 32.0 setup_tns_SS_ps 0.0 hold_wns_FF_ps 6.4 hold_tns_FF_ps 0.0 ...
  FLOW supply drop VDD: 3.25e-03 V, 0.46 %

Verdict::

  SIGNOFF PASS rau_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Every check that E2 failed now passes. All twelve bench runs end in BENCH
PASS on the four lanes, gate-level simulation passes 24 of 24, and the
planted fault (``lane_entry_kept``) is caught by the latency run::

  PASS  bench        15 of 15 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
        note: survivor 2 (all): .../eco/rtl/rau_lane.v:294: '!lookup_fadd' stuck at 1 in 'lookup_execute & !lookup_fadd', in the logic of execute_write

The frozen lane was also run again at 2441bc1 on the frozen testbench, with
``signoff run signoff/rau_lane.toml --only power,ir -j 4`` and ``--only
coverage,mutants``, each into a folder of its own. These runs give the
middle column, against which the ECO can be judged on the same testbench
revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - S10, frozen lane
     - Frozen lane at 2441bc1
     - E3
   * - setup WNS at SS (ps)
     - 32.2
     - --
     - 32.0 (``update_take`` to ``u_fadd.shift1[2]``)
   * - hold WNS at FF (ps)
     - 6.4
     - --
     - 6.4
   * - hold WNS, worst corner (ps)
     - 2.0 at SS
     - --
     - 1.8 at SS (``scan_in[2]`` to a scan input)
   * - power on the workload, TT (mW)
     - 12.77
     - 12.97
     - 12.95
   * - static drop VDD, VSS
     - 0.30% (2.1 mV), --
     - 0.30%, 0.26%
     - 0.30% (2.13 mV), 0.26% (1.81 mV)
   * - lines, branches covered
     - passed
     - 280 of 280, 117 of 117
     - 281 of 281, 117 of 117
   * - mutants caught, all and control
     - passed
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - synthesised cells
     - 21,402
     - --
     - 21,519
   * - wire length (um)
     - 185,793
     - --
     - 186,245

The rise of 0.18 mW from S10 does not come from the ECO. S10 ran at
8c76cee, before the workload run was split into eight windows and the
sequencer's history queue was changed, and both change the lane's activity
in the workload run. The frozen lane reads 12.97 mW at 2441bc1, and the
ECO's lane on the patched testbench reads 0.02 mW less, although part of its
workload traffic now uses code 11.

The one surviving mutant keeps ``execute_write`` set for FADD operations.
It lies on a line that the ECO does not change, and the frozen lane's run
draws and leaves the same mutant. The bars pass with it, but it still needs
a test.

The following items are left unchecked or open:

- Record was not compared, because the E3 figures are the first
  ``rau_lane_eco`` rows in ``runs/signoff.csv``.
- Lock found no locked files to compare from this tree, so it went
  unchecked here, while S10 passed it. Antenna, rebuilt and levels had
  nothing to judge, as in S10.
- The drc deck ran on 36 of the die's 110 windows, as the command draws
  them. The other windows were not checked in this run.
- ``make signoff`` with the ECO steps has not been run end to end. It has
  been exercised only by ``bash -n`` on ``scripts/signoff.sh``, by ``make
  -n``, and by a run of the script against stand-in commands.
- The top's ECO (``make eco-rau_top``) and the ``rau_eco`` sign-off have
  still not run, because this build has no routed top. For the same reason,
  the top's checks in ``make eco-checks`` have not run.

The project's own lane checks on the ECO's lane give the same results as in
E1 (scan 8 of 8 chains, SLVT 3.1%, insertion and skew at every corner).
