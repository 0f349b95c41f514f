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

![Top level after routing, run T13](runs/img/rau_finish_t13.png)

![Lane after routing, run L8](runs/img/rau_lane_finish_l8.png)

**Status: not signed off.** Every level has been placed within 5% of the
clock. The lane is signed off: its whole sign-off run on the L8 layout (S6,
commit 07208db) gives SIGNOFF PASS, and it meets the plan's clock insertion
and skew targets, which sign-off does not measure. The top, rebuilt on the lane's L8 layout
with the sequencer's clock tree abstracts (T13, commit 07208db), routes
clean, is streamed to GDS with the sequencer left empty, and passes sign-off's timing checks (T14), with
setup met by 10.6 ps at SS and hold by 7.2 ps at FF, but misses the plan's
clock insertion and skew targets. The sequencer meets timing after its clock tree (C9), but
its global route overflows across the middle band of its core and its
detailed route has not converged (28,002 violations after five iterations,
run R6), so it has no layout yet, and the top's flat timing, drc, lvs and
drop analysis have not run. The RTL is frozen at commit e2d0012. The ECO is
still to come. The figures below name the run and commit that gave them.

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
| clock, top, routed | as above | setup +10.6 ps at SS, hold +7.2 ps at FF | `signoff run signoff/rau.toml --only timing` on the T13 layout (T14), commit 07208db, with the sequencer's C9 abstracts; T10 on T9 at 5b91bea: +8.1, +4.9 |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT | `make check-clock-rau_lane` on the L8 layout of S6, commit 07208db |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 29.9 at FF | as above |
| clock insertion, sequencer | at most 250 ps | 263.3 to 359.7 ps at SS after the tree | tree stage C9, commit 07208db; not routed |
| clock insertion and skew, top | at most 400 ps, 40 ps | 515.8 ps mean at SS, 75.4 ps | sign-off's clocks figures of the top's own registers, run T14 (T10: 517.2, 72.9) |
| SLVT share per level | at most 25% | lane 3.1%, top 0.8%; sequencer 4.1% at global route | `make check-slvt-rau_lane` on the L8 layout of S6 (735 of 23,582 cells); `make check-slvt-rau` on T13's (94 of 12,511 cells); the sequencer's route stage (R6) |
| starting utilisation | sequencer 52%, lane 54% | 52.3%, 53.2% | `make check-utilisation-rau_seq check-utilisation-rau_lane` on the floorplans of the rebuild at 07208db (S6 for the lane) |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on T13's layout |
| static IR drop | 3% per rail, 0.75% in a partition | lane 0.31%; top VDD 5.03%, VSS 1.94% in the flow's own analysis | sign-off L6; the finish of T13, commit 07208db |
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
| clock trees, routing, GDS | lane routed and streamed (L8); top routed and streamed on the lane's L8 layout and the sequencer's tree abstracts (T13); the sequencer's clock tree meets timing (C9), its detailed route has not converged (R5, R6) |
| whole sign-off runs | lane SIGNOFF PASS (S6, recorded in `runs/signoff.csv`); top (S3, on earlier views) on record; sequencer open |
| scan shift simulation | passes on the lane (8 chains); the sequencer and the top wait for their final netlists |
| flat timing across both levels | written (`make check-flat-timing`), not run: no routed sequencer |
| clock tree targets (insertion, skew) | met by the lane (S6); open for the sequencer (C9) and the top (T14) |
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
| `make model` | the Murphi models of the ordering and replay rules |
| `make checks` | the project's own checks of the final layouts: scan shift, SLVT share, utilisation, clock tree, channels and flat timing |
| `make checks-bad` | each of those checks on a bad input, which it must fail |

`build/` holds every result and is never committed. A stage reruns when the
content of one of its inputs changes.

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
