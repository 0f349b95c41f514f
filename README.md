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

![Top level after routing, run T23](runs/img/rau_finish_t23.png)

![Lane after routing, run L8, which L9 repeats to the cell](runs/img/rau_lane_finish_l8.png)

![Sequencer after routing, run R12](runs/img/rau_seq_finish_r12.png)

**Status: not signed off.** Every level passes its sign-off with `scan_en`
timed as a data input in `shift`, to the SE pin of every scan flop and clock
gate: the lane (S25), the ECO's lane (S26), the sequencer (S27), the top
(S29) and the ECO's top (S30) each give SIGNOFF PASS. Those runs predate
the history run's held write (8eda95d), which CI's bench, coverage, mutant
and fault checks run at every level; of the whole sign-off runs, only the
lane's (S31 at 6eee16c, on L9 rebuilt) has been made on it, and it passes. The project's own
checks pass at every level but one: clock insertion and skew miss at the
sequencer and so at the top, after more than three tree structures, and
stand in `signoff/pending`. The design is therefore not signed off, and its
hand-off sets are written from these layouts. Release 1.0 is made from
them: the release run (`signoff run --release`) of each of the five
configurations gives SIGNOFF PASS, with the clock tree miss as its one open
row. The records are
`runs/S25_scan_enable_round.rst`, `runs/R12_S27_sequencer_round.rst` and
`runs/S29_S30_top_signoff.rst`.

| Level | Layout | Flow, setup at SS and hold at FF | Sign-off |
|---|---|---|---|
| lane `rau_lane` | L9, synthesis to finish at 169211c | +32.2 ps, +6.4 ps, 23,582 cells | S25 at 8deb4cf: setup +32.2 ps at SS, hold +2.0 ps at SS, 12.97 mW, drop 0.30% |
| ECO lane `rau_lane_eco` | E8, metal-only ECO on L9 at 8deb4cf | +32.0 ps, +6.4 ps | S26 at 0984fef: setup +32.0 ps at SS, hold +1.8 ps at SS, 12.95 mW, drop 0.30%, frozen passes |
| sequencer `rau_seq` | R12, placement and tree at 169211c, route to finish at 5099e0a | +2.8 ps, +0.1 ps, 59,344 cells | S27 at 5099e0a: setup +3.6 ps at SS, hold +1.9 ps at FF, 83.85 mW, drop 0.40% |
| top `rau` | T23, floorplan to finish at 5099e0a on R12's and L9's views | +3.0 ps, +2.3 ps, 13,726 cells | S29 at 07b8766: setup +6.4 ps at SS, hold +2.3 ps at FF, 142.3 mW, drop 2.05% |
| ECO top `rau_eco` | E9, post-route repair and finish of T23's route on E8 at f45da3f | +3.0 ps, +2.3 ps, 13,726 cells | S30 at ea33712: setup +6.4 ps at SS, hold +2.3 ps at FF, 142.3 mW, drop 2.05%, frozen passes |

In `shift`, the worst setup path of each partition runs from `scan_en` to
a clock gate's SE pin (5,456.1 ps of slack in the lane, 4,972.1 ps in the
sequencer), and at the top to the sequencer's `scan_en` pin (4,129.7 ps).

