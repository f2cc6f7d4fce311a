# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 016: macros blue, cells green, clock trunk red](runs/016_final_layout.png)

The picture is run 016's final database: macros blue, standard cells green
by density and the clock nets above the leaf buffers red.

Release 1.0 is commit 8524711, built and checked by run 015 (runs/015),
whose verdict was `SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open:
slack, clocks, electrical`. Main has since added a repair stage on the routed
database's extraction and clock swaps in the threshold-voltage stage, and
the figures below are those of **run 016** (runs/016), a `make signoff`
from a clean clone, stopped after the first pass of the new stage and
started again from that stage at commit ce24e9f, where its sign-off ran
(runs/016 says how). The block is **not signed
off**. Run 016's verdict was
`SIGNOFF FAIL irsina_qm (not signed off): 25 passed; failed: clocks; open: slack, electrical`,
where the clocks group failed only because its pending row had nothing
left under it: clock slew at TT is 29.5 ps with no register clock pin over
40 ps, and the port register windows pass. That row is removed from
`signoff/pending`, and `signoff run --only clocks` at commit 13af648 on run
016's databases then passed the group, 10 of 10 items; the whole sign-off
has not run again since. Routing, DRC, LVS,
equivalence, gate simulation, power and IR drop pass; setup misses by 27.9
ps at SS on 8 endpoints and data slew misses its limit. Of the project's
checks, the scan shift and reset simulations, the floorplan targets and
the timing model check pass, the flop spread now passes (53.6 ps at SS),
and the clock tree report (774 clock pins over 40 ps at SS, worst at a leaf
buffer's input) and the clock layer share (91.0%) fail. Each miss stands in
`signoff/pending` with its figure and cause.

The RTL was frozen again at commit a022b3a, with the latest mark of review
row E10 in `rtl/`, and is unchanged since.

## Targets and results

Every figure of this table is run 016's (sign-off at ce24e9f), unless the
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
| cells | about 50,000 placed; ceiling 100,000 | 85,482 placed, 96,058 final | under the ceiling, over the plan | run 016, specification section Size |
| setup slack at SS, aged | not negative at sign-off | -27.9 ps, 8 of 25,269 endpoints, TNS -0.056 ns (TT +189.1, FF +241.8) | open | run 016 |
| hold | not negative, every corner | +11.4 ps SS, +11.5 ps TT, +3.5 ps FF, both modes | met | run 016 |
| port register skew | at most 62.5 ps | 27.7 ps at SS, every corner passes | met | run 016 |
| clock slew | 40 ps | 29.5 ps at TT, no register clock pin over; in the project's report 774 clock pins over at SS, worst 80.4 ps at a leaf buffer's input | met at sign-off; project report open | run 016 |
| flop spread (project check) | 62.5 ps | 53.6 ps at SS, 41.7 TT, 38.1 FF | met | `make clock-report`, run 016 |
| data slew | 60 ps | 2,077 pins over at SS, worst 115.6 ps (scan enable tree) | open | run 016 |
| capacitance | Liberty limits | none over | met | run 016 |
| power | workload at TT | 41.71 mW | measured | run 016 |
| IR drop per rail | at most 2.5% | 0.48% VDD, 0.47% VSS | met | run 016 |
| utilization | 52% placed | 52% placed, 54.6% final | met | run 016 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,972 um2 | met | run 015 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 015 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 015 |
| SLVT share | at most 25% | 4.3% final | met | run 016 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 015 |
| clock nets on M5 to M7 | at least 95% of length | 91.0% | open | run 016 |
| global route | no overflow | none | met | run 015 |
| detailed route | no violation | 0 violations, in the ECO's new route too | met | run 016 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the 132 of 660 windows that sign-off draws; LVS traces metal to the cell pins, no device deck in the kit) | met | run 016 |
| timing model against the block | project check, 5 ps | within 4.45 ps at SS and 1.84 ps at FF, scan outputs included | met | run 016 |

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
flop spread since run 016.

CI runs the function checks, the flow through detailed placement, early
sign-off, the floorplan check and the reset and scan simulations with their
faults; the steps after placement run side by side. Dry runs on clean
clones with an empty HOME: 78627c1 on seven cores beside run 016, 10
passed, 0 failed, 21 minutes 20 seconds; ce24e9f, whose CI inputs are those
of this commit, on seven cores beside run 016, 10 passed, 0 failed, 20
minutes 30 seconds.

Open, each with its figure in `signoff/pending`:

- Setup, 27.9 ps at SS on 8 endpoints, worst from bank 2's
  `data_deq_match` to bank 0's dequeue compare (run 015: 19.9 ps on 4). The
  repair stage routes the whole block again, and its setup repair worked on
  the old route's extraction; before the swaps setup fell from -30.5 to
  -52.8 ps with the new route (runs/016). The path has not been read
  stage by stage.
- Data slew, 2,077 pins over 60 ps at SS (run 015: 1,546), worst on the
  scan enable tree. The nets read low on the router's parasitics (extracted
  wire capacitance 1.19 times the estimate on run 015's misses), and a slew
  repair on the extraction made things worse (run 016's first ECO pass:
  10,725 pins over), since its new nets had no parasitics in the session.
- Clock slew above the leaves of the cache's gated trees: 774 clock pins
  over 40 ps at SS in the project's clock tree report, worst 80.4 ps at a
  leaf buffer's input. The ECO's leaf splits gave each gated tree's upper net
  twice the loads, and those nets were not sized or split after.
- The clock layer share (91.0% of 21,551 um): the gated trees' upper nets,
  the delay pads' short nets, and the detailed router's wire on M2 to M4
  where the global route's guides are on M5 and M6 (runs/014 to 016).
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 016 (runs/016) unless a row names
another run.
