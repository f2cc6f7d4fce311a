# Irsina-QM

Irsina-QM is the multicast packet queue manager slice of a carrier router's
traffic manager, one of four on the chip. It owns the pointers of an
8192-cell packet buffer, links cells into packets and packets into 512
queues, replicates multicast packets onto up to twelve queues with reference
counts on the shared payload, and returns one descriptor to the packet reader
for every dequeue request of the scheduler. It is one flat level,
`irsina_qm`, on ASAP7 at 800 MHz, with nine SRAM macros, taken to the
long-life grade (aging derate, 60/40 ps transitions, clock trunks on M5 to M7).

![final database of run 039: macros blue, cells green, clock trunk red](runs/039_final_layout.png)

The picture is run 039's final database, the layout of 62ba424: macros blue, standard cells green
by density and the clock nets above the leaf buffers red.

The RTL is frozen at 62ba424 (specification, section RTL freeze). A request
that follows one to the same queue in the next cycle reads its link bank
with a pointer that `qm_qe_follow` corrects in the same cycle from the read
of the request ahead, and the link banks compare the dequeue address with
their write queues in the data cycle, so that the dequeue loop ends at the
macro pins (review row E34). Case C16 of the latency run, a single-bit error
in each code bit of an entry that such a request reads, is answered within
t + 7. One case is left out: an entry that a configuration `link_write` wrote
with flips and that still waits in its bank's write queue when the request
behind reads it. Its pointer is not corrected, and the request is answered
after a replay, in 12 cycles (interface document, section Scheduler; case
C17).

The function checks on that RTL: the twelve bench runs with cases C1 to
C17 pass, and so do coverage and the mutant check (sign-off function group
at 62ba424, figures below). The latency goal does not: the latency run's
figure takes in C17's requests from a misled follower on and reads 12
cycles against at most 7 (sign-off bench and goals groups at 62ba424 with
the bench of 68af44c).

The layout of 62ba424 is run 039 (runs/039), `make signoff` (12 threads on
cores 0 to 11) of a clean clone of a0da184, which took the setup stage of
2536c1c before its final step; every stage up to the third slew pass gave
run 038's figures again. The setup stage (`flow/eco_setup.tcl`, after the
slew passes) swaps LVT cells on paths under 10 ps at SS to SLVT. Sign-off's
slack group on run 039's final database reads setup **-4.835 ps** at SS on
one endpoint (`victim_head[33]`, whose path is all SLVT), hold +7.09 ps, 35
of 36 items passed (without the stage, run 038 and a sign-off of a0da184:
-23.45 ps on 7 endpoints). That miss stands in
`signoff/pending`. The whole sign-off run of run 039 (`scripts/signoff_all.sh`, 8 cores, on the
pending list of a0da184, which lacked the setup row) read `SIGNOFF FAIL
irsina_qm (not signed off): 25 passed; failed: slack; open: electrical,
goals`: gate simulation (24 of 24), equivalence, LVS, DRC, routing, power,
IR drop and the clock group passed; data slew 139, 111 and 109 pins over
at SS, TT and FF, worst 97.4 ps at SS; the project's clock tree report
failed on a flop spread of 71.8 ps at SS (62.5 ps allowed) and 224 clock
pins over 40 ps; clock layer share 90.9%; final utilization 56.5%; its
timing model check passed. This commit's
`signoff/pending` also lists the setup item; no sign-off run with it was
made. The rows of the table
that name no run are still those of **run 036**, the layout of 9a5d3a1, the RTL before the change:
`make signoff` of 8b35c98 (12 threads) from run 035's outputs up to the
second slew pass, with the verdict `SIGNOFF OPEN irsina_qm (not signed off):
22 passed; open: bench, coverage, mutants, gatesim, electrical, goals`.
Routing, DRC, LVS, hold (+6.2 ps at FF) at every corner in both modes, the
clock group, equivalence, power and IR drop passed there. Data slew missed
by 140 pins at SS, 109 at TT and 102 at FF, worst 135.1 ps (run 028: 140,
100, 102, worst 88.0 ps); the clock tree report failed on 246 clock pins
over 40 ps at SS, worst 96.3 ps (run 028: 183, worst 80.0 ps); the clock
layer share read 90.8% and the final utilization 56.4% (run 028: 55.0%).
Each miss stands in `signoff/pending` with its figure and cause.