`make signoff` builds every level and the ECO and signs them off.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| throughput, traffic spread over the lanes | at least 99.5% | 100.00% in each of eight windows (frozen queue: 99.30% lowest) | bench `test=workload`, `signoff run signoff/rau.toml --only design,bench`, commit fc1870e |
| uncontended integer latency | at most 14 cycles | 13 | bench `test=latency`, as above |
| uncontended FP64 latency | at most 18 cycles | 17 | bench `test=latency`, as above |
| same-word FP64 sum interval | the adder depth, 5 cycles | 5 | bench `test=same_word`, as above |
| clock, lane, placed | 1.176 ns at SS, WNS no worse than -59 ps | -18.5 ps | L9 placement, 169211c (L1 and L8 alike) |
| clock, sequencer, placed | as above | -1.3 ps | P54 (R11), again in R12 at 169211c |
| clock, top, placed | as above | -0.1 ps | T23 placement, 5099e0a |
| clock, lane, routed | setup at SS and hold at FF met in func and shift | met: setup +32.2 ps at SS, hold +2.0 ps at SS and +6.4 ps at FF; in shift from `scan_en`, setup +5,456.1 ps at SS | sign-off S25 at 8deb4cf on L9 |
| clock, sequencer, routed | as above | met: setup +3.6 ps at SS, hold +1.9 ps at FF; in shift from `scan_en`, setup +4,972.1 ps at SS | sign-off S27 at 5099e0a on R12 |
| clock, top, routed | as above | met: setup +6.4 ps at SS, hold +2.3 ps at FF; in shift from `scan_en`, setup +4,129.7 ps at SS; flat, all levels: setup +6.4 ps at SS and hold +1.0 ps at FF in func, setup +1,851.9 ps and hold +1.0 ps in shift | sign-off S29 at 07b8766 on T23; `make check-flat-timing` on T23, da1ad61 |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT, 148.5 at FF | `make check-clock-rau_lane` on L9, 8deb4cf |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 28.1 at TT, 29.9 at FF | as above |
| clock insertion and skew, sequencer | at most 250 ps, 40 ps | missed: 188.3 to 347.7 ps at SS, skew 126.6 ps (TT 276.8 ps and 103.6 ps, FF 240.0 ps and 90.9 ps) | `make check-clock-rau_seq` on R12, 5099e0a |
| clock insertion and skew, top | at most 400 ps, 40 ps | missed: 320.1 to 570.6 ps at SS flat, skew 186.8 ps (TT 239.4 to 451.9 ps and 139.6 ps, FF 194.8 to 391.3 ps and 113.0 ps) | `make check-clock-rau` on T23 with R12, 5099e0a |
| SLVT share per level | at most 25% | lane 3.1%, sequencer 6.4%, top 1.3% | `make check-slvt-LEVEL` on L9 (8deb4cf), R12 (5099e0a) and T23 (da1ad61) |
| starting utilisation | sequencer 52%, lane 54% | 52.55%, 53.22% | `make check-utilisation-LEVEL` on R12 (5099e0a) and L9 (8deb4cf) |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on T23, da1ad61 |
| static IR drop | 0.75% in a partition, 2.25% at the top | lane 0.30%, sequencer 0.40%, top 2.05% | sign-off S25 on L9, S27 on R12, S29 on T23 |
| lane cells (estimate 21,000) | `INFLIGHT_DEPTH` 12 to 24 | 21,402 at 13 | L9 synthesis, 169211c |
| scan enable timed in shift, every level | setup and hold met from `scan_en` to every SE pin | lane: 4,658 flop and 31 clock gate SE pins timed, worst setup slack 5,455.6 ps at SS, hold 24.0 ps at FF; sequencer: 10,616 flop and 1,204 clock gate SE pins, 4,971.5 ps and 60.4 ps; top, flat: 32,949 flop and 1,352 clock gate SE pins, 4,078.8 ps and 35.4 ps | `make check-scan-enable-LEVEL` on L9 (8deb4cf), R12 and T23 (5099e0a) |

