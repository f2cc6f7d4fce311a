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

The picture is run 039's final database, the layout of the RTL before the
current one (62ba424): macros blue, standard cells green by density and the
clock nets above the leaf buffers red.

**The block is not signed off.** The RTL is ec1f42c. A dequeue request that
follows one to the same queue in the next cycle reads its link bank with a
pointer formed in the same cycle from the read of the request ahead:
`qm_qe_follow` corrects it when that read came from the macro, and when the
bank forwarded a configuration `link_write` with flips that still waits in
its write queue or retry register, the pointer is taken from the request's
clean data word, which the configuration registers hold until the write has
reached the macro (the next configuration request waits until then). Every
request that the interface bounds is answered within t + 7, single-bit
correction included, in the latency run's cases C16 to C19. The function
figures below come from the sign-off function group at 79eab97, whose RTL is
ec1f42c's.

The layout of ec1f42c is not finished. Run 040 (`make signoff`, 10 threads
on cores 0 to 9, of a clean clone of ed38b5c, which holds ec1f42c's RTL and
the slew stage's setup check) was in its second ECO pass when this was
written: planned utilization 53.0%, placed at +1.79 ps, no overflow at global
route, no violation after any route so far, setup -19.0 ps at SS after the
first ECO pass against run 039's -37.9 ps (runs/040). Every
layout figure below is therefore run 039's, the layout of 62ba424 with the
flow of 2536c1c and its whole sign-off run (runs/039): `SIGNOFF FAIL
irsina_qm (not signed off): 25 passed; failed: slack; open: electrical,
goals`. The misses of run 039 stand in `signoff/pending` with their figures.

## Targets and results

Layout figures are those of run 039's whole sign-off run, the layout of
62ba424; function figures are the sign-off function group's at 79eab97 (the
RTL of ec1f42c).

| target | specification | measured | state | source |
|---|---|---|---|---|
| sustained run (enqueues, copies, dequeues per cycle) | at least 1.25 | 1.691 | met | bench `test=workload`, function group at 79eab97 |
| dequeue latency, cached queue, no contention | at most 7 cycles, correction included | 7, in every case of the latency run (C16 to C19 included) | met | bench `test=latency` (`FIGURE deq_latency_cycles`), function group at 79eab97 |
| bench runs on the RTL | all pass | 15 of 15 items (twelve runs, cases C1 to C19) | met | function group at 79eab97 |
| mutants and coverage | sign-off `mutants`, `coverage` | 29 of 30 caught over all modules (survivor 9 is read as equivalent in the test plan), 19 of 20 in control logic (92 survives); lines 98.8%, branches 97.8% | met | function group at 79eab97 |
| netlist checks (gate simulation, equivalence, RTL) | pass on the final netlist | gate simulation 24 of 24, equivalence and RTL pass on 62ba424's netlist; not yet run on a netlist of ec1f42c | open for ec1f42c | run 039 |
| structure, crossings, grid, macros, placement, corners, SDC, exceptions | pass | pass | met | run 039 |
| cache entries | 32 to 96, nearest 50,000 cells | 40 | set | runs/001 |
| cells | about 50,000 placed | 67,134 synthesized, 101,853 final with buffers, taps and fill | over the plan | run 039 |
| setup slack at SS, aged | not negative | -4.835 ps, 1 of 25,865 endpoints (`lookup_queue_q[6]` to `victim_head[33]`) | open | sign-off slack group, run 039 |
| hold | not negative, every corner | +7.09 ps (worst corner and mode) | met | run 039 |
| port register skew | at most 62.5 ps | 43.7 ps | met | run 039 |
| clock slew at the registers | 40 ps | sign-off clock group passes; the project's report finds 224 clock pins over 40 ps at SS, worst 97.4 ps (`eco_clock_split_126/A`), all on nets above the leaves | project report open | run 039 |
| flop spread (project check) | 62.5 ps | 71.8 ps at SS, 63.0 TT, 58.5 FF | open | `make clock-report`, run 039 |
| data slew | 60 ps | 139 pins over at SS, 111 TT, 109 FF, worst 97.4 ps | open | run 039 |
| capacitance | Liberty limits | none over | met | run 039 |
| power | workload at TT | 43.24 mW | measured | run 039 |
| IR drop per rail | at most 2.5% | 0.61% (VDD; VSS 0.49%) | met | run 039 |
| utilization | 52% placed; the floorplan check allows 3 points on the final database | 53.0% planned for ec1f42c (10,382 um2 synthesized); 56.5% final in run 039 | open | floorplan of run 040, run 039 |
| die area | at most 64,000 um2 | 63,960 um2 | met | run 039 |
| scan chains | at most 16 | 16; shift simulation passes on the final database | met | run 039 |
| SLVT share | at most 25% | 5.0% final | met | run 039 |
| four-state reset | no control output unknown | none unknown on the final netlist | met | run 039 |
| clock nets on M5 to M7 | at least 95% of length | 90.9% | open | run 039 |
| global and detailed route | no overflow, no violation | none | met | run 039 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on the windows that sign-off draws; LVS traces metal to the cell pins) | met | run 039 |
| timing model against the block | project check, 5 ps | pass in both modes at SS and FF | met | run 039 |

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
| `make eco-slew` | on the extraction of `9_hold.odb`, every data net with a sink over 60 ps at SS and more than 25 ps of setup slack gets a BUFx12f halfway to its sinks over 48 ps, which it drives; the repeaters' nets are then estimated (platform wire values times 1.8 in resistance and 1.5 in capacitance) and merged into the extraction, and, worst endpoint first, the repeaters on every path that reads under 5 ps (or under its own negative slack before the pass plus 5 ps) are taken out again; only the repeaters are legalized and only their nets routed again, with the kept wires; the stage runs three times, each on the extraction of the one before, into `9_slew.odb`, `9_slew2.odb` and `9_slew3.odb` |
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
document, the review table, the RTL, the testbench with its reference model,
twelve runs and cases C1 to C19, the Murphi models, the constraints of both
modes and the long-life grade script, the flow scripts from synthesis to GDS,
the hand-off views with timing models of both modes, the integration notes
(`doc/integration.rst`) and the hand-off note (`doc/handoff.rst`, written for
release 1.0 from run 015). Release 1.0 is commit 8524711 (runs/015).

