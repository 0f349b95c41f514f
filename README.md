# Boehmite-RAU

Boehmite-RAU is the ordered remote atomic unit on the target side of a
supercomputer NIC. It takes atomic requests from the network on a 256-bit west
port, puts them back in sequence order for each of 256 source streams,
executes them on a 16 KB window of 64-bit words (integer fetch-add, swap,
compare-and-swap, bitwise operations, minimum and maximum, and IEEE binary64
sum), and returns one response with the old value on a 128-bit east port. It
is built in ASAP7 for 850 MHz as a top level `rau` with one sequencer
partition `rau_seq`, four execute lane partitions `rau_lane` and 21 SRAM
macros. `doc/interface.rst` is the specification of what you see at the ports
and `doc/plan.rst` says how it is built.

![Top level after routing, run T21](runs/img/rau_finish_t21.png)

![Lane after routing, run L8](runs/img/rau_lane_finish_l8.png)

![Sequencer after routing, R11 post-route run 3](runs/img/rau_seq_finish_r11.png)

**Status: not signed off.** The figures below come from commits up to
343f7c6 and name their runs.

The lane is signed off: its whole run S15 at d9c0e71, on the current bench,
gives SIGNOFF PASS (setup +32.2 ps at SS, hold +2.0 ps at SS), and it meets
its clock targets. The lane with the saturating fetch-add ECO is signed off
too: E4 at 0e588f1 gives SIGNOFF PASS (setup +32.0 ps at SS, hold +1.8 ps
at FF, 12.95 mW).

The sequencer is built at the core fixed at RTL freeze (die 35,695 um2
against the 35,700 goal) and routed with no violation (R11). Its post-route
stage now runs each detailed route in a session of its own from the
database saved before it, which cured the router stop (DRT-1231) that had
halted it, and it stands the far slot gates beside their registers,
buffers the far loads of slow nets and keeps setup margin by Vt swaps.
Its whole sign-off S16 on the post-route run 2 passes slack (setup +3.6 ps
at SS, hold +1.9 ps at FF), slew and capacitance, drop (0.40%), drc, lvs
apart from one net, power, bench, coverage, mutants and gate-level
simulation. It fails on that one net, a moved gate's enable left unrouted,
which the flow now routes and checks (run 3), and stays open on clock slew:
9 register clock pins at 98.7 ps at TT against 60, behind two entry gate
leaves whose routed wires are long. Its sign-off S19 on run 3 (in the
gm build folder, commit a4318d9) had passed slack (36 of 36), slew,
capacitance, parasitics, drop and the rest read so far, and failed only
clock slew (7 pins at 98.7 ps at TT), when it was stopped in its drc check
at landing; it has no verdict and is not on record.

The top is routed (T19) and was finished on the sequencer's R11 views (T21:
setup +4.5 ps at SS, hold +1.9 ps at FF, no slew or capacitance pin). Its
whole sign-off S17 at a4318d9 had passed routing, slack (30 of 30),
electrical, lvs, drop and power, gate-level simulation and the rest read so
far, with macros open (the sequencer's LEF differs in 12 items, the Vt
layers' obstructions among them, from the abstract that T19 was routed
on), when it was stopped in its drc check to free the cores before
landing, so it has no verdict and is not on record, and the levels check fails at the top while the
sequencer's own run fails.

Clock insertion and skew miss at the sequencer and the top, after more
than three tree structures. Flat timing on T21 with the sequencer's run 3
(`make check-flat-timing`, 343f7c6) misses func setup at SS by 55.1 ps on
`req_ready`, whose budget counts from a lane register in the flat design
where the top's own run counts from a top register, and func hold at FF by
17.9 ps on 434 endpoints; shift setup at SS passes, and shift hold had not
been read. The scan shift simulation
passes at every level.