Release 1.0 is commit 8524711, built and checked by run 015 (runs/015),
whose verdict was `SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open:
slack, clocks, electrical`; the last run of the RTL before the change, run
028 (runs/025, at 6daabed on the RTL of a022b3a), read `SIGNOFF OPEN
irsina_qm (not signed off): 27 passed; open: electrical`, with 140, 100 and
102 data slew pins over at SS, TT and FF.

No ECO script or metal patch was made for an earlier layout outside the
flow, so none waits for the new one: `eco/` holds none. Outside the build
and CI, `runs/011_post_route_trial.patch` is a trial of the flow against
76b52f2, and `runs/034a_follow_select.patch` and
`runs/034a_follow_syndrome.patch` are the two forms of trial 034a's RTL
against e0c74b0.

## Targets and results

Every layout figure of this table is run 036's, the layout of 9a5d3a1 (the database of 8b35c98, sign-off
at 8b35c98), unless the row names another run.

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.691 | met | bench `test=workload`, run 036 |
| dequeue latency, cached queue, no contention | at most 7 cycles, correction included | 12: a request behind one whose entry a `link_write` with flips still holds in its bank is replayed (case C17); 7 for every other request, case C16 (a single-bit error in each code bit of an entry that the request behind reads) included | open | bench `test=latency` (passes, C17's followers bounded at t + 12), sign-off bench and goals groups at 62ba424 with the bench of this commit (`FIGURE deq_latency_cycles 12`, `FIGURE forwarded_flip_latency_cycles 12`) |
| bench runs on the RTL | all pass | 15 of 15 items | met | sign-off function group at 62ba424 |
| mutants and coverage | sign-off `mutants`, `coverage` | 29 of 30 caught (8 survives, read as equivalent in the test plan), 19 of 20 in control logic (103 equivalent, 92 survives); lines 99.1%, branches 98.1% | met | sign-off function group at 62ba424 |
| netlist checks (gatesim, equivalence, RTL) | pass on the final netlist | run 036 (9a5d3a1): equivalence and RTL passed, gate simulation failed the latency run on both netlists; not yet run on a netlist of 62ba424 | open | run 036 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 036 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed | 66,601 logic cells by sign-off's count (buffers and ties aside; its limit 150,000), 88,573 placed, 100,961 final with buffers and fill | over the plan of 50,000 placed and over the 100,000 noted as the ceiling in the limits | run 029 (placed), run 036 |
| setup slack at SS, aged | not negative at sign-off | -4.835 ps at SS, func mode, 1 of 25,865 endpoints (`lookup_queue_q[6]` to `victim_head[33]`); 35 of 36 slack items pass; run 038 without the setup stage: -23.45 ps, 7 endpoints; run 036 (9a5d3a1): +3.6 ps | open | sign-off slack group, run 039 |
| hold | not negative, every corner | +16.4 ps SS, +15.5 ps TT, +6.2 ps FF, both modes | met | run 036 |
| port register skew | at most 62.5 ps | 25.8 ps, every corner passes | met | run 036 |
| clock slew | 40 ps | 30.0 ps at TT, no register clock pin over; in the project's report 246 clock pins over at SS, worst 96.3 ps, all on nets above the leaves (run 028: 183, worst 80.0 ps) | met at sign-off; project report open | run 036 |
| flop spread (project check) | 62.5 ps | 55.5 ps at SS, 56.7 TT, 58.1 FF | met | `make clock-report`, run 036 |
| data slew | 60 ps | 140 pins over at SS, 109 TT, 102 FF, both modes; worst 135.1 ps (run 028, the RTL before the change: 140, 100, 102, worst 88.0 ps; run 033, before the slew stage: 858, 699, 659) | open | run 036 |
| capacitance | Liberty limits | none over | met | run 036 |
| power | workload at TT | 42.77 mW | measured | run 036 |
| IR drop per rail | at most 2.5% | 0.65% (VSS; VDD 0.56%) | met | run 036 |
| utilization | 52% placed; the floorplan check allows 3 points on the final database | 52.8% planned, 53.1% placed (CI), 56.4% final (run 028: 55.0%) | open | run 036 |
| die area | at most 64,000 um2 | 298.4 x 214.4 um, 63,960 um2 | met | run 036 |
| aspect ratio, pins, macros, pin faces | by edge and place | as planned | met | floorplan check, run 036 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 036 |
| SLVT share | at most 25% | 4.6% final | met | run 036 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 036 |
| clock nets on M5 to M7 | at least 95% of length | 90.8% | open | run 036 |
| global route | no overflow | none | met | run 029 |
| detailed route | no violation | 0 violations after every route of the flow | met | run 036 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the windows that sign-off draws; LVS traces metal to the cell pins, no device deck in the kit) | met | run 036 |
| timing model against the block | project check, 5 ps | within 4.45 ps in both modes at SS and FF (worst: sch_enq_queue[0] clock-to-output at SS) | met | run 036 |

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
| `make follow-proof`, `follow-proof-fault` | a SAT proof with Yosys that the follower's bank pointer equals that of the corrected successor for every walk state, word and single-bit error, and the same on a copy whose field flip ignores the type bit, which must fail |
| `make place-global` | synthesis, floorplan, power grid, scan and global placement, into `build/irsina_qm/5_global.odb` |
| `make place` | then repair and detailed placement, into `placed.odb` |
| `make cts`, `groute`, `route`, `final` | clock tree, global route with repair on the router's parasitics, detailed route with fill, final database with parasitics |
| `make eco-fix` | ECO on the routed database's extraction, in two passes (`9_fix.odb`, then `9_fix2.odb` on the first pass's result and extraction): leaf clock nets over 34 ps at SS, the clock nets above them that the splits load, and, in the first pass, data nets with a sink over 54 ps split by twin drivers (data twins at half drive, pulled back towards their driver while the net that drives them reads over 48 ps, scaled by at least 1.5); in the second pass, their drivers sized up instead, and those already the largest of their family split in place; the buffers on clock gates' outputs at the centres of their loads, the gates sized for their output slew and the buffers pulled back where the largest gate reads slow; setup repaired by moves that make no net and hold repaired, both on the extraction with the changed nets estimated (`flow/spef_merge.py`) and the SDC read on the extraction; the first pass then routes every net on the guides, the second only the changed nets and the scan enable nets, with the kept wires, for up to eight passes before it routes every net on the guides; the stage stops if its route leaves a violation |
| `make vt-swap` | on `9_fix2.odb`'s extraction, with the SDC read on it, the drivers of clock nets over 38 ps at SS and the clock cells of the latest gated trees (kept within 0.5 ps of hold, and above 1 ps unless they make it better, then the SDC read again), then LVT cells on setup paths under 10 ps and on slow data nets, swapped to their SLVT twins, into `9_eco.odb`, which the hold stage reads |
| `make eco-hold` | on the same extraction, hold paths under 3 ps at FF or SS buffered without a setup miss, only their nets routed again, into `9_hold.odb`; with hold at 3 ps or more it passes `9_eco.odb` on unchanged |
| `make eco-slew` | on the extraction of `9_hold.odb`, every data net with a sink over 60 ps at SS and more than 25 ps of setup slack gets a BUFx12f halfway to its sinks over 48 ps, which it drives; only the repeaters are legalized and only their nets routed again, with the kept wires; the stage runs three times, each on the extraction of the one before, into `9_slew.odb`, `9_slew2.odb` and `9_slew3.odb` |
| `make eco-setup` | on the extraction of `9_slew3.odb`, with the SDC read on it, LVT cells on setup paths under 10 ps at SS swapped to their SLVT twins, worst endpoint first, each kept where it raises the slack at its output by more than it costs its drivers and undone on a path under the hold margin at FF or SS; no cell moves and no wire changes; into `9_setup.odb`, which `final` reads |
| `make eco-hold-fault`, `eco-slew-fault` | the hold stage (with a 12 ps hold target) and the first slew pass with their detailed route ended at iteration 1, which must stop on the violations left: seen failing on run 036's build with 44 and 699 violations |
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
reference model, twelve runs and cases C1 to C17, the Murphi models, the
constraints of both modes and the long-life grade script, the flow scripts
from synthesis to GDS with the density screen over the queue cache, the
repair stage on the routed database's extraction in two passes, the
threshold-voltage swap stage with its clock swaps, the hold stage and the
slew stage after it, the hand-off views with timing models of both modes,
the timing model check, the integration notes (`doc/integration.rst`) and
the hand-off note (`doc/handoff.rst`), both written for release 1.0 from
run 015. Routing, DRC and LVS pass since run 015, the timing model check
since run 014 (of both modes since run 031), sign-off's clock group (clock
slew at the registers, port windows) since run 016 but for runs 019 and 020,
hold at every corner in runs 018, 019, 023, 024, 027, 028 and 031 to 036 but
032, setup at every corner in runs 024, 027, 028 and 031 to 036, the
project's flop spread in runs 024, 027, 028 and 032 to 036, and the
floorplan targets in runs 018 to 028.

