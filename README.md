# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![placed layout, run 002](runs/002_placed.png)

The block is **not signed off**. The RTL, the testbench and the flow
through global placement are in place and pass CI. Timing at 800 MHz is far
from met, the repair stage of placement stalls on the current netlist, and
the clock tree, routing and the whole sign-off run are still to come. The
table says what stands and which run made each figure.

## Targets and results

Bench and mutant figures are from commit 9d81b08 (`signoff run --only
lock,design,bench,mutants`); the others name their run record in `runs/`.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.682 | met | bench `test=workload` |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7 | met | bench `test=latency` |
| bench runs on the RTL | all pass | 12 of 12 | met | sign-off `bench` |
| mutants caught, all modules | 26 of 30 | 28 of 30 | met | sign-off `mutants` |
| mutants caught, control logic | 14 of 20 | 19 of 20 | met | sign-off `mutants` |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed | 61,988 synthesized | over | runs/003 |
| setup slack at SS, aged | not negative (-62 ps at placement) | -2,158 ps placed (run 002, 64 entries); restructured RTL not placed | open | runs/002, runs/003 |
| utilization | 52% | 50.5% at global placement (core 275.2 x 196.6 um) | met | floorplan check in CI |
| aspect ratio | 1.4 | 1.400 | met | floorplan check |
| scan chains | at most 16 | 16 | met | floorplan check |
| SLVT share | at most 25% | 0% (no timing repair yet) | | placement |
| clock nets on M5 to M7 | at least 95% of length | not built | open | needs the clock tree |
| hold at FF, unaged | no violation | not timed | open | needs the clock tree |
| IR drop per rail | at most 2.5% | not run | open | needs routing |
| DRC, LVS | clean | not run | open | needs routing |

## Running it

The tools are those installed on the machine: `signoff` (the project's
sign-off command, which is required), Yosys with `read_slang`, OpenROAD,
Verilator 5, and the ASAP7 kit under `$FLOW_HOME/platforms/asap7`. `make
model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make function` | bench and mutants |
| `make place-global` | synthesis, floorplan, power grid, scan and global placement, into `build/irsina_qm/5_global.odb` (what CI runs) |
| `make place` | the same, then repair and detailed placement into `build/irsina_qm/placed.odb`; the repair stage stalls today (runs/003) |
| `make early` | early sign-off of the constraints and taps on the placed database |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |

`build/` is a working folder; make it a link to a cache folder if you like.

## What is closed and what is open

Closed: the specification (`doc/spec.rst` and its sections), the interface
document (`doc/interface.rst`), the review table (`doc/design_review.rst`), the
full-size RTL, the testbench with its reference model and twelve runs, the
Murphi models, the constraints of both modes and the long-life grade script,
and the flow through placement.

Open, each with its figure or reason in `signoff/pending`:

- Setup timing at 800 MHz (runs/002, runs/003).
- The repair stage of placement stalls on the current netlist (runs/003), so
  `make place` does not finish; CI stops at global placement.
- The power grid check (`check_power_grid`) reports the rails north of the
  link spine unconnected at the M4 to M5 step; the flow writes its report
  and goes on.
- Clock tree, routing, GDS and hand-off views, and every layout, timing and
  deck check of the sign-off command.
- The project's own scan shift simulation, four-state reset simulation and
  clock layer share script are not written yet. The four-state run needs a
  simulator that reads the queue engine (Icarus stops on it).
- RTL freeze is not declared.

The design is flat, so flat timing across a hierarchy has nothing to compare.