The saturating fetch-add ECO has its specification, review, RTL patch,
bench patch, layout stage and sign-off configurations in the repository.
The lane's ECO stage (E1, metal-only, setup +32.0 ps at SS) is signed off
(E4, above); the top's ECO (E5, the routed top on the four changed lanes)
reads setup +4.5 ps at SS and hold +1.9 ps at FF in the flow. Its whole sign-off S18 (`signoff/rau_eco.toml`, a4318d9) had
passed slack, electrical, lvs, drop, bench and gate-level simulation and
failed macros (the same 12 LEF differences) when it was stopped in its drc
check, with no verdict.
`make signoff` builds and signs off the ECO after the frozen levels.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, traffic spread over the lanes | at least 99.5% | 100.00% in each of eight windows (frozen queue: 99.30% lowest) | bench `test=workload`, `signoff run signoff/rau.toml --only design,bench`, commit fc1870e |
| uncontended integer latency | at most 14 cycles | 13 | bench `test=latency`, as above |
| uncontended FP64 latency | at most 18 cycles | 17 | bench `test=latency`, as above |
| same-word FP64 sum interval | the adder depth, 5 cycles | 5 | bench `test=same_word`, as above |
| clock, lane, placed | 1.176 ns at SS, WNS no worse than -59 ps | -18.5 ps | `runs/runs.rst` L1, again in the rebuild at 8c76cee |
| clock, sequencer, placed | as above | +4.7 ps, no overflow at full capacity | P53, commit b11dfc0 (history queue fix) |
| clock, top, placed | as above | -0.1 ps | T18, commit 8c76cee |
| clock, lane, routed | setup at SS and hold at FF met | setup +32.2 ps at SS, hold +6.4 ps at FF (+2.0 at SS) | sign-off S15 at d9c0e71 on the layout of 8c76cee |
| clock, sequencer, routed | as above | met: setup +3.6 ps at SS, hold +1.9 ps at FF | sign-off S16 at 0e588f1 on R11 post-route run 2; run 3 (343f7c6): +1.9 ps and +0.1 ps after the finish in the flow, S19 in `runs/runs.rst` |
| clock, top, routed | as above | met in the top's own run: slack passes in sign-off S17 (T21's finish: setup +4.5 ps at SS, hold +1.9 ps at FF) | sign-off S17 at a4318d9 on T21 |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT | `make check-clock-rau_lane`, 8c76cee |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 29.9 at FF | as above |
| clock insertion and skew, sequencer | at most 250 ps, 40 ps | missed: 188.4 to 344.6 ps at SS, skew 123.6 ps (TT 280.9 ps, FF 248.9 ps) | `make check-clock-rau_seq` on R11 post-route run 3, 343f7c6 (R10: 365.5 ps, 141.0 ps); best tree stage C11 T2 at 220.2 to 312.7 ps |
| clock insertion and skew, top | at most 400 ps, 40 ps | missed: 229.0 to 630.3 ps at SS flat, skew 336.1 ps (TT 490.8 ps, 250.6 ps) | `make check-clock-rau` on T21 with R11 run 3, 343f7c6 (T18: 641.6 ps, 189.0 ps) |
| SLVT share per level | at most 25% | lane 3.1%, sequencer 6.4%, top 1.0% | `make check-slvt-LEVEL` on S10's layout, R11 post-route run 2 and T21, 0e588f1 |
| starting utilisation | sequencer 52%, lane 54% | 52.55%, 53.22% | `make check-utilisation-LEVEL` on R11 and S10's layout, 0e588f1 |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on T21, 0e588f1 |
| static IR drop | 0.75% in a partition, 2.25% at the top | lane 0.30%, sequencer 0.40%, top passes (S17, figure in its report, not read) | sign-off S10, S16 on R11 post-route run 2, and S17 on T21 |
| lane cells (estimate 21,000) | `INFLIGHT_DEPTH` 12 to 24 | 21,402 at 13 | sign-off S10 (synthesis) |

The bench passes at every level and covers every line and branch of the RTL
at each, with no exclusion. The mutation check catches 29 of 30 mutants in
the lane (20 of 20 in control logic), 30 of 30 in the sequencer (20 of 20)
and 29 of 30 at the top (19 of 20) at commit fc1870e. `doc/plan.rst`
(Verification) argues for each surviving mutant that it changes no output.
The open sign-off items stand in `signoff/pending` with their figures.

## What is closed and what is open

