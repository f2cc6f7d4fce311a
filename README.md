# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 033: macros blue, cells green, clock trunk red](runs/033_final_layout.png)

The picture is run 033's final database: macros blue, standard cells green
by density and the clock nets above the leaf buffers red.

The RTL changed at commits 39e08ac to 9a5d3a1 and is frozen at 9a5d3a1
(specification, section RTL freeze): the dequeue pipeline merges appends
into the requests in flight and no longer replays a cell whose link write is
still queued, the release port holds such a cell instead, and a dequeue read
that follows one on the same queue no longer claims every link bank (review
rows E31 to E34). Run 029 (runs/029), a clean build of 9a5d3a1, placed it at
-0.05 ps (88,573 cells, 63,960 um2 die, planned utilization 52.8%) and
routed it clean. Its first ECO pass, whose route kept the wires of the nets
that the pass left alone, did not converge (4,016 violations; run 030:
2,282). Since 3494799 that pass routes every net on the guides, and runs
031 to 033 (runs/031) took 9a5d3a1 to a final database and sign-off.

The figures below are those of **run 033**: `make signoff` of 769a007 (12
threads) from run 032's outputs up to the threshold-voltage stage
(`9_eco.odb` and `9_fix2.spef`), which run 032 built from run 029's routed
database with the flow of 9fa7ac7; 769a007 adds the hold stage after the
threshold stage, and its sign-off step read the pending rows of 1e08484. The
flow of this commit is that of 769a007 but for the hold stage's printed
figures, which f145776 gives in ps; the later commits change documents,
records and the pending rows only. The block is **not signed off**. Run
033's verdict was `SIGNOFF OPEN irsina_qm (not signed off): 27 passed; open:
electrical`. Routing, DRC, LVS, setup (+6.1 ps at SS) and hold (+5.3 ps at
FF) at every corner in both modes, the clock group (clock slew at the
registers, port windows), equivalence, gate simulation, mutants, power and
IR drop pass; 858 pins miss the data slew limit at SS, 699 at TT and 659 at
FF in both modes (run 028, the RTL before the change: 140, 100, 102). Of the
project's checks, the scan shift simulation (run again on the final database
after the run's own, which a rebuild stopped; runs/031), the reset
simulation and the timing model check of both modes pass; the clock tree
report fails on 247 clock pins over 40 ps at SS (its flop spread passes at
55.5 ps), and the clock layer share (90.8%) and the floorplan targets (56.2%
final utilization) fail. Each miss stands in `signoff/pending` with its
figure and cause.

Release 1.0 is commit 8524711, built and checked by run 015 (runs/015),
whose verdict was `SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open:
slack, clocks, electrical`; the last run of the RTL before the change, run
028 (runs/025, at 6daabed on the RTL of a022b3a), read `SIGNOFF OPEN
irsina_qm (not signed off): 27 passed; open: electrical`, with 140, 100 and
102 data slew pins over at SS, TT and FF.

No ECO script or metal patch was made for an earlier layout outside the
flow, so none waits for the new one: `eco/` holds none, and
`runs/011_post_route_trial.patch` is a trial of the flow against 76b52f2,
outside the build and CI.

## Targets and results

Every figure of this table is run 033's (the database of 769a007, sign-off
at 1e08484), unless the row names another run.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.691 | met | bench `test=workload`, sign-off function group at 44924b7 |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7, worst of every request in traffic where the requested queue is appended to at full rate (24 on the RTL before 39e08ac) | met | bench `test=latency`, sign-off function group at 44924b7 |
| bench runs on the RTL | all pass | 15 of 15 items | met | sign-off function group at 44924b7 |
| mutants and coverage | sign-off `mutants`, `coverage` | pass; 30 of 30, 19 of 20 in control logic, the survivor a reset value that no port can see (test plan) | met | sign-off function group at 44924b7; mutants again in run 033 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | pass | met | run 033 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 033 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed | 66,601 logic cells by sign-off's count (buffers and ties aside; its limit 150,000), 88,573 placed, 100,613 final with buffers and fill | over the plan of 50,000 placed and over the 100,000 noted as the ceiling in the limits | run 029 (placed), run 033 |
| setup slack at SS, aged | not negative at sign-off | +6.1 ps (TT +149.1, FF +205.6); run 031: +9.7 ps | met | run 033 |
| hold | not negative, every corner | +15.6 ps SS, +14.8 ps TT, +5.3 ps FF, both modes; run 032, without the hold stage: -1.4 ps at FF | met | run 033 |
| port register skew | at most 62.5 ps | 25.8 ps, every corner passes | met | run 033 |
| clock slew | 40 ps | 30.4 ps at TT, no register clock pin over; in the project's report 247 clock pins over at SS, worst 96.3 ps, all on nets above the leaves | met at sign-off; project report open | run 033 |
| flop spread (project check) | 62.5 ps | 55.5 ps at SS, 56.6 TT, 58.0 FF (run 031, its clock swaps undone: 98.7 ps at SS) | met | `make clock-report`, run 033 |
| data slew | 60 ps | 858 pins over at SS, 699 TT, 659 FF, both modes; worst 153.4 ps (run 028, the RTL before the change: 140, 100, 102) | open | run 033 |
| capacitance | Liberty limits | none over | met | run 033 |
| power | workload at TT | 42.75 mW | measured | run 033 |
| IR drop per rail | at most 2.5% | 0.65% (VSS; VDD 0.56%) | met | run 033 |
| utilization | 52% placed; the floorplan check allows 3 points on the final database | 52.8% planned, 53.1% placed (CI), 56.2% final | open | run 033 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,960 um2 | met | run 033 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 033 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 033 |
| SLVT share | at most 25% | 4.6% final | met | run 033 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 033 |
| clock nets on M5 to M7 | at least 95% of length | 90.8% | open | run 033 |
| global route | no overflow | none | met | run 033 |
| detailed route | no violation | 0 violations after every route of the flow | met | run 033 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the windows that sign-off draws; LVS traces metal to the cell pins, no device deck in the kit) | met | run 033 |
| timing model against the block | project check, 5 ps | within 4.41 ps in both modes at SS and FF (worst: sch_enq_queue[0] clock-to-output at SS) | met | run 033 |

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
| `make eco-fix` | ECO on the routed database's extraction, in two passes (`9_fix.odb`, then `9_fix2.odb` on the first pass's result and extraction): leaf clock nets over 34 ps at SS, the clock nets above them that the splits load, and, in the first pass, data nets with a sink over 54 ps split by twin drivers (data twins at half drive, pulled back towards their driver while the net that drives them reads over 48 ps, scaled by at least 1.5); in the second pass, their drivers sized up instead, and those already the largest of their family split in place; the buffers on clock gates' outputs at the centres of their loads, the gates sized for their output slew and the buffers pulled back where the largest gate reads slow; setup repaired by moves that make no net and hold repaired, both on the extraction with the changed nets estimated (`flow/spef_merge.py`) and the SDC read on the extraction; the first pass then routes every net on the guides, the second only the changed nets and the scan enable nets, with the kept wires, for up to eight passes before it routes every net on the guides; the stage stops if its route leaves a violation |
| `make vt-swap` | on `9_fix2.odb`'s extraction, with the SDC read on it, the drivers of clock nets over 38 ps at SS and the clock cells of the latest gated trees (kept within 0.5 ps of hold, and above 1 ps unless they make it better, then the SDC read again), then LVT cells on setup paths under 10 ps and on slow data nets, swapped to their SLVT twins, into `9_eco.odb`, which the hold stage reads |
| `make eco-hold` | on the same extraction, hold paths under 3 ps at FF or SS buffered without a setup miss, only their nets routed again, into `9_hold.odb`, which `final` reads; with hold at 3 ps or more it passes `9_eco.odb` on unchanged |
| `make gds`, `views` | GDS, and the hand-off views in `build/irsina_qm/views/`, with timing models of the func and shift modes at SS and FF |
| `make signoff` | from a clean checkout to GDS and views, then the whole sign-off run and the project's checks (`scripts/signoff_all.sh`) |
| `make early` | early sign-off of the constraints and taps on the placed database |
| `make check-floorplan` | floorplan, SLVT and scan targets on a database (`CHECK_ODB=`) |
| `make clock-report` | insertion delay, skew, port register and SRAM windows and clock slew at every corner (`CLOCK_DB=`, `SPEF=`) |
| `make model-check` | the timing models of both modes against the flat block in that mode; a port with a figure on one side only fails |
| `make reset-sim`, `scan-sim`, `clock-share` | the four-state reset simulation, the scan shift simulation and the clock layer share |
| `make unit-cells` | cells and area by unit from a synthesis that keeps the hierarchy |
| `openroad -python -exit scripts/clock_share_by_net.py DB` | clock wire below M5 above the leaf buffers, by class of net |
| `make layout-image` | a picture of a routed database with macros, cells and the clock trunk |
| `make spef-merge-fault` | the merge of estimated parasitics into the extraction on two small SPEF files, with its fault inputs |
| `make eco`, `eco-rtl` | ECO scripts of `eco/` on the routed database, and its RTL patches on a copy (none today) |
| `make model` | the Murphi models of the protocol and the pipelines (outside CI) |

Each project check above has a `-fault` target that must fail on a broken
input, and each has been seen failing. `build/` is a working folder; make it
a link to a cache folder if you like. A change of `flow/settings.tcl` or
`flow/common.tcl` rebuilds from the floorplan on.

## What is closed and what is open

Closed: the specification (`doc/spec.rst` and its sections), the interface
document, the review table, the full-size RTL, the testbench with its
reference model, twelve runs and cases C1 to C15, the Murphi models, the
constraints of both modes and the long-life grade script, the flow scripts
from synthesis to GDS with the density screen over the queue cache, the
repair stage on the routed database's extraction in two passes, the
threshold-voltage swap stage with its clock swaps, the hold stage after it,
the hand-off views with timing models of both modes, the timing model check,
the integration notes (`doc/integration.rst`) and the hand-off note
(`doc/handoff.rst`), both written for release 1.0 from run 015. Routing,
DRC and LVS pass since run 015, the timing model check since run 014 (of
both modes since run 031), sign-off's clock group (clock slew at the
registers, port windows) since run 016 but for runs 019 and 020, hold at
every corner in runs 018, 019, 023, 024, 027, 028, 031 and 033, setup at
every corner in runs 024, 027, 028 and 031 to 033, the project's flop spread
in runs 024, 027, 028, 032 and 033, and the floorplan targets in runs 018 to
028.

CI runs the function checks, the merge of estimated parasitics with its
fault inputs, the flow through detailed placement, early sign-off, the
floorplan check and the reset and scan simulations with their faults; the
steps after placement run side by side. A dry run of d3a1786, whose CI
inputs are those of this commit (the later commits change documents,
records and the pending rows only), on a clean clone with an empty HOME on
three cores beside run 033, passed 11, failed 0, in 23 minutes 39 seconds
(placement at 53.1%, 88,573 cells); one of 3494799 on three cores beside
run 031, 11 and 0 in 27 minutes 15 seconds.

Open (each item has its row and figure in `signoff/pending`, but the
last three: the hold stage's untested stop, the IR drop note and the
dequeue pipeline's stated limits):

- Data slew, 858 pins over 60 ps at SS, 699 at TT, 659 at FF in both modes, worst 153.4 ps. Of run 032's 836 distinct pins over at SS, 748
  lie in the queue cache region and 582 on nets driven by BUFx24; the worst
  is on a net that drives first-pass split drivers, whose placement
  estimates read low against the extraction. The RTL of 9a5d3a1 placed
  3,091 cells more than run 015's into the same die (runs/029, runs/031). Run 028, of the RTL before the change, had
  140 pins over at SS.
- The clock tree report: 247 clock pins over 40 ps at SS (142 at TT, 122 at FF), worst 96.3 ps, all on nets above the leaves: the
  nets of the buffers on the cache's clock gates and the gates' own
  outputs, bound by their wire. A rule of twice the width and spacing on
  those nets was tried in run 025 and stopped: its detailed route did not
  converge. The flop spread passes (55.5 ps at SS).
- The clock layer share (90.8%).
- Final utilization 56.2%, over the floorplan check's 3 points above the
  52% target (run 028: 55.0%): the ECO's splits and hold buffers on the
  denser placement.
- The hold stage (`flow/eco_hold.tcl`, from 769a007) stops on a route
  that leaves violations, as the ECO passes do, but that stop has not been
  seen failing on a bad input; in run 033 its route ended clean.
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.
- Two limits of the dequeue pipeline, stated in the interface and in review
  rows E33 and E34: a stream of requests in consecutive cycles that all read
  cells of one link bank holds every link write for as long as it reads
  there, and a corrected error in the bits that a following request
  takes before correction delays that request and every later one past
  t + 7.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 033 (runs/031) unless a row names
another run.
