# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![placed layout](runs/placed.png)

The block is **not signed off**. The RTL, testbench and flow through
placement are in place; timing at 800 MHz is far from met, and the clock
tree, routing and the whole sign-off run are still to come. The tables below
say exactly what stands and which run made each figure.

## Targets and results

Figures are from commit `FIGURES_COMMIT` unless a row says otherwise.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.692 | met | bench run `test=workload`, RTL |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7 | met | bench run `test=latency`, RTL |
| bench runs on the RTL | all pass | 12 of 12 | met | `signoff run --only bench` |
| mutants caught, all modules | 26 of 30 | 25 of 30 | open | `signoff run --only mutants` |
| mutants caught, control logic | 14 of 20 | 18 of 20 | met | `signoff run --only mutants` |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | first synthesis (runs/001) |
| synthesized cells | about 50,000 placed | SYNTH_CELLS | over | runs/001 |
| setup slack at SS, aged, placed | at least -62 ps (5% of the period) for placement | PLACED_WNS | open | runs/002 |
| utilization | 52% | PLACED_UTIL | | runs/002 |
| aspect ratio | 1.4 | 1.400 | met | floorplan check |
| scan chains | at most 16 | 16 | met | floorplan check |
| SLVT share | at most 25% | PLACED_SLVT | | detailed placement |
| clock nets on M5 to M7 | at least 95% of length | not built | open | needs the clock tree |
| IR drop per rail | at most 2.5% | not run | open | needs routing |
| hold at FF, unaged | no violation | not run | open | needs the clock tree |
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
| `make place` | synthesis, floorplan, power grid, scan, placement, repair, into `build/irsina_qm/placed.odb` |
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

Open, each with its figure in `signoff/pending` or `tb/pending`:

- Setup timing at 800 MHz after placement (see `runs/`).
- One mutant short of the all-module bar.
- Clock tree, routing, GDS, and every layout, timing and deck check of the
  sign-off command.
- The power grid check (`check_power_grid`) fails at the M4 to M5 vias; the
  flow writes its report and goes on.

The design is flat, so flat timing across a hierarchy has nothing to compare.
