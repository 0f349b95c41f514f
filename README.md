# Boehmite-RAU

Boehmite-RAU is the ordered remote atomic unit on the target side of a
supercomputer NIC. It takes atomic requests from the network on a 256-bit west
port, puts them back in sequence order for each of 256 source streams,
executes them on a 16 KB window of 64-bit words (integer fetch-add, swap,
compare-and-swap, bitwise operations, minimum and maximum, and IEEE binary64
sum), and returns one response with the old value on a 128-bit east port. It
is built in ASAP7 for 850 MHz as a top level `rau` with one sequencer
partition `rau_seq`, four execute lane partitions `rau_lane` and 21 SRAM
macros.

![Top level after placement](runs/img/rau_place.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement exist at every level. Routing, the whole sign-off runs and
the ECO are still to come. The table says which figure comes from which run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, traffic spread over the lanes | at least 99.5% | see `runs/runs.rst` | bench `test=workload` |
| uncontended integer latency | at most 14 cycles | see `runs/runs.rst` | bench `test=latency` |
| uncontended FP64 latency | at most 18 cycles | see `runs/runs.rst` | bench `test=latency` |
| clock | 850 MHz at SS, 0.63 V, 100 C, OCV 5% | not closed | `runs/runs.rst` |
| SLVT share per level | at most 25% | not measured on a final netlist | |
| static IR drop | 3% per rail | not run | |

## What is closed and what is open

See `runs/runs.rst` for every run and `signoff/pending` for the items that
stand open with their figures.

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
| `make place` | every level through placement |
| `make signoff` | every level to GDS and the whole sign-off runs |
| `make model` | the Murphi models of the ordering and replay rules |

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