CI runs the function checks, the merge of estimated parasitics with its
fault inputs, the flow through detailed placement, early sign-off, the
floorplan check and the reset and scan simulations with their faults, and the
follower pointer's proof with its fault input. A dry run of cfd972f, whose
CI inputs are those of this commit (the later commits change documents,
records and the text of pending rows), on a clean clone with an empty HOME
and three cores, passed 13, failed 0, in 38 minutes.

Open, each with its row and figure in `signoff/pending` (the last two are
notes):

- The layout of ec1f42c (run 040 was started; see above).
- Setup at SS, -4.835 ps on one endpoint in run 039, whose path is all SLVT.
  The slew stage now takes out repeaters that take a path under 5 ps on an
  estimate scaled to the extraction. On run 039's hold-stage database its
  first pass kept 149 of 157 repeaters and left setup at -4.23 ps on the one
  endpoint that was already negative (-4.67 ps before), where the old pass
  read -23.48 ps on 7 endpoints (runs/040). The margin of 5 ps covers 99% of
  the endpoints of run 039's first pass, but the estimate still read up to
  12 ps too good on a path with four repeaters, so the margin is not proven
  for a path that keeps several of them. The setup stage (`flow/eco_setup.tcl`)
  sizes nothing, since `repair_timing`'s sizing stops OpenROAD with signal 11
  on the routed database (runs/039). The setup stage's own stops and the
  slew stage's repeater removal have no fault input and have not been seen
  failing.
- Data slew, 139, 111 and 109 pins over 60 ps at SS, TT and FF, worst 97.4
  ps (run 028, before the RTL change of 62ba424: 140, 100, 102, worst 88.0
  ps). Most sit on clock-split inputs above the leaves and on nets within the
  slew stage's 25 ps setup floor.
- The project's clock tree report: a flop spread of 71.8 ps at SS against
  62.5 ps, and 224 clock pins over 40 ps at SS, worst 97.4 ps (run 028: 183,
  worst 80.0 ps). A reading by stage (runs/040) finds 70.4 ps after the
  tree, whose balance pads in 25 ps steps, and 111.9 ps after the second ECO
  pass, which moves the cache gates' buffers towards their loads; the
  threshold stage's clock swaps bring it back to 71.8 ps. A change of those
  swaps alone gained nothing in a trial.
- The clock layer share, 90.9% against 95%.
- Final utilization 56.5%, over the floorplan check's 3 points above the 52%
  target (run 028: 55.0%). Most of the growth after placement is the
  placement repair's buffering; five trials of the repair stage found no
  setting that saves area without the slack that the clock tree needs
  (runs/037).
- IR drop is fed over all the M9 pin shapes, since the requirements give no
  bump places; with real bumps it will read higher.
- A limit of the dequeue pipeline, stated in the interface and in review row
  E33: a stream of requests in consecutive cycles that all read cells of one
  link bank holds every link write for as long as it reads there, and with
  it the configuration request after a `link_write` with flips to that bank.

Outside the build and CI, `runs/011_post_route_trial.patch` is a trial of the
flow against 76b52f2, and `runs/034a_follow_select.patch` and
`runs/034a_follow_syndrome.patch` are the two forms of trial 034a's RTL
against e0c74b0. `eco/` holds no ECO script or metal patch.
