# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 013: macros blue, cells green, clock trunk red](runs/013_final_layout.png)

The picture is the final database of run 013, the latest whole sign-off
run: macros blue, standard cells green by density and the clock nets above
the leaf buffers red.

The block is **not signed off**, and release 1.0 has not been built. Run 013
(`make signoff`, runs/013) is the first build of the current RTL in which
equivalence, gate simulation, power and IR drop pass on the routed netlist
and setup is nearly met. The link banks' forwarding now carries a latest
mark on the newest queued write of each word (review row E10), which took
the dequeue loop from -173 ps (run 011) to -21.0 ps at SS on extracted
parasitics, after threshold-voltage swaps on the routed database. What is
left is local: 324 router violations, 643 DRC markers and 45 LVS shorts,
all in one square at the queue cache east of the head table where cells
fill up to 86% of the area, and the clock and data slew, flop spread and
clock layer share figures below. Its verdict was SIGNOFF FAIL, of which
gate simulation, equivalence, RTL, power and IR drop failed only because
their pending rows had nothing left under them. Those rows are removed, and
every other miss stands in `signoff/pending`.

The RTL was frozen again at commit a022b3a, with the latest mark of review
row E10 in `rtl/` (its reason is run 012's tree stage, runs/012).

## Targets and results

Figures name their run in `runs/`. Run 013 built the stages up to the
clock tree from a clean clone of b115f71, went on from global route at
b1de878 and from the swap stage at 73bdfc6 (runs/013 says what changed
between them), and its model check was run again at 74f1522. The figures
of this table are run 013's unless the row says otherwise.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.684 | met | bench `test=workload`, run 013 |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7 | met | bench `test=latency`, run 013 |
| bench runs on the RTL | all pass | 15 of 15 items | met | run 013 |
| mutants and coverage | sign-off `mutants`, `coverage` | pass; one control survivor no port can see (test plan) | met | run 013 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | pass; 12,256 of 12,256 registers proved equal | met | run 013 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 013 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed; ceiling 100,000 | 85,219 placed, 93,995 final | under the ceiling, over the plan | run 013, specification section Size |
| setup slack at SS, aged | not negative at sign-off | -21.0 ps, 10 of 25,269 endpoints, TNS -0.095 ns (TT +161.6, FF +219.9) | open | run 013 |
| hold | not negative, every corner | +16.2 ps SS, +15.1 ps TT, +9.3 ps FF, both modes | met | run 013 |
| port register skew | at most 62.5 ps | 28.3 ps at SS | met | run 013 |
| clock slew | 40 ps | 57.7 ps at TT, 127 register clock pins over | open | run 013 |
| flop spread (project check) | 62.5 ps | 67.0 ps at SS, 56.0 TT, 50.0 FF | open | `make clock-report`, run 013 |
| data slew | 60 ps | 1,475 pins over at SS, worst 123 ps | open | run 013 |
| capacitance | Liberty limits | none over | met | run 013 |
| power | workload at TT | 41.08 mW | measured | run 013 |
| IR drop per rail | at most 2.5% | 0.62% VDD, 0.41% VSS | met | run 013 |
| utilization | 52% placed | 52% placed, 54.0% final | met | run 013 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,972 um2 | met | run 013 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 013 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 013 |
| SLVT share | at most 25% | 3.8% final | met | run 013 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 013 |
| clock nets on M5 to M7 | at least 95% of length | 89.4% | open | run 013 |
| global route | no overflow | none | met | run 013 |
| detailed route, DRC, LVS | no error beyond a stock block's | 324 router violations, 643 markers in three rules, 45 shorts | open | run 013 |
| timing model against the block | project check, 5 ps | functional ports within 4.35 ps; scan_out up to 14.3 ps early | open | run 013 |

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
reference model and twelve runs, the Murphi models, the constraints of both
modes and the long-life grade script, the flow scripts from synthesis to GDS
with the threshold-voltage swap stage and the hand-off views, the
integration notes (`doc/integration.rst`) and the hand-off note
(`doc/handoff.rst`), which quote run 013 until a release run replaces it. CI
runs the function checks, the flow through detailed placement, early
sign-off, the floorplan check and the reset and scan simulations with their
faults; the steps after placement run side by side. Dry runs on clean
clones with an empty HOME: b1de878 on four cores beside run 013, 10 passed,
0 failed, 23 minutes 46 seconds; 0b85cd3, whose CI inputs are those of this
commit, alone on the machine, 10 passed, 0 failed, 18 minutes 20 seconds.

Open, each with its figure in `signoff/pending`:

- Setup, 21 ps at SS on 10 endpoints. The worst path now runs from the
  dequeue's stage 4 pointer through the compare with the link write queue,
  the successor and the stage 3 pointer to a bank's dequeue compare, and its
  cells are SLVT already.
- Routing, DRC and LVS, all in the square at the queue cache east of the
  head table (x 40 to 100, y 160 to 200 um). Repair, tree and hold buffers take its cells
  from 77% of the area placed to 86% routed. Two placement trials (runs/012)
  did not cure it within the cell ceiling.
- Clock slew (57.7 ps at TT) and flop spread (67.0 ps at SS) below the cache
  entries' clock gates, and the clock layer share (89.4%), where pin access
  and the short nets between delay pads put wire on M2 to M4, and the
  incremental routes of the global route stage reroute tree nets low
  (runs/013).
- Data slew, 1,475 pins over 60 ps at SS after the swaps.
- The timing model misses the scan outputs' clock-to-output by up to
  14.3 ps; its functional ports are within 4.35 ps.
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 013 (runs/013) unless a row names
another run.