The bench passes at every level, the ECO's lane and top included, and
covers every line and branch of the RTL at each, with no exclusion. The
mutation check catches 29 of 30 mutants in the lane (20 of 20 in control
logic), 30 of 30 in the sequencer (20 of 20), 29 of 30 at the top (19 of
20), and the same in the ECO's lane and top (CI dry runs on 5575919, record
CI1, and on 8eda95d, record CI2). The bench faults in `tests/faults` are
caught by the runs that they name (`signoff run ... --only faults` for the
lane, the sequencer, the top and the ECO's lane and top, in CI). `doc/plan.rst` (Verification) argues for each surviving mutant that it
changes no output.
The open sign-off items stand in `signoff/pending` with their figures.

## What is closed and what is open

| Item | State |
|---|---|
| specification, review table, model checking | done (`doc/`); DR-13 to DR-18, the reviews of the slot rows, the return stations and the ECO in `doc/design_review.rst` |
| RTL, reference model, testbench | three reviewed changes since the freeze at e2d0012 (slot rows, return stations, history queue); bench, coverage and mutants pass; the history run replays a slot while its write waits in the queue, and must get RETRY (8eda95d, record CI2) |
| sequencer floorplan and route (DR-13) | redrawn; global route without overflow at full capacity (P49, P51, P53); detailed route with no violation (R10, R11 at the core fixed at RTL freeze); its rebuild R12 repeats R11 post-route run 4 and passes sign-off S27 with `scan_en` timed |
| return stations (DR-15) | the top's setup passes (S12) |
| bump landings (DR-14) | four 1.6 um M9 straps per bump; the top's drc and drop pass in S29 (`runs/S29_S30_top_signoff.rst`) |
| whole sign-off runs | with `scan_en` timed in `shift`: lane S25, ECO lane S26, sequencer S27, top S29 and ECO top S30 SIGNOFF PASS; the earlier passes S21 to S24 and E6 timed no path from `scan_en` and no longer count; S25 to S30 predate the history run's held write (8eda95d), so their gatesim and power checks ran the earlier bench; on the new bench the lane's run S31 (6eee16c, L9 rebuilt) gives SIGNOFF PASS with the same figures, and the other levels have not been run again |
| flat timing across both levels (DR-18) | passes on T23 with `scan_en` timed: setup +6.4 ps at SS and hold +1.0 ps at FF in func, setup +1,851.9 ps and hold +1.0 ps in shift (`make check-flat-timing`, da1ad61), and on the ECO top E9 (setup +6.4 ps and hold +1.4 ps in func, +1,851.9 ps and +1.4 ps in shift; `make eco-checks`, da1ad61) |
| clock tree targets | met by the lane; missed by the sequencer after more than three structures (C9, C10a to C10c, C11 T1 to T4; 347.7 ps and 126.6 ps of skew on R12) and so at the top (570.6 ps, 186.8 ps on T23) |
| history queue throughput (DR-17) | fixed in the RTL and bench at fc1870e; the sequencer (R10 to R12) and the top (T21 to T23) are built on it |
| ECO (saturating unsigned fetch-add) | specification, review, RTL and bench patches (the bench passes on the patched lane and fails on the frozen one), layout stage and configurations in the repository; the lane's ECO E8 on L9 is metal-only on 18 spare gates and a buffer (+32.0 ps at SS, +6.4 ps at FF in the flow) and its sign-off S26 gives SIGNOFF PASS (12.95 mW); the ECO top E9, T23's route repaired and finished again on E8, reads +3.0 ps and +2.3 ps in the flow, and its sign-off S30 gives SIGNOFF PASS (setup +6.4 ps at SS, hold +2.3 ps at FF, frozen passes); `make eco-checks` on E8 and E9 (da1ad61): scan, scan enable, SLVT and flat timing pass, the lane's clock check passes and the top's misses as T23's does (570.6 ps, 186.8 ps at SS); the ECO top's scan check failed there for want of the chain list, which `make eco-rau_top` now copies from the top (01e21a3, e106b4d), and then passed on its own (8 of 8 chains) |
| hand-off views and integration notes | `make handoff-rau_lane`, `handoff-rau_lane_eco`, `handoff-rau_seq`, `handoff-rau` and `handoff-rau_eco` write the sets of L9, E8, R12 (at 5099e0a), T23 and E9 (at ea33712; 22 files each); `doc/integration.rst` gives the clock, power, scan and flat timing figures of these layouts |
| scan enable timing (shift) | timed at every level by the constraints (169211c); `make check-scan-enable-LEVEL` passes on the lane (L9), the ECO lane (E8), the sequencer (R12) and the top (T23, flat), and fails, as it must, with `scan_en` held at 1 |
| CI | also prepares the ECO's RTL and bench and runs the function levels of the ECO's lane and top, the bench faults of the top and the ECO's lane and top, and the reset check on the ECO's RTL; a patch that no longer applies fails it (record CI1); 18 of 18 passed in 1,159 s on an idle machine (CI dry run on c0c1ed9), against the 20-minute aim; with the top's and the ECO top's faults checks added, 20 of 20 pass in 1,522 s beside the rebuild of the sequencer and the lane (CI dry run on 8eda95d, record CI2); no idle time has been measured since |
| release 1.0 | made on L9, E8, R12, T23 and E9: the release runs of rau_lane, rau_lane_eco and rau_seq (93abe2d), rau (ea33712) and rau_eco (cdbeadd) give SIGNOFF PASS, and the hand-off sets are written; not signed off, because the clock tree targets are missed (`signoff/pending`) |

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
| `make checks` | the project's own checks of the final layouts: scan shift, scan enable timing, SLVT share, utilisation, clock tree, channels and flat timing |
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
