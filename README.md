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

![Top level after routing, run T17](runs/img/rau_finish_t17.png)

![Lane after routing, run L8](runs/img/rau_lane_finish_l8.png)

![Sequencer after its capped route, run R7](runs/img/rau_seq_route_r7.png)

**Status: not signed off.** Every level has been placed within 5% of the
clock, every level has a routed GDS, and every level has a whole sign-off run
on record. The lane is signed off: its whole sign-off run on the L8 layout
(S6, commit 07208db) gives SIGNOFF PASS, and it meets the plan's clock
insertion and skew targets. The sequencer has a first layout only (R7,
commit aebc9a6). Its detailed route was stopped after five iterations with
25,917 violations, nearly all in one stripe of the middle band where the
read gates of the history slots gather, so its whole sign-off run (S7)
fails on drc, lvs, routing, slew and clock slew, and its timing after
routing is not a measure of the design. Six placement trials against that
stripe (P44 to P47) did not take demand out of it, and none is merged. The
top was rebuilt from its floorplan on the partitions' finish views (T17,
commit 7a61362) and routes clean. Its whole sign-off run (S9) passes hold,
clocks, routing, power, the partitions' LEF (macros) and slew and
capacitance (electrical), and fails on setup (-29.0 ps at SS, on a path
into the sequencer's R7 view) and on static drop at the sequencer's own
terminal (3.55% on VDD, now that the partitions' power is counted). Its drc
markers lie inside the sequencer's R7 layout, but for the bump pads, which
break M9's width rule; its lvs short and its levels check are open too. The sequencer's R7 view also sets the top's clock: its clock pin
leads by 388.9 ps at FF, so the top's tree reaches 753.4 ps at SS. The scan
shift simulation passes at every level. Flat timing across both levels
misses setup by 50.9 ps and hold by 101.6 ps in func, and hold by 41.6 ps
in shift, on T17. Clock insertion and skew miss at the sequencer and the
top. The RTL is frozen at commit e2d0012. The ECO is still to come. The
figures below name the run and commit that gave them.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, traffic spread over the lanes | at least 99.5% | 100.0% | bench `test=workload`, `signoff run signoff/rau.toml --only design,bench`, commit e2d0012 |
| uncontended integer latency | at most 14 cycles | 13 | bench `test=latency`, as above |
| uncontended FP64 latency | at most 18 cycles | 17 | bench `test=latency`, as above |
| same-word FP64 sum interval | the adder depth, 5 cycles | 5 | bench `test=same_word`, as above |
| clock, lane, placed | 1.176 ns at SS, WNS no worse than -59 ps | -18.5 ps | `runs/runs.rst` L1, commit f98241c |
| clock, sequencer, placed | as above | +26.3 ps | `runs/runs.rst` P43, commits ebfae57 and 07208db |
| clock, top, placed | as above | +4.3 ps | `runs/runs.rst` T9, commit 5b91bea (T8 at 0120af7: +2.8 ps) |
| clock, lane, routed | setup at SS and hold at FF met | setup +32.2 ps at SS, hold +6.4 ps at FF (+2.0 at SS) | sign-off S6 on the L8 layout, commit 07208db |
| clock, sequencer, routed | as above | setup +0.8 ps at SS, hold -101.6 ps at FF on the unfinished route | sign-off S7 on the R7 layout, commit 0ecf4ca |
| clock, top, routed | as above | setup -29.0 ps at SS (func, the five paths that the report lists all miss), hold +7.2 ps at FF | `signoff run signoff/rau.toml` on the T17 layout (S9), commit 7a61362; S8 on T16 (sequencer's tree-stage abstract) passed, +6.6 and +7.7 |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT | `make check-clock-rau_lane` on the L8 layout of S6, commit 07208db |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 29.9 at FF | as above |
| clock insertion, sequencer | at most 250 ps | 261.4 to 497.3 ps at SS, skew 183.6 ps on R7's unfinished route; 263.3 to 359.7 ps after the tree | `make check-clock-rau_seq` on R7, commit 0ecf4ca; tree stage C9; three trials with cloned clock gates (C10a to C10c) did not reach 250 ps |
| clock insertion and skew, top | at most 400 ps, 40 ps | 302.6 to 753.4 ps at SS flat, skew 390.2 ps, with the sequencer's registers | `make check-clock-rau` on T17, commit 7a61362; on T16: 383.4 to 720.5 ps, 183.9 ps |
| SLVT share per level | at most 25% | lane 3.1%, sequencer 4.9%, top 0.9% | `make check-slvt-LEVEL` on L8 (735 of 23,582 cells) and R7 (2,838 of 58,199) at 0ecf4ca, and T17 (154 of 18,064) at 7a61362 |
| starting utilisation | sequencer 52%, lane 54% | 52.3%, 53.2% | `make check-utilisation-rau_seq check-utilisation-rau_lane` on the floorplans of the rebuild at 07208db (S6 for the lane) |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on T17's layout, commit 7a61362 |
| static IR drop | 3% per rail, 2.25% at the top, 0.75% in a partition | lane 0.31%, sequencer 0.27% and 0.32%, top VDD 3.55%, VSS 3.68%, both at the sequencer's own terminal (every other node of the top 2.0% or less) | sign-off L6, S7 and S9; S9 counts the partitions' power (139 mW in all), S8's 1.01% counted only the top's own 6.85 mW |
| lane cells (estimate 21,000) | `INFLIGHT_DEPTH` 12 to 24 | 21,402 at 13 | sign-off S2 (synthesis) |

The bench passes at every level and covers 100% of the RTL's lines and
branches at each, with no exclusion: 280 lines and 117 branches in the lane,
437 and 228 in the sequencer, 876 and 413 at the top. The mutation check
catches 29 of 30 mutants in the lane (20 of 20 in control logic), 30 of 30
in the sequencer (20 of 20) and 29 of 30 at the top (19 of 20), and both
bench faults in `tests/faults` are caught (`make ci` from a clean checkout of
commit 35d9e1e, 13 checks passed). `doc/plan.rst` (Verification) argues for
each surviving mutant that it changes no output, which the sign-off's proof
did not settle in its time. The open sign-off items stand in
`signoff/pending` with their figures.

## What is closed and what is open

| Item | State |
|---|---|
| specification, review table, model checking | done (`doc/`) |
| RTL of every level, reference model, testbench | frozen at e2d0012; bench, coverage and mutants pass |
| constraints, both modes, every level | done; `signoff run --early` passes at every level |
| placed timing within 5% of the period | met by the lane (L1), the sequencer (P42, P43) and the top (T1, T8, T9, T13) |
| clock trees, routing, GDS | lane routed and streamed (L8); sequencer routed to GDS with 25,917 router violations left (R7); top rebuilt on the partitions' finish views, routed clean and streamed with both partitions' layouts (T17) |
| whole sign-off runs | lane SIGNOFF PASS (S6); sequencer S7 and top S9 on record, with their misses in `signoff/pending` |
| scan shift simulation | passes at every level: lane 8 chains (4,658 flops), sequencer 8 (10,628), top 8 (32,950), `make checks` on T17 at 7a61362 |
| flat timing across both levels | run on T17 with R7 (`make check-flat-timing`, 7a61362): func setup at SS -50.9 ps (9 endpoints), func hold at FF -101.6 ps (322 endpoints, the sequencer's 14 among them), shift setup +1,821.6 ps, shift hold at FF -41.6 ps (308 endpoints, from `rsp_ready` into `u_east`) |
| clock tree targets (insertion, skew) | met by the lane (S6); open for the sequencer (C9, C10, R7) and the top (T14, T17) |
| ECO (saturating unsigned fetch-add) | open |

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
| `make signoff` | every level to GDS and the whole sign-off runs |
| `make finish-rau PARTITION_STAGE=cts` | the top to GDS without building the partitions: it reads a partition's finish views where they exist, and otherwise abstracts of its database of the named stage |
| `make hold-probe-rau` | plants a hold delay cell in front of every load of the rsp_ready input in the top's tree stage, and passes only if the stage's hold cell audit takes it out |
| `make eco-rau` | the top's post-route repair and finish again on its routed database, with the partitions' current views (add `PARTITION_STAGE=cts` as above) |
| `make eco-rtl` | the RTL with the saturating fetch-add ECO (`eco/rtl.patch`) applied, in `build/eco/rtl` |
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