CI runs the function checks, the merge of estimated parasitics with its
fault inputs, the flow through detailed placement, early sign-off, the
floorplan check and the reset and scan simulations with their faults; the
steps after placement run side by side, and the follower pointer's proof
with its fault input runs beside them. A dry run of 324be44, whose CI inputs are those of this commit (the later
commits change documents and records), on a clean clone with an empty HOME on
three cores, passed 13, failed 0, in 21 minutes 30 seconds.

Open (each item has its row and figure in `signoff/pending`, but the last
two: the IR drop note and the dequeue pipeline's stated limit on link
writes):

- Setup at SS, -4.835 ps on one endpoint at sign-off (run 039's slack
  group): the path from `lookup_queue_q[6]` to `victim_head[33]` is all
  SLVT, and the setup stage sizes nothing, since repair_timing's sizing
  stops OpenROAD with signal 11 on the routed database (runs/039). The
  slew stage judges its setup floor net by net, so its repeaters can add
  up on one path; four of them lie on the paths from `lookup_queue_q[6]`.
  The setup stage's own stops (an SLVT share over the limit, a twin of
  another size) have no fault input and have not been seen failing.
- The layout of 62ba424 has been through sign-off's slack group only (run
  039); its netlist has not been through gate simulation, equivalence or
  the other groups when this was written. Every other layout item below is
  run 036's, the layout of 9a5d3a1.
