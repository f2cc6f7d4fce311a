# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 017: macros blue, cells green, clock trunk red](runs/017_final_layout.png)

The picture is run 017's final database: macros blue, standard cells green
by density and the clock nets above the leaf buffers red.

Release 1.0 is commit 8524711, built and checked by run 015 (runs/015),
whose verdict was `SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open:
slack, clocks, electrical`. Main has since added a repair stage on the routed
database's extraction, and the figures below are those of **run 017**
(runs/017): `make signoff` at commit 8e2d2fe, started from run 016's outputs
up to the detailed route, whose inputs have not changed since run 016's
clean build (runs/017 says how). The block is **not signed off**. Run 017's
verdict was
`SIGNOFF OPEN irsina_qm (not signed off): 26 passed; open: slack, electrical`.
Routing, DRC, LVS, the clock group (clock slew at the registers, port
windows), equivalence, gate simulation, power and IR drop pass; setup misses
by 27.3 ps at SS on 9 endpoints, hold by 4.5 ps at FF on 1 endpoint, and
1,166 pins miss the data slew limit at SS (run 016: 2,077). Of the project's
checks, the scan shift and reset simulations and the flop spread (59.3 ps at
SS) pass; the floorplan targets fail on the final utilization (55.2%, more
than 3 points over 52%, from the ECO's added buffers), and the clock tree
report (789 clock pins over 40 ps at SS) and the clock layer share (90.2%)
fail; the timing model check passes (within 4.35 ps). Each miss stands in `signoff/pending` with its
figure and cause.

The RTL was frozen again at commit a022b3a, with the latest mark of review
row E10 in `rtl/`, and is unchanged since.

## Targets and results

Every figure of this table is run 017's (sign-off at 8e2d2fe), unless the
row names another run.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.684 | met | bench `test=workload`, run 015 |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7 | met | bench `test=latency`, run 015 |
| bench runs on the RTL | all pass | 15 of 15 items | met | run 015 |
| mutants and coverage | sign-off `mutants`, `coverage` | pass; one control survivor no port can see (test plan) | met | run 015 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | pass; 12,256 of 12,256 registers proved equal | met | run 015 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 015 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed; ceiling 100,000 | 85,482 placed, 97,369 final | under the ceiling, over the plan | run 017, specification section Size |
| setup slack at SS, aged | not negative at sign-off | -27.3 ps, 9 of 25,269 endpoints, TNS -0.144 ns (TT +187.3, FF +235.6) | open | run 017 |
| hold | not negative, every corner | +1.8 ps SS, +2.6 ps TT, -4.5 ps FF on 1 endpoint, both modes | open | run 017 |
| port register skew | at most 62.5 ps | 24.9 ps at SS, every corner passes | met | run 017 |
| clock slew | 40 ps | 34.8 ps at TT, no register clock pin over; in the project's report 789 clock pins over at SS, worst 90.6 ps at a leaf twin's input | met at sign-off; project report open | run 017 |
| flop spread (project check) | 62.5 ps | 59.3 ps at SS, 48.7 TT, 44.4 FF | met | `make clock-report`, run 017 |
| data slew | 60 ps | 1,166 pins over at SS (run 016: 2,077), 700 TT, 634 FF; worst 228.7 ps at a data twin's input | open | run 017 |
| capacitance | Liberty limits | none over | met | run 017 |
| power | workload at TT | 42.06 mW | measured | run 017 |
| IR drop per rail | at most 2.5% | 0.57% VDD, 0.47% VSS | met | run 017 |
| utilization | 52% placed; the floorplan check allows 3 points on the final database | 52% placed, 55.2% final | placed met; final check fails | run 017 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,972 um2 | met | run 015 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 015 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 015 |
| SLVT share | at most 25% | 4.2% final | met | run 017 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 015 |
| clock nets on M5 to M7 | at least 95% of length | 90.2% of 23,697 um | open | run 017 |
| global route | no overflow | none | met | run 015 |
| detailed route | no violation | 0 violations, in the ECO's route of the changed nets too | met | run 017 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the windows that sign-off draws; LVS traces metal to the cell pins, no device deck in the kit) | met | run 017 |
| timing model against the block | project check, 5 ps | within 4.35 ps at SS and 1.90 ps at FF, scan outputs included | met | run 017 |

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
| `make eco-fix` | ECO on the routed database's extraction: leaf clock nets over 34 ps at SS, the clock nets above them that the splits load, and data nets with a sink over 54 ps split by twin drivers; setup repaired by moves that make no net, hold repaired; only the changed nets and the scan enable nets routed again, into `9_fix.odb` |
| `make vt-swap` | on `9_fix.odb`'s extraction, the clock cells of the latest gated trees, then LVT cells on failing setup paths and slow data nets, swapped to their SLVT twins, into `9_eco.odb`, which `final` reads |
| `make gds`, `views` | GDS, and the hand-off views in `build/irsina_qm/views/` |
| `make signoff` | from a clean checkout to GDS and views, then the whole sign-off run and the project's checks (`scripts/signoff_all.sh`) |
| `make early` | early sign-off of the constraints and taps on the placed database |
| `make check-floorplan` | floorplan, SLVT and scan targets on a database (`CHECK_ODB=`) |
| `make clock-report` | insertion delay, skew, port register and SRAM windows and clock slew at every corner (`CLOCK_DB=`, `SPEF=`) |
| `make model-check` | the timing model of the views against the flat block |
| `make reset-sim`, `scan-sim`, `clock-share` | the four-state reset simulation, the scan shift simulation and the clock layer share |
| `make unit-cells` | cells and area by unit from a synthesis that keeps the hierarchy |
| `openroad -python -exit scripts/clock_share_by_net.py DB` | clock wire below M5 above the leaf buffers, by class of net |
| `make layout-image` | a picture of a routed database with macros, cells and the clock trunk |
| `make eco`, `eco-rtl` | ECO scripts of `eco/` on the routed database, and its RTL patches on a copy (none today) |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |

Each project check above has a `-fault` target that must fail on a broken
input, and each has been seen failing. `build/` is a working folder; make it
a link to a cache folder if you like. A change of `flow/settings.tcl` or
`flow/common.tcl` rebuilds from the floorplan on.

## What is closed and what is open

Closed: the specification (`doc/spec.rst` and its sections), the interface
document, the review table, the full-size RTL, the testbench with its
reference model, twelve runs and cases C1 to C9, the Murphi models, the
constraints of both modes and the long-life grade script, the flow scripts
from synthesis to GDS with the density screen over the queue cache, the
repair stage on the routed database's extraction, the threshold-voltage
swap stage with its clock swaps, the hand-off views, the timing model
check, the integration notes (`doc/integration.rst`) and the hand-off note
(`doc/handoff.rst`), both written for release 1.0 from run 015. Routing,
DRC and LVS pass since run 015, the timing model check since run 014, and
sign-off's clock group (clock slew at the registers, port windows) and the
flop spread since run 016. The floorplan targets, which passed up to run
016, fail in run 017 on the final utilization.

CI runs the function checks, the flow through detailed placement, early
sign-off, the floorplan check and the reset and scan simulations with their
faults; the steps after placement run side by side. A dry run of 8e2d2fe,
whose CI inputs are those of this commit, on a clean clone with an empty
HOME on seven cores beside run 017 passed 10, failed 0, in 23 minutes 30
seconds.

Open, each with its figure in `signoff/pending`:

- Setup, 27.3 ps at SS on 9 endpoints, worst from bank 2's SRAM read data
  to bank 3's dequeue compare, about 1.15 ns of logic and repeaters across
  the banks, which the ECO's in-place moves cannot shorten. The path has
  not been read against the floorplan.
- Hold at FF, 4.5 ps on one endpoint below a cache clock gate: the ECO's
  hold repair times the new clock nets without parasitics.
- Data slew, 1,166 pins over 60 ps at SS (run 016: 2,077). 250 of them are
  the inputs of the ECO's data twins, whose drivers' input nets the twins
  lengthen (worst 228.7 ps).
- The final utilization, 55.2%, is more than the floorplan check's 3 points
  over 52%; the ECO's split buffers added it (run 016: 54.6%).
- Clock slew above the leaves in the project's clock tree report: 789
  clock pins over 40 ps at SS, worst 90.6 ps at a leaf twin's input.
- The clock layer share (90.2% of 23,697 um).
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 017 (runs/017) unless a row names
another run.
