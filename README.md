# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 011: macros blue, cells green, clock trunk red](runs/011_final_layout.png)

The picture is the final database of run 011, the first whole sign-off run
of the current floorplan: macros blue, standard cells green by density and
the clock nets above the leaf buffers red.

The block is **not signed off**. The RTL was frozen again at commit 51f408a,
with the dequeue bank claim and the cache entry clock gates of review rows
E1 and E2 in `rtl/`. The floorplan puts the head and tail tables in one
column on the west edge facing the queue cache and the scheduler pins over
the cache and the dequeue front end, and the clock is a fishbone from the
middle of the north edge. Run 011 (`make signoff` from a clean clone of
76b52f2) routes it with 162 router violations left, against 3,842 on the old
floorplan, all in one dense square east of the head table, and reads setup
-173 ps at SS on extracted parasitics with hold met at every corner. Its
clock tree stage broke the netlist: the scan restitch moved a buffer that
also drove functional loads, so equivalence, gate simulation, power and IR
drop failed. That is fixed in 96a51a2 and shown on the tree database, and
the next whole run has to confirm it on the routed one.

## Targets and results

Figures name their run in `runs/`. Run 011 is a whole `make signoff` from a
clean clone of 76b52f2. The changes after it (the placement repair of
f93591d, the clock tree root twins of 9aa0e9c, the restitch fix of
96a51a2 and the tree repeaters taken out of the taps' trees) were measured on run 011's own databases up to global route, and
their figures say so.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.684 | met | bench `test=workload`, run 011 |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7 | met | bench `test=latency`, run 011 |
| bench runs on the RTL | all pass | 15 of 15 items | met | run 011 |
| mutants and coverage | sign-off `mutants`, `coverage` | 100% and control 95% (one survivor no port can see, test plan), lines 98.9% | met | run 011 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | fail in run 011 from the scan restitch; equivalence passes on the fixed stage's tree database | open | runs/011 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 011 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed; ceiling 100,000 | 82,634 placed, 91,246 final | under the ceiling, over the plan | run 011, specification section Size |
| setup slack at SS, aged | -62 ps at placement, not negative at sign-off | -111 ps placed, -170 ps at global route, -173 ps extracted (run 011); -67 ps placed and -125 ps at global route with f93591d and 96a51a2 | open | runs/011 |
| hold | not negative, every corner | +7.6 ps at FF, +13.2 ps at TT, +11.3 ps at SS, both modes | met | run 011 |
| port register skew | at most 62.5 ps | 33.6 ps at SS | met | run 011 |
| clock slew | 40 ps | 61.9 ps at TT, 181 register clock pins over (run 011); 32 pins over at SS on estimates with 9aa0e9c | open | runs/011 |
| flop spread (project check) | 62.5 ps | 81.8 ps at SS extracted (run 011); 47.2 ps on estimates with the tree of 6507105 | open | `make clock-report`, runs/011 |
| data slew | 60 ps | 5,630 pins over at SS, most under 70 ps | open | run 011 |
| capacitance | Liberty limits | none over | met | run 011 |
| utilization | 52% placed | 51.8% placed, 53.7% final | met | run 011 |
| die area | at most 64,000 um2 | 297.6 x 213.8 um, 63,649 um2 | met | run 011 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 011 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 011 |
| SLVT share | at most 25% | 2.3% placed | met | run 011 |
| four-state reset | no control output unknown | three unknown on run 011's final netlist; none on the fixed stage's tree netlist | open | runs/011 |
| clock nets on M5 to M7 | at least 95% of length | 86.7% | open | run 011 |
| global route | no overflow | none | met | run 011 |
| detailed route, DRC, LVS | no error beyond a stock block's | 162 router violations, 658 markers in six rules, 14 shorts | open | run 011 |
| IR drop per rail | at most 2.5% | not run in run 011 (stopped with the workload); 0.85% VDD, 0.64% VSS on run 008 | open | run 008 |
| timing model against the block | project check | within 4.35 ps at SS and FF | met | run 011 |

## Running it

The tools are those installed on the machine: `signoff` (the project's
sign-off command, which is required), Yosys with `read_slang`, OpenROAD,
KLayout, Verilator 5, Icarus Verilog, and the ASAP7 kit and the flow's
utility scripts under `$FLOW_HOME` (`/opt/orfs/flow`). `make model` also needs
the Debian package `rumur`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: everything below that CI runs |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make function` | bench and mutants |
| `make place-global` | synthesis, floorplan, power grid, scan and global placement, into `build/irsina_qm/5_global.odb` |
| `make place` | then repair and detailed placement, into `placed.odb` |
| `make cts`, `groute`, `route`, `final` | clock tree, global route with repair on the router's parasitics, detailed route with fill, final database with parasitics |
| `make vt-swap` | LVT cells on failing setup paths and slow data nets swapped to their SLVT twins on the routed database, into `9_eco.odb`, which `final` reads |
| `make gds`, `views` | GDS, and the hand-off views in `build/irsina_qm/views/` |
| `make signoff` | from a clean checkout to GDS and views, then the whole sign-off run and the project's checks (`scripts/signoff_all.sh`) |
| `make early` | early sign-off of the constraints and taps on the placed database |
| `make check-floorplan` | floorplan, SLVT and scan targets on a database (`CHECK_ODB=`) |
| `make clock-report` | insertion delay, skew, port register and SRAM windows and clock slew at every corner (`CLOCK_DB=`, `SPEF=`) |
| `make model-check` | the timing model of the views against the flat block |
| `make reset-sim`, `scan-sim`, `clock-share` | the four-state reset simulation, the scan shift simulation and the clock layer share |
| `make unit-cells` | cells and area by unit from a synthesis that keeps the hierarchy |
| `make layout-image` | a picture of a routed database with macros, cells and the clock trunk |
| `make eco`, `eco-rtl` | ECO scripts of `eco/` on the routed database, and its RTL patches on a copy (none today) |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |

Each project check above has a `-fault` target that must fail on a broken
input, and each has been seen failing. `build/` is a working folder; make it
a link to a cache folder if you like. A change of `flow/settings.tcl` or
`flow/common.tcl` rebuilds from the floorplan on.

## What is closed and what is open

Closed: the specification (`doc/spec.rst` and its sections), the interface
document, the review table with the reading of the new floorplan and clock
plan, the full-size RTL, the testbench with its reference model and twelve
runs, the Murphi models, the constraints of both modes and the long-life
grade script, the flow scripts from synthesis to GDS and the hand-off views,
the integration notes (`doc/integration.rst`) and the hand-off note
(`doc/handoff.rst`), whose release figures wait for the release run. CI runs
the function checks, the flow through detailed placement, early sign-off,
the floorplan check and the reset and scan simulations with their faults
(dry runs on clean clones with an empty HOME: 76b52f2 on seven cores beside
run 011, 9 passed, 0 failed, 19 minutes 53 seconds; 81ea19b, with twenty
setup passes in placement repair, on eight cores shared with two trial
runs, 9 passed, 0 failed, 39 minutes 29 seconds; 887182c, whose CI
inputs are those of this commit, alone on the machine, 9 passed, 0 failed,
28 minutes 38 seconds).

Open, each with its figure in `signoff/pending`:

- Setup. The dequeue loop, from the stage 4 bank select through a bank's
  read data and the stage 3 pointer to every bank's forwarding compare and
  macro address, is about 35 cells, a third of its delay in wires between
  the link channels. Repair reaches -67 ps placed. The next step is in the
  RTL.
- The scan restitch fix needs a whole run to clear equivalence, gate
  simulation, power, IR drop and the reset simulation on a routed database.
- Routing: the last violations, DRC markers and shorts sit in one square
  east of the head table, where cells fill 78% of the area.
- Data slew just over the limit after extraction, since repair works to the
  limit on estimates.
- Clock slew, flop spread and the clock layer share on the extracted tree.
  The current tree stage (root twins, repeaters taken out of the taps'
  trees) reads 32 clock pins over 40 ps and a spread of 47.2 ps at SS on
  estimates, against 376 and 52.0 ps before; it has not been routed.
- The routed database gets threshold-voltage swaps only (`make vt-swap`),
  which move no cell and no wire. On run 011's routed database sign-off read
  setup -151.1 ps with 103 failing endpoints (from -172.9 ps and 440) and
  3,002 data pins over the slew limit (from 5,630), with hold unchanged
  (runs/011). A stage that also resized, buffered and routed again made
  setup, slew and the route worse and stays out of the flow.
- CI time: 28 minutes 38 seconds alone on the machine (887182c), against
  the aim of about 20. Repair and detailed placement now take twenty setup
  passes each, 267 s and 273 s at twelve threads.
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 011, a whole `make signoff` from a clean
clone of 76b52f2 (runs/011), from the trials on its databases named there,
and from run 008 (old floorplan, runs/008) where run 011 has no figure.
