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

![Top level after routing, run T9](runs/img/rau_finish_t9.png)

![Lane after routing, run L8](runs/img/rau_lane_finish_l8.png)

**Status: not signed off.** Every level has been placed within 5% of the
clock. The lane is signed off: its whole sign-off run on the L8 layout (S6,
commit 07208db) gives SIGNOFF PASS, and it meets the plan's clock insertion
and skew targets, which sign-off does not measure. The top has been routed
and streamed to GDS on earlier views (T9 at 5b91bea, with the lane's L5
views and the sequencer's clock tree abstracts) and passed sign-off's
timing checks there (T10), but misses the plan's clock insertion and skew
targets. Its rebuild on abstracts of the lane's L8 tree and the
sequencer's C9 tree (T13) has not finished its detailed route. The sequencer meets timing after its clock tree (C9), but
its global route overflows across the middle band of its core and its
detailed route has not converged (30,873 violations after four iterations,
runs R5 and R6), so it has no layout yet, and the top's flat timing, drc,
lvs and drop analysis have not run. The RTL is frozen at commit e2d0012. The ECO is still to come. The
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
| clock, top, routed | as above | setup +8.1 ps at SS, hold +4.9 ps at FF | `signoff run signoff/rau.toml --only timing` on the T9 layout (T10), commit 5b91bea; T8 at 0120af7 missed setup by 11.4 ps |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT | `make check-clock-rau_lane` on the L8 layout of S6, commit 07208db |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 29.9 at FF | as above |
| clock insertion, sequencer | at most 250 ps | 263.3 to 359.7 ps at SS after the tree | tree stage C9, commit 07208db; not routed |
| clock insertion and skew, top | at most 400 ps, 40 ps | 517.2 ps mean at SS, 72.9 ps | sign-off's clocks figures of the top's own registers, run T10 |
| SLVT share per level | at most 25% | lane 3.1%, top 0.6%; sequencer 4.1% at global route | `make check-slvt-rau_lane` on the L8 layout of S6 (735 of 23,582 cells); `make check-slvt-rau` on T11's (78 of 12,421 cells); the sequencer's route stage (R6) |
| starting utilisation | sequencer 52%, lane 54% | 52.3%, 53.2% | `make check-utilisation-rau_seq check-utilisation-rau_lane` on the floorplans of the rebuild at 07208db (S6 for the lane) |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on S1's layout |
| static IR drop | 3% per rail, 0.75% in a partition | lane 0.31%; top VDD 4.99%, VSS 3.00% in the flow's own analysis | sign-off L6; `make finish-rau PARTITION_STAGE=cts` (run T6), commit 593b3f9 |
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
| clock trees, routing, GDS | lane routed and streamed (L8); top routed and streamed on earlier views (T9), its rebuild unfinished (T13); the sequencer's clock tree meets timing (C9), its detailed route has not converged (R5, R6) |
| whole sign-off runs | lane SIGNOFF PASS (S6, recorded in `runs/signoff.csv`); top (S3, on earlier views) on record; sequencer open |
| scan shift simulation | passes on the lane (8 chains); the sequencer and the top wait for their final netlists |
| flat timing across both levels | written (`make check-flat-timing`), not run: no routed sequencer |
| clock tree targets (insertion, skew) | met by the lane (S6); open for the sequencer (C9) and the top (T10, T13) |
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