| Item | State |
|---|---|
| specification, review table, model checking | done (`doc/`); DR-13 to DR-17, the reviews of the slot rows, the return stations and the ECO in `doc/design_review.rst` |
| RTL, reference model, testbench | three reviewed changes since the freeze at e2d0012 (slot rows, return stations, history queue); bench, coverage and mutants pass |
| sequencer floorplan and route (DR-13) | redrawn; global route without overflow at full capacity (P49, P51, P53); detailed route with no violation (R10, and R11 at the core fixed at RTL freeze) once the stacked history banks stand 0.48 um apart, where abutted banks left 2 markers (R8, R9) |
| return stations (DR-15) | the top's setup passes (S12) |
| bump landings (DR-14) | four 1.6 um M9 straps per bump; the top's drop 1.98% (S12); its drc not read yet |
| whole sign-off runs | lane SIGNOFF PASS (S15), ECO lane SIGNOFF PASS (E4); sequencer S16 on R11 run 2 on record (fails on one unrouted net, which run 3 routes, open on clock slew); S19 on run 3, S17 on the top (T21) and S18 on the ECO's top had not ended at 343f7c6's records |
| flat timing across both levels | func setup -55.1 ps at SS on 1 endpoint (`req_ready`) and func hold -17.9 ps at FF on 434 endpoints on T21 with R11 run 3; shift setup passes; `make check-flat-timing`, 343f7c6 |
| clock tree targets | met by the lane; missed by the sequencer after more than three structures (C9, C10a to C10c, C11 T1 to T4) and so at the top |
| history queue throughput (DR-17) | fixed in the RTL and bench at fc1870e; the sequencer (R10, R11) and the top (T21) are built on it |
| ECO (saturating unsigned fetch-add) | specification, review, RTL and bench patches (bench passes on the patched lane, fails on the frozen one), layout stage and configurations in the repository; the lane's ECO (E1) is metal-only on 18 spare gates and a buffer, setup +32.0 ps at SS and hold +6.4 ps at FF; its sign-off on the patched bench is SIGNOFF PASS (E3, and E4 on the current bench: 12.95 mW, drop 0.30%); the top's ECO (E5) is built, its sign-off S18 had not ended |
| hand-off views and integration notes | `make handoff-LEVEL` tested on the lane; `doc/integration.rst` with its release figures still to fill |
| release 1.0 | open |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD, Yosys (with
`read_slang`), Verilator 5, Icarus Verilog, KLayout and Python 3, all of which
are on the build machine, and `rumur` (Debian package) for `make model`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks that CI runs; this is the test command |
| `make synth` | synthesis of every level |
| `make place PARTITION_STAGE=place` | every level through placement, the top on abstracts of the partitions' placements; without the setting the top's floorplan waits for the partitions' finish views |
| `make signoff` | every level to GDS and the whole sign-off runs, then the ECO's lane and top built and signed off, and `make eco-checks` |
| `make finish-rau PARTITION_STAGE=cts` | the top to GDS without building the partitions: it reads a partition's finish views where they exist, and otherwise abstracts of its database of the named stage |
| `make hold-probe-rau` | plants a hold delay cell in front of every load of the rsp_ready input in the top's tree stage, and passes only if the stage's hold cell audit takes it out |
| `make eco-rau` | the top's post-route repair and finish again on its routed database, with the partitions' current views (add `PARTITION_STAGE=cts` as above) |
| `make eco-rtl` | the RTL with the saturating fetch-add ECO (`eco/rtl.patch`) applied, in `build/eco/rtl` |
| `make eco-tb` | the testbench with the ECO's changes (`eco/tb.patch`) applied, in `build/eco/tb`, which the ECO's design files name |
| `make eco-rau_lane` | the ECO stage on the lane's signed-off database: spare gates rewired, changed nets routed again, layout, views and the patched lane's synthesis in `build/rau_lane_eco` |
| `make eco-rau_top` | the top's post-route repair and finish again from `build/rau/route.odb` on the ECO lane, in `build/rau_eco` |
| `make eco-checks` | the project's own checks on the ECO lane and top |
| `make model` | the Murphi models of the ordering and replay rules |
| `make checks` | the project's own checks of the final layouts: scan shift, SLVT share, utilisation, clock tree, channels and flat timing |
| `make checks-bad` | each of those checks on a bad input, which it must fail |

`build/` holds every result and is never committed. A stage reruns when the
content of one of its inputs changes. The top's stages list different inputs
with and without `PARTITION_STAGE`, so a top built with one setting is built
again from its floorplan when make runs with the other; `make signoff` uses
the default.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `sim/macros/` | behavioural models of the SRAM macros |
| `tb/` | the top-level testbench and the four-state reset check |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of every level, both modes |
| `flow/` | synthesis and the OpenROAD stages of every level |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | plan, interface, design review, model checking |
| `runs/` | table and records of the runs, with layout pictures |
| `tests/cases/` | test inputs that the project writes |