- The dequeue latency goal, 12 cycles against at most 7: a request that
  follows one whose entry a configuration `link_write` with flips still
  holds in its bank's write queue is answered after a replay, in 12 cycles
  (case C17), and so are the requests behind it. The interface states this
  as a limit, which does not meet the requirement. The
  forwarded entry reaches the queue engine about 170 ps after the macro
  data, too late for its syndrome in the dequeue loop (runs/037), and
  syndromes kept per write-queue entry would plan above the floorplan's 53%
  bound.
- Data slew, 140 pins over 60 ps at SS, 109 at TT and 102 at FF in both
  modes, worst 135.1 ps (run 028, the RTL before the change: 140, 100, 102,
  worst 88.0 ps). Of the 119 pins at SS that a reading of the final database
  outside the flow maps to nets, 61 sit on clock nets above the leaves, which the slew stage leaves alone,
  and most others on nets within its 25 ps setup floor, the worst on the
  path that sets setup at SS. The floor stays, since the repeaters took 24 ps
  of setup slack on average from the paths through their nets (runs/034).
- The clock tree report: 246 clock pins over 40 ps at SS (141 at TT, 123 at
  FF), worst 96.3 ps, all on nets above the leaves: the east clock tap's
  first net and the nets of the buffers on the cache's clock gates, bound by
  their wire (run 028: 183, worst 80.0 ps). A rule of twice the width and
  spacing on those nets was tried in run 025 and stopped: its detailed route
  did not converge. The flop spread passes (55.5 ps at SS).
- The clock layer share (90.8%).
- Final utilization 56.4%, over the floorplan check's 3 points above the 52%
  target (run 028: 55.0%): the ECO's splits, the hold buffers and the slew
  stage's repeaters on the denser placement of 9a5d3a1. A count of run
  036's cells by name gives 10,362 um2 of logic, 4,854 um2 of the repair
  stages' buffers (4,176 um2 of them already after placement), 520 um2 of
  clock tree, 331 um2 of the ECO passes, 263 um2 of hold buffers and 91 um2
  of slew repeaters, so the placement's buffering is where area would be
  won. Five trials of the repair stage on 62ba424's global placement found
  no setting that saves area without the slack that the clock tree needs
  (runs/037): power recovery gave back 969 um2 at placement and then read
  -99.7 ps (TNS -76.4 ns) after the tree; held to the tree's 60 ps loss it
  found 47 um2.
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.
- A limit of the dequeue pipeline, stated in the interface and in review row
  E33: a stream of requests in consecutive cycles that all read cells of one
  link bank holds every link write for as long as it reads there.

The design is flat, so flat timing across a hierarchy has nothing to compare.
Layout figures in this file come from run 036 (runs/034), the layout of
9a5d3a1, unless a row names another run (setup: run 039, runs/039, the layout
of 62ba424 with the flow of 2536c1c); function figures come from the
sign-off function group at 62ba424.
