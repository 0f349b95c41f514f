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

![Top level after routing, run T18](runs/img/rau_finish_t18.png)

![Lane after routing, run L8](runs/img/rau_lane_finish_l8.png)

![Sequencer after routing, run R10](runs/img/rau_seq_finish_r10.png)

**Status: not signed off.** The figures below come from commits up to
799350d and name their runs.

The lane is signed off: its whole run S15 at d9c0e71, on the current bench,
gives SIGNOFF PASS (setup +32.2 ps at SS, hold +2.0 ps at SS), and it meets
its clock targets.

The sequencer was built again from synthesis at the core fixed at RTL freeze
(die 35,695 um2 against the 35,700 goal). Its route R11 has no violation.
Its post-route repair stopped twice in the detailed route with a router
error (DRT-1231: no access point on one register's scan enable pin, which
the route stage had reached). Moved two sites along its row in a trial,
that register routed, so the stage now moves such a cell and starts the
route again. On R11 the move worked, but the stopped router had left the
database without wires, so the route after it started over on the whole
design and ended at 117 violations, and the stage failed its own check.
`make` therefore stops in the sequencer's post-route stage at this commit.
The sequencer has no finished layout at the frozen core, and the top and
the ECO's top are not built on it.
Its last whole sign-off is S14 on R10, whose die was 0.432 um wider
(35,809 um2). S14 passes slack, routing, drc, lvs, power, drop, bench,
coverage and gate-level simulation, and stays open on slew at 18 pins and
capacitance at 2, on clock slew at 9 register clock pins, and on the clock
targets. Standing the slot gates beside their registers clears the clock
slew pins, after routing on R10 (trials R10a, R10b) and before the tree on
P54 (trial C14a, no register clock pin over 60 ps). It is not in the flow
yet, because at the tree stage it needs a new tree and route.

The top was routed on the sequencer's previous views (T19, no violation,
+4.5 ps at SS and +1.9 ps at FF after a post-route trial). It has not been
finished or signed off on a sequencer with the queue fix; its last sign-off
is S12 on T18 (setup, hold, drop and lvs pass; electrical and macros open).
Clock insertion and skew miss at the sequencer and the top. The scan shift
simulation passes at every level.

The saturating fetch-add ECO has its specification, review, RTL patch,
bench patch, layout stage and sign-off configurations in the repository.
The lane's ECO stage (E1, metal-only, setup +32.0 ps at SS) and its sign-off
on the patched bench (E3, SIGNOFF PASS) are on record; `make signoff` builds
and signs off the ECO after the frozen levels. The top's ECO is not run.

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
| clock, sequencer, routed | as above | met: setup +0.2 ps at SS, hold +5.1 ps at FF in the flow | R10 (d4e46e9), slack passes in sign-off S14 |
| clock, top, routed | as above | met in the top's own run (T18's finish: setup +0.4 ps at SS, hold +2.3 ps at FF) | sign-off S12 on T18, commit 8c76cee |
| clock insertion, lane | at most 250 ps | 219.2 ps at SS, 171.9 at TT | `make check-clock-rau_lane`, 8c76cee |
| clock skew between registers that talk, lane | at most 40 ps | 33.6 ps at SS, 29.9 at FF | as above |
| clock insertion and skew, sequencer | at most 250 ps, 40 ps | 188.2 to 365.5 ps at SS, skew 141.0 ps | `make check-clock-rau_seq` on R10 (R9: 410.6 ps, 188.9 ps); best tree stage C11 T2 at 220.2 to 312.7 ps |
| clock insertion and skew, top | at most 400 ps, 40 ps | 382.7 to 641.6 ps at SS flat, skew 189.0 ps (inside the sequencer) | `make check-clock-rau` on T18, 8c76cee |
| SLVT share per level | at most 25% | lane 3.1%, sequencer 5.7%, top 1.2% | `make check-slvt-LEVEL` on S10's, R10's and T18's layouts |
| starting utilisation | sequencer 52%, lane 54% | 52.19%, 53.22% | `make check-utilisation-LEVEL`, 8c76cee |
| channels between partitions | at most 12 um | 12.000 um | `make check-channels` on T18, 8c76cee |
| static IR drop | 0.75% in a partition, 2.25% at the top | lane 0.30%, sequencer 0.42% (VSS; 0.39% VDD), top 1.98% on VDD and 1.95% on VSS with the partitions' power | sign-off S10, S14 on R10, and S12 on T18 (8c76cee) |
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
| whole sign-off runs | lane SIGNOFF PASS (S15); sequencer S14 on R10 and top S12 on T18 on record with their misses in `signoff/pending`; the sequencer at the frozen core (R11) is not signed off yet |
| flat timing across both levels | func setup -1.9 ps at SS on 1 endpoint and func hold -27.3 ps at FF on 371 endpoints on T18 (the worst are the sequencer's own S11 misses); `make check-flat-timing`, 8c76cee |
| clock tree targets | met by the lane; missed by the sequencer after more than three structures (C9, C10a to C10c, C11 T1 to T4) and so at the top |
| history queue throughput (DR-17) | fixed in the RTL and bench at fc1870e; the sequencer is built on it (R10), the top not yet |
| ECO (saturating unsigned fetch-add) | specification, review, RTL and bench patches (bench passes on the patched lane, fails on the frozen one), layout stage and configurations in the repository; the lane's ECO (E1) is metal-only on 18 spare gates and a buffer, setup +32.0 ps at SS and hold +6.4 ps at FF; its sign-off on the patched bench is SIGNOFF PASS (E3, 12.95 mW, drop 0.30%); the top's ECO is not run |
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
