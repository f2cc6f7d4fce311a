# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![routed database of run 029: macros blue, cells green, clock trunk red](runs/029_route_layout.png)

The picture is run 029's routed database, the RTL of this commit before the
ECO: macros blue, standard cells green by density and the clock nets above
the leaf buffers red.

The RTL changed at commits 39e08ac to 9a5d3a1: the dequeue pipeline merges
appends into the requests in flight and no longer replays a cell whose link
write is still queued, the release port holds such a cell instead, and a
dequeue read that follows one on the same queue no longer claims every link
bank (review rows E31 to E34). Run 029 (runs/029), a clean build of
9a5d3a1, placed the new RTL at -0.05 ps (88,573 cells, 63,960 um2 die,
planned utilization 52.8%) and routed it clean, with setup at -51.7 ps on
the extraction before the ECO. The first ECO pass then stopped the run: its
detailed route ended at 4,016 violations, most of them in the queue cache
region. Commit c382f3b leaves the data nets driven from inside the cache
square to the second pass; run 030 took run 029's routed database through
the ECO with it (12 threads), and its route stopped at 2,282 violations,
1,397 of them in the cache region (runs/029). **The new RTL therefore has
no final database and no sign-off verdict.** The
layout figures below are still those of run 028, made from the RTL before
that change, and the pending rows carry them with that
label. The function figures (bench, latency, coverage, mutants) are of the
new RTL.

Release 1.0 is commit 8524711, built and checked by run 015 (runs/015),
whose verdict was `SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open:
slack, clocks, electrical`. Main has since added a repair stage on the routed
database's extraction, run twice, and a threshold-voltage stage after it.
The figures below are those of **run 028** (runs/025): `make signoff` at
commit 6daabed, started from run 023's outputs up to the first ECO pass's
extraction; run 023 (runs/023) built those from run 016's outputs up to the
detailed route, whose inputs have not changed since run 016's clean build
(runs/017, runs/018 and runs/023 say how). The flow of 6daabed is this
commit's but for the first ECO pass's cache square (c382f3b) and the views'
shift models. The block is **not signed off**. Run 028's
verdict was `SIGNOFF OPEN irsina_qm (not signed off): 27 passed; open:
electrical`. Routing, DRC, LVS, setup (+10.8 ps at SS) and hold (+7.5 ps at
FF) at every corner in both modes, the clock group (clock slew at the
registers, port windows), equivalence, gate simulation, power and IR drop
pass; 140 pins miss the data slew limit at SS, 100 at TT and 102 at FF
(run 024: 173, 100, 92). Of the project's checks, the scan shift and reset
simulations, the floorplan targets (55.0% final utilization) and the timing
model check pass; the clock tree report fails on 183 clock pins over 40 ps
at SS (its flop spread passes at 49.4 ps), and the clock layer share (90.6%)
fails. Each miss stands in `signoff/pending` with its figure and cause. Run
024 (runs/024), the threshold stage's changes alone, was the first to pass
setup and the flop spread.

The RTL is frozen at commit 9a5d3a1 (specification, section RTL freeze);
run 028's RTL is that of commit a022b3a.

## Targets and results

Every figure of this table is run 028's (sign-off at 6daabed), unless the
row names another run.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.691 | met | bench `test=workload`, sign-off function group at 44924b7 |
| dequeue latency, cached queue, no contention | at most 7 cycles | 7, worst of every request in traffic where the requested queue is appended to at full rate (24 on the RTL before 39e08ac) | met | bench `test=latency`, sign-off function group at 44924b7 |
| bench runs on the RTL | all pass | 15 of 15 items | met | sign-off function group at 44924b7 |
| mutants and coverage | sign-off `mutants`, `coverage` | pass; 30 of 30, 19 of 20 in control logic, the survivor a reset value that no port can see (test plan) | met | sign-off function group at 44924b7 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | pass; 12,256 of 12,256 registers proved equal | met | run 015 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 015 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed; ceiling 100,000 | 85,482 placed, 97,173 final | under the ceiling, over the plan | run 028, specification section Size |
| setup slack at SS, aged | not negative at sign-off | +10.8 ps (TT +183.9, FF +233.6); run 023: -1.1 ps | met | run 028 |
| hold | not negative, every corner | +22.0 ps SS, +15.3 ps TT, +7.5 ps FF, both modes | met | run 028 |
| port register skew | at most 62.5 ps | 28.4 ps, every corner passes | met | run 028 |
| clock slew | 40 ps | 28.8 ps at TT, no register clock pin over; in the project's report 183 clock pins over at SS, worst 80.0 ps at a leaf buffer's input, all on nets above the leaves | met at sign-off; project report open | run 028 |
| flop spread (project check) | 62.5 ps | 49.4 ps at SS, 41.6 TT, 41.2 FF (run 023: 73.6 ps at SS) | met | `make clock-report`, run 028 |
| data slew | 60 ps | 140 pins over at SS (run 024: 173), 100 TT, 102 FF; worst 88.0 ps | open | run 028 |
| capacitance | Liberty limits | none over | met | run 028 |
| power | workload at TT | 41.93 mW | measured | run 028 |
| IR drop per rail | at most 2.5% | 0.57% | met | run 028 |
| utilization | 52% placed; the floorplan check allows 3 points on the final database | 52% placed, 55.0% final | met | run 028 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,972 um2 | met | run 015 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 015 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 015 |
| SLVT share | at most 25% | 3.9% final | met | run 028 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 015 |
| clock nets on M5 to M7 | at least 95% of length | 90.6% | open | run 028 |
| global route | no overflow | none | met | run 015 |
| detailed route | no violation | 0 violations, in both of the ECO's routes of the changed nets too | met | run 028 (first ECO route: run 023) |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the windows that sign-off draws; LVS traces metal to the cell pins, no device deck in the kit) | met | run 028 |
| timing model against the block | project check, 5 ps | within 4.37 ps, scan outputs included | met | run 028 |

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
| `make eco-fix` | ECO on the routed database's extraction, in two passes (`9_fix.odb`, then `9_fix2.odb` on the first pass's result and extraction): leaf clock nets over 34 ps at SS, the clock nets above them that the splits load, and, in the first pass, data nets with a sink over 54 ps outside the cache square split by twin drivers (data twins at half drive, pulled back towards their driver while the net that drives them reads over 48 ps, scaled by at least 1.5); in the second pass, their drivers sized up instead, and those already the largest of their family split in place; the buffers on clock gates' outputs at the centres of their loads, the gates sized for their output slew and the buffers pulled back where the largest gate reads slow; setup repaired by moves that make no net and hold repaired, both on the extraction with the changed nets estimated (`flow/spef_merge.py`) and the SDC read on the extraction; only the changed nets and the scan enable nets routed again, and the stage stops if its route leaves a violation |
| `make vt-swap` | on `9_fix2.odb`'s extraction, with the SDC read on it, the drivers of clock nets over 38 ps at SS and the clock cells of the latest gated trees (kept within 0.5 ps of hold, then the SDC read again), then LVT cells on setup paths under 10 ps and on slow data nets, swapped to their SLVT twins, into `9_eco.odb`, which `final` reads |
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
threshold-voltage swap stage with its clock swaps, the hand-off views, the
timing model check, the integration notes (`doc/integration.rst`) and the
hand-off note (`doc/handoff.rst`), both written for release 1.0 from run
015. Routing, DRC and LVS pass since run 015, the timing model check since
run 014, sign-off's clock group (clock slew at the registers, port windows)
since run 016 but for runs 019 and 020, hold at every corner in runs 018,
019, 023, 024, 027 and 028, setup at every corner and the project's flop
spread in runs 024, 027 and 028, and the floorplan targets since run 018.

CI runs the function checks, the merge of estimated parasitics with its
fault inputs, the flow through detailed placement, early sign-off, the
floorplan check and the reset and scan simulations with their faults; the
steps after placement run side by side. A dry run of 07aa403, whose CI
inputs are those of this commit (the later commits change documents and
records only), on a clean clone with an empty HOME on three cores beside run
030, passed 11, failed 0, in 31 minutes 20 seconds (placement at 53.1%,
88,573 cells); one of 9740bde on five cores beside run 029, 11 and 0 in 33
minutes 28 seconds.

Open (each item after the first has its row and figure in
`signoff/pending`):

- The layout and sign-off of the RTL of 9a5d3a1. Run 029 stopped in the
  first ECO pass with 4,016 route violations, 3,127 of them in the queue
  cache region, where the denser placement (3,091 cells more than run 015)
  took the pass's data and clock splits; run 030, without the data splits
  in the cache square, stopped there at 2,282 (runs/029 says what comes
  next).
  The rows below are run 028's, of the RTL before the change.

- Data slew, 140 pins over 60 ps at SS, 100 at TT, 102 at FF (run 024: 173,
  100, 92), worst 88.0 ps. Most lie on nets of the largest buffers
  (BUFx24), eight sinks over about 57 um on average, bound by their wire,
  and on the nets that drive the ECO's split drivers, whose placement
  estimates read low against the extraction (a median 1.5 times on run
  018's final database). The second ECO pass sizes and splits at SS alone,
  and its route moves the misses at TT and FF (runs/025).
- The clock tree report: 183 clock pins over 40 ps at SS (run 024: 180),
  worst 80.0 ps at a leaf buffer's input, all on the nets of the buffers on
  the cache's clock gates and the gates' own outputs, which are bound by
  their wire (80 to 120 um to four or five leaf buffers). A rule of twice
  the width and spacing on those nets was tried in run 025 and stopped: its
  detailed route did not converge. The flop spread passes since run 024.
- The clock layer share (90.6%).
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.
- Two limits of the dequeue pipeline, stated in the interface and in review
  rows E33 and E34: a stream of requests in consecutive cycles to a queue
  whose cells all lie in one link bank holds every link write for as long as
  it reads there, and a corrected error in the bits that a following request
  takes before correction delays that request and every later one past
  t + 7.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Figures in this file come from run 028 (runs/025) unless a row names
another run.
