Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary traffic, limits and errors, resets, and the area and timing
budgets. A second reading of the plan against the requirements added the cases
N1 to N5, and the pipeline model added N6. The RTL changes after the first freeze
were worked through the same way and add E1 and later rows. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Test names are the
testbench runs (``+test=NAME``) described in the test plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A queue drains and its last cell is freed. The next append, or an eviction, writes the old tail's pending record into the freed cell and cuts a free list.
     - The pending record has a valid bit. The dequeue that takes the tail clears it, and a taken tail is never written again. An evicted queue with a taken tail stores a null tail.
     - ``handover``, ``evict``; free-cell audit at the end of every run
   * - R2
     - serious
     - A one-cell queue is dequeued in stage 1 while an append two cycles later still sees it occupied. The new element is lost.
     - Emptiness is decided at one point in request order and forwarded to the append pipeline. An append that finds the tail taken writes the head and no link word.
     - ``handover`` (append offset swept from -2 to +6 cycles, data and copy cell tails); pipeline model
   * - R3
     - serious
     - A copy cell is its queue's tail and is released at once. An append during the payload walk writes into the freed cell.
     - A copy cell is read once, when dequeued. Its next, or the taken mark, goes into the walk state.
     - ``handover``
   * - R4
     - serious
     - Appends to q, x, q in consecutive cycles link the second q from a stale tail.
     - The entry is written at the end of the modify stage, the lookup is bypassed from that write, and the modify stage takes its own last result.
     - ``handover`` (q,q / q,x,q / q,x,y,q at full rate)
   * - R5
     - serious
     - A queue is evicted and refilled. A dequeue of its tail takes a stale pending record of the entry's previous queue.
     - A refill reads the tail's entry into the pending record before the entry is used (see N5).
     - ``evict``
   * - R6
     - serious
     - Requests to one queue in consecutive cycles wait for the walk loop, so the sustained run is capped near 0.65 operations a cycle.
     - A following request takes its pointer from its predecessor's read data in the same cycle, corrected in that cycle (row E34), or from the predecessor's stage 5 successor state.
     - ``latency`` (bursts of one to eight, case C16), ``workload``, ``ecc`` (single-bit error in a next field during a burst)
   * - R7
     - serious
     - Refused cells are walked only in idle dequeue slots, at most 0.2 a cycle, and a fanout-12 group at its limits fills the buffer.
     - A discard engine walks refused chains in spare bank slots, several at a time, and holds off the ingress above a backlog of 512 cells.
     - ``limits`` (fanout-12 group at its limits, one unicast queue over its limit, free cells back to 8191)
   * - R8
     - serious
     - The block is reset alone in mid-traffic while its peers keep credits, packets and undelivered cells.
     - The online outputs stay low from reset to the end of init, nothing is accepted while they are low, and each peer drops its state.
     - ``reset`` (minimum length, mid-traffic, access in the first cycle after online)
   * - R9
     - serious
     - At 32 entries with one pinned, 32 active queues miss on every lookup.
     - The discard engine keeps no cache entry, and the entry count is at least 40.
     - first synthesis; ``workload`` prints the miss count
   * - R10
     - minor
     - ``scan_en`` is held by case analysis in both modes, so its tree is never timed.
     - Only ``scan_mode`` is held in the shift mode, and ``scan_en`` is a timed input.
     - sign-off timing, mode ``shift`` (run 008: timed, and the shift mode's hold misses are listed)
   * - R11
     - minor
     - Clock gates are closed during reset, so gated registers stay unknown.
     - The internal reset opens every clock gate.
     - four-state reset simulation (passes on the final netlist of run 008); gate-level runs from random starts
   * - R12
     - minor
     - A group is updated by several writes, and a multicast between them reaches a mix of old and new members.
     - Members are collected in a staging register and written in one access.
     - ``config``
   * - R13
     - minor
     - The cell area was about 25% low, so the core would come out near 56% utilized.
     - About 8,700 um2 of cells and a core near 51,000 um2; the entry count is set from the first synthesis.
     - first synthesis and placement; floorplan check (utilization on the placed build in CI, 52.0% in run 009c, and on the routed database in ``make signoff``, where run 008 missed with 60.1% on the old core)
   * - R14
     - minor
     - Sign-off adds ``power.macro_mw`` to the SRAM Liberty's own power, so entering 3 and 1 mW counts twice.
     - The floorplan section of the specification states how each macro reaches at least the customer's figure.
     - sign-off power and IR (run 008: 39.5 mW, drop 0.85% at most)
   * - R15
     - minor
     - Init cleared every queue limit to 0, so all traffic was refused until configured.
     - Init sets every queue empty with limit code 63.
     - ``reset`` (traffic with no configuration)
   * - R16
     - minor
     - The dequeue stage table claimed a spare stage but used exactly seven.
     - Syndrome and correction share stage 4, which leaves stage 5 for distance.
     - ``latency``
   * - N1
     - serious
     - Queue a, b (tail). Requests in cycles 0 and 1, an append of c in cycle 3. The second request learns its pointer b only from a's read data, so it cannot mark the tail in stage 1, and a stage 5 write-back of b overwrites the head that the append wrote. c is lost.
     - The tail is taken at the dequeue decision point, in request order, by comparing the request's pointer with the entry's current tail, with earlier appends forwarded. A request started on a wrong pointer is replayed or answered as empty.
     - ``handover``; pipeline model
   * - N2
     - serious
     - The writer takes every free cell while a multicast descriptor waits at the head of the ingress for copy cells. Nothing is left to dequeue, so nothing is released.
     - Sixteen free cells are kept back for copy cells and never offered to the writer.
     - ``reserve``; message model
   * - N3
     - serious
     - Nothing writes a cloned header into the copy cell that the reader would fetch.
     - A copy cell carries no bytes. Its descriptor names the first payload cell, which carries the shared header.
     - ``multicast``
   * - N4
     - serious
     - An append miss and a dequeue miss run together on queues that share a table word, or on the same queue, and lose an update or cache a queue twice.
     - One miss handler serves both pipelines, one miss at a time, and repeats the lookup before each start.
     - ``evict``; pipeline model
   * - N5
     - serious
     - A one-cell queue is evicted and refilled without its pending record. An append then has no complete word to queue, and a dequeue reads next = 0 from the bank.
     - The refill reads a non-null tail's entry into the pending record before the entry can be used.
     - ``evict``
   * - N6
     - serious
     - The pipeline model of N1 with the decision in stage 5: c is appended in cycle 3, and the second request is decided in cycle 6 while the link word of b is still in the append pipeline's link stage, not yet in the bank's write queue. b would be handed out with an unwritten next.
     - Stages 4 and 5 take b's entry from the append pipeline's link write queue and its modify stage when the bank does not have it yet. A replay in that case (the first fix) cost every younger request five cycles and was replaced by the release hold of row E31.
     - ``handover`` (append of c in each of cycles 2 to 6); pipeline model
   * - E1
     - timing
     - Placed at 800 MHz (run 009), the dequeue read valid of stage 3 reached every bank's grants, write-queue drain, macro enable and write enable late in the cycle, after the raw pointer bypass, and from there the discard engine, the refill and configuration read state and the pop engines. Those paths missed by up to 346 ps. With the claim of that fix, a request that followed one to the same queue held all four banks for its cycle, which row E32 replaces.
     - The dequeue bank claim of the specification, formed from the stage 3 registers, so the grants take the claim and never the late read valid (its form now is that of row E32).
     - every bench run and the mutants; run 009
   * - E2
     - timing
     - In the global route of run 009c (router parasitics, SS aged, 800 MHz) the worst setup path, -527 ps, ran from ``u_queue.u_append.modify_valid`` to the clock pin of the clock gate ``u_queue.u_cache.g_entry[35].u_head_gate.u_icg``. Every entry's gate enables were decoded from the cache write ports in the modify loop's own cycle, after admission, the taken mark and the dequeue decision. A gate's enable is checked at its clock pin, ahead of the flops it drives, so it has less time than their data inputs.
     - The entry clock gates of the specification. Each enable is decoded from registers (the modify stage's one-hot entry and taken mark, the stage 5 index, the refill) and opens on every write that the pipelines can make in the cycle. The late selects act on the data: the head side keeps its own value in the entry, and the tail side's write port carries the modify stage's operands when nothing is admitted. The other clock gates (count write registers, bank write queues, free-list FIFOs, group staging slots, egress FIFO) take their enables from registers, or in the egress FIFO from ``egr_desc_ready`` of its port, and are unchanged.
     - every bench run, coverage and the mutants (``limits`` refuses elements, ``handover`` appends to taken queues); not yet placed or routed
   * - E3
     - process
     - After the first freeze the release was the frozen RTL with the bank claim as a patch, with a second sign-off configuration, a second set of make targets and two function jobs in CI (28 minutes against the aim of 20).
     - The bank claim is part of ``rtl/`` (its reason is run 009), and the block has one configuration, one flow and one function job in CI. The RTL freeze was declared again with E2. ``eco/`` keeps its make rules for ECOs on the routed database.
     - CI; run 010
   * - E4
     - serious
     - The head and tail tables faced each other across one 10 um channel with 256 pins, whose only exits were the scheduler pin strip and the corner where the tail table met bank 0, and the cache lay on both sides of that corner. Run 008 left 3,842 detailed-route violations around it, and run 009c 33 units of global-route overflow at the corner.
     - The floorplan of the specification: the tables in one column on the west edge with their pins onto the cache region, the group table facing east in the south-west, open core in front of every small macro's pin face (held by the floorplan stage and check), and the scheduler pins centred on the spine's west edge.
     - floorplan check and its fault; run 010 (global route with no overflow in 14 minutes, cache in one region)
   * - E5
     - serious
     - The clock entered at the north-west corner, the builder put the 118 clock gates on a second tree behind ten BUFx12f, and the SRAM clock pins were joined to leaves afterwards. Flops saw 450 to 600 ps with the SRAMs to 735 ps (run 004), clock slew reached 347 ps and port register skew 108 ps (run 008), and hold repair added 8,070 buffers (run 009c).
     - The fishbone tree of the specification from the middle of the north edge, with the gates at their sinks, the SRAMs as balanced sinks, repeaters and sizing for slew, and ``scripts/clock_tree_report.tcl`` with its fault.
     - ``make clock-report`` and ``clock-report-fault``; run 010 (spread 56 ps, port registers within 24 ps of the mean; slew and hold buffers still open)
   * - E6
     - timing
     - About 400 ps were lost between placement and global route, with no repair on the router's parasitics (-32, -100 and -527 ps in run 009c). The comparison of the 20 worst paths found the loss in wire length: nets that cross bank 0 were routed round its ends at two to ten times their Steiner length, with the router's R and C per um no worse than the estimate's.
     - The floorplan of E4 removes the crowded corner that the detours went round, and the global route stage repairs slew, setup and hold on the router's parasitics inside incremental routes.
     - run 009c's route with the repair (-527 to -296 ps); run 010
   * - E7
     - serious
     - The first whole run of the current floorplan failed equivalence with 1,028 registers from the clock tree stage on. The scan restitch moved each chain's output by moving the input of the first buffer on the port's path, and that buffer could also drive functional loads.
     - A moved scan output gets a buffer of its own, and the old path is left alone.
     - run 011; equivalence and the reset simulation on the fixed stage's tree database
   * - E8
     - timing
     - The worst placed path crossed an AOI221x1 behind four slew buffers that three setup passes never reached (-111 ps placed).
     - Twenty setup passes at placement repair.
     - run 011's global placement: -67 ps placed, -140 ps at global route
   * - E9
     - timing
     - Below each tap the builder's H-tree root drove all 16 last-level buffers over the whole H-tree, 89.7 ps of slew behind a BUFx24 on estimates and 123.8 ps extracted.
     - Such a root gets a twin that takes half its sinks, and the repeaters that ``repair_clock_nets`` puts inside a tap's or gate's tree are taken out again, since one held 16 ingress flops 32 ps late.
     - run 011's placement: 32 clock pins over 40 ps at SS against 376, flop spread 47.2 ps against 52.0 ps, on estimates
   * - E10
     - timing
     - With the fixes of E7 to E9, the global route of run 011's placement still failed setup by 125 ps on the dequeue loop, from a bank's ``data_deq`` flop through the select between the two registered match vectors, the pick of the newest matching entry by age, the forwarding multiplexer, the raw bypass, the stage 3 pointer, and every bank's dequeue compare. The select's flop and its fanout tree took 156 ps before the first gate of the pick. With the select removed (commit b31cc78), run 012's tree stage still missed by 89 ps, now from the queue head through the pick by age.
     - Each read has its own forwarding multiplexer, and only the newest queued write of a word carries a latest mark, set on entry and cleared by a newer write of the word, so a read matches at most one entry and the data cycle picks nothing. The dequeue compare is made in the data cycle from each bank's registered macro address, and the bank sends the macro data as ``deq_rd_code`` with the forwarded entry and its flag beside it (row E34). One request per cycle to a queue and the seven-cycle bound stay as they were.
     - every bench run (cases C8 and C9 of the test plan for the internal and the dequeue reads), coverage and the mutants; run 013: +2.3 ps placed, -12.5 ps after the tree, -21.0 ps at sign-off after the threshold-voltage swaps, with the worst path now through the stage 4 link write queue compare
   * - E11
     - electrical
     - Run 011's worst slew pin, 327 ps at SS on three write data pins of the group table, came from the block's single tie cell at the east edge, 250 um away behind one buffer.
     - Placement repair gives every constant load its own tie cell beside it (``repair_tie_fanout``) before the long-net drivers.
     - run 012 (three tie cells placed); run 013's worst data slew pin is 123 ps, not on a tie net
   * - E12
     - routing
     - Runs 011 and 013 left 162 and 324 router violations and 14 and 45 shorts, all at the queue cache east of the head table. In run 013 the cells there took 41% of the area after global placement and 75% at global route, since the repair's buffers on the cache's selects and compares land in the cache, and 86% of the densest bin on the routed database.
     - Global placement sees a partial blockage of 75% maximum density over the cache region, removed before the repair, and the router may take 30 passes.
     - run 014: densest bins 68% placed and 79% at global route (run 013: 77% and 86%), no router violation after six passes, LVS passes
   * - E13
     - timing model
     - The clock tree stage gave a moved scan output its buffer at the chain's new last flop, up to 112 um from the pin. A Liberty output arc is one delay against the total load, so the wire's resistance between driver and pin was missing from the models, and run 013's model check found the moved scan outputs up to 14.3 ps early.
     - The buffer is placed at the port's pin, so the wire lies ahead of it.
     - run 014: the model check passes, every port within 4.41 ps at SS
   * - E14
     - DRC
     - Runs 013 and 014 left 622 and 623 markers of M6.W.2 (M6 shapes over 0.64 um tall) at the crossings of the M5 and M8 straps over the whole die. pdngen stacked seven cuts from M5 to M8 under the 0.8 um M8 straps, and the stack's M6 landing was 0.738 um tall.
     - The M5 to M8 stacks take at most five cuts, for a 0.51 um landing.
     - run 015: DRC passes; the clock wire on M4 fell from 1,073 to 659 um in the same run
   * - E15
     - electrical
     - Run 015's 1,546 data pins over 60 ps at SS lie on 362 nets of big buffers with 10 to 47 loads over 50 to 150 um of wire on M2 and M3, at 67.2 ps on average extracted against 52.3 ps on the global route's parasitics; their extracted wire capacitance is 1.19 times the estimate (median). The repairs before the route cannot see them.
     - Tried in run 016: ``repair_design`` on the routed database's extraction with 20% of the limit held back, then the block routed again. Its repeaters were sized for nets that had no parasitics in the session, and the extraction after the route found 10,725 pins over; the stage was dropped from the ECO. Open; a calibration of the estimates' layer RC to the extraction is the next step.
     - run 016, pass 1 and pass 2 (runs/016)
   * - E16
     - clocks
     - Run 015's clock slew misses (111 pins over 40 ps at TT, 852 at SS, worst 59.2 ps) lie on the leaf nets below the queue cache's clock gates, 11 to 15 flops over about 40 x 20 um on M2 and M3, which placement estimates read at up to 47.0 ps.
     - The ECO stage splits every leaf net over 34 ps at SS on the extraction: a twin of the driver on the same input takes half the sinks, and both move to the centres of their halves (468 nets). The threshold-voltage stage swaps any leaf driver still over 38 ps at SS to SLVT.
     - run 016: no clock pin over its limit at SS in the flow's extraction, worst leaf 35.7 ps; sign-off's clock slew at TT 29.5 ps, none of 12,256 register clock pins over (run 015: 54.4 ps, 111). The gated trees' upper nets now carry twice the loads, and the clock tree report finds 774 clock pins over 40 ps at SS, worst 80.4 ps at leaf buffer inputs (open)
   * - E17
     - clocks
     - Run 015's flops spread over 72.4 ps at SS against 62.5 ps; the latest are the gated cache trees, which the tree stage balanced on estimates that read their leaves low.
     - The threshold-voltage stage swaps the clock cells on the path to the latest flop, from its leaf buffer up through its clock gate and the gate's delay pads, to SLVT, a path at a time, until the late arrivals at SS span at most 58 ps; the swaps stand only if hold does not fall below the margin.
     - run 016: late arrival spread at SS 83.2 to 57.1 ps with 183 cells; the clock tree report's flop spread at SS 53.6 ps (run 015: 72.4 ps), 41.7 ps at TT, 38.1 ps at FF
   * - E18
     - slack
     - Run 016's ECO stage routed the whole block again from a new global route, so the wires that its setup repair had been timed on were gone: setup before the threshold swaps went from -30.5 ps (the extraction repaired on) to -52.8 ps, and the data slew misses at SS from 2,283 to 2,935.
     - The stage routes again only the nets that it changed, and the scan enable nets, on whose pins the detailed router otherwise stopped with DRT-1231 (twice in trial A of run 017); the other nets keep their wires and guides. A retry clears a net named by DRT-1231, and after three stops the whole block is routed on the kept guides.
     - run 017: the route ended with 0 violations in five passes (36.1 minutes for the stage), setup before the swaps -29.4 ps (run 016: -52.8); routing, DRC and LVS pass at sign-off (trial C and run 017)
   * - E19
     - electrical
     - Run 016's routed database has 2,283 data pins over 60 ps at SS on 543 nets; 537 drivers are buffers, whose own output slew is about 30 ps, and the median net has 9 sinks over 51.8 um. The wire sets the slew.
     - The ECO stage splits every data net with a sink over 54 ps at SS whose driver is a buffer or an inverter by twins of the driver on the same input, two to four by the wire's part of the slew, each driver at the centre of its group; nets with one sink are not split, since a repeater there added 42 ps to the worst setup path (trial C).
     - run 017: 1,266 nets split with 1,269 buffers; data pins over 60 ps at SS in the flow's extraction 1,451 before the swaps and 1,166 after (run 016: 2,935 and 2,077 at sign-off). At sign-off 1,166 pins at SS (run 016: 2,077), 250 of them at twin inputs whose drivers' input nets the twins lengthen (worst 228.7 ps); the buffers take the final utilization to 55.2%, over the floorplan check's 3 points (open)
   * - E20
     - clocks
     - After run 016's leaf splits the upper nets of the cache's gated trees reached seven or eight leaf buffers over about 60 um; one read 83.7 ps at SS against 37.7 ps before, and the timer checks these pins against the data limit, so they were data slew misses too.
     - The ECO stage splits each clock net above the split leaves whose loads rose by half or more, to five or more, in two; a twin on a clock gate's output stays beside its driver (trial B put it at the far group's centre, and 81 ICGx1 outputs read up to 359 ps at SS).
     - run 017: 107 upper nets split; the clock tree report still fails: 789 clock pins over 40 ps at SS, worst 90.6 ps at a leaf twin's input (run 016: 774, worst 80.4 ps). Not analysed pin by pin; by reasoning, the halves of a net split beside its clock gate still reach leaves as far away as before (open)
   * - E21
     - electrical
     - In run 017's final database 813 of the 1,166 data pins over 60 ps at SS lie on the 218 nets that drive split drivers: the ECO moved each split driver and its twins to their groups' centres, so the driving net reached them up to 96 um away (``net218676``: 37.4 ps before the ECO, 129.9 ps after). The twins had their driver's cell, and their area took the final utilization to 55.2%.
     - Data twins have half their driver's drive. After the splits, each driving net's worst sink slew on the placement estimate, scaled by its own ratio of extraction to estimate before the ECO, must stay at or under 48 ps (or its extracted slew before, where higher); otherwise its split drivers go back to half of the way from their driver, then a quarter, then beside it.
     - run 018: 547 of 1,062 driving nets kept their drivers at the centres, 252 went back beside the driver; 268 data slew pins at SS at sign-off (run 017: 1,166), 44 of 269 at twin inputs in the ECO's extraction; final utilization 54.9%, the floorplan targets pass. Sizing up the twins whose nets read slow (run 019) took 12 more pins off but was taken back, since the threshold stage then undid its clock swaps and the clock group failed
   * - E22
     - slack
     - Run 017's setup and hold repairs in the ECO read the extraction alone, where the nets that the ECO made had no parasitics: hold at FF ended at -4.5 ps at sign-off. Reading the placement estimate and then the extraction again leaves the changed nets with stale sections, and a SPEF file read without a net drops its estimate (trials outside the flow).
     - The stage writes the estimate as SPEF and ``flow/spef_merge.py`` puts the changed nets' sections in place of their extracted ones, matching names with their escapes removed; a listed net that the estimate lacks, or an old one that the extraction lacks, stops the stage (``make spef-merge-fault``).
     - run 018: hold passes at every corner in both modes (+3.9 ps at FF, +21.2 ps at SS) with 227 hold buffers (run 017: 411)
   * - E23
     - slack
     - Run 017's worst setup path (bank 2's SRAM read to bank 3's dequeue compare, -27.3 ps) lost about 40 ps in a split (an INVx4 driving a twin 96 um away through 25.4 fF) and went through three repeaters within 1 um of each other and five within 1.5 um.
     - The pull-back of E21, and buffer removal in the ECO's setup repair.
     - run 018: the dequeue compare paths pass; setup -1.2 ps at SS on 1 endpoint, an input port's path to a clock gate's enable (run 017: -27.3 ps on 9). The repair ended at +10.3 ps on the session's parasitics and the extraction after the route read -7.8 ps before the threshold swaps; twice the margin, tried in run 019's first start, left the repair at -32.0 ps, and was taken back
   * - E24
     - clocks
     - In run 017, 54 ICGx1 outputs drove their buffer and its twin beside them, 9 um of net, at up to 76 ps at SS.
     - The ECO sizes a clock gate up through the tree stage's sizes while its output net reads over 34 ps at SS on the scaled estimate.
     - run 018: 90 gates sized up; clock tree report 688 clock pins over 40 ps at SS (run 017: 789), now led by the upper nets of the gated trees, each driving four leaf buffers over about 70 um (open)
   * - E25
     - electrical
     - In run 018's final database 133 of the 269 pins over 60 ps at SS were on 49 clock nets of the cache's gated trees above the leaves: a clock gate's buffer and its twin stood beside the gate, and each drove four leaf buffers over about 110 um of M5 to M7 (up to 96.4 ps). On that database the placement estimate read such nets high (a median 0.84 of the extraction over 187 nets).
     - Both drivers of a split net on a gate's output move to their groups' centres; the gate is sized for the longer net, and where the largest gate still reads over 34 ps the drivers go back towards it while the gate's net is further over its target than theirs over 48 ps.
     - run 020: 11 pins on 5 such nets at SS in the flow's extraction; data slew pins at SS at sign-off 268 to 142; clock tree report 688 to 231 pins over 40 ps at SS (still open)
   * - E26
     - electrical
     - In run 018's final database the extraction of the 52 data nets over the limit read a median 1.50 times their placement estimate, up to 3.3 times (``net218617``: 133.4 ps against 40.5 ps; its own ratio before the ECO moved its loads was 1.15), and 34 of them read under 48 ps on the estimate, where the pull-back had left them.
     - A driving net is scaled by at least 1.5 in the pull-back. A second ECO pass on the first pass's extraction was tried for the nets still over.
     - run 020: 456 driving nets with their drivers back beside the driver (run 018: 252); still 71 pins on 23 driving nets at SS. Run 021's second pass split 110 data nets and took the flow's count from 276 to 304 pins, 212 at sign-off in run 022; its data splits were dropped, and run 023 read 181 at sign-off. Open: the estimate needs a calibration to the extraction that depends on the wire's length and layers
   * - E27
     - slack
     - The port budgets count from the register clock pin nearest the mean clock arrival (``at_mean_arrival``), chosen when the SDC is read. The ECO and threshold stages read the SDC before the extraction, on wireless clock nets; sign-off reads it after its own. In runs 018 and 020 the path from ``egr_desc_ready`` to an egress clock gate's enable kept its LVT cells, read as met in the flow, and missed by 1.2 and 0.1 ps at sign-off.
     - Both stages read the SDC again on the extraction, and the extraction after it.
     - run 022 (threshold stage): the input budgets count from a pin 480.2 ps late (sign-off: 477.9 ps), the path's seven cells are SLVT and it passes at sign-off; run 023 (both stages): the one setup miss at sign-off is a dequeue compare path at -1.1 ps
   * - E28
     - clocks, slack
     - Run 020 left two register clock pins at 42.5 ps at TT (the leaf nets below the moved gate buffers) and one scan input at -2.2 ps of hold at FF; the ECO repairs hold before its route, and the route moves it by a few ps.
     - A second ECO pass on the first pass's result and extraction: leaf splits, gate buffers, setup and hold repairs (``9_fix2.odb``).
     - run 022: clock slew at TT 31.5 ps, the clock group passes; hold at FF -0.8 ps on one scan input. Run 023 (second pass without data splits, the SDC read on the extraction): the clock group and hold pass (+3.4 ps at FF); the clock tree report's flop spread at SS read 73.6 ps (run 022: 52.7 ps), not yet traced (open)
   * - E29
     - clocks, slack
     - Run 023's threshold stage undid its 134 clock swaps (late arrival spread at SS 79.4 to 57.4 ps) for a hold change at FF under 0.05 ps, and the flop spread at sign-off read 73.6 ps; its slew swaps looked at the leaf clock nets only, while all 288 clock pins over 40 ps at SS were on the nets above them; and the port budgets stayed on the clock pin chosen before the swaps moved the arrivals.
     - The stage swaps the driver of every clock net over 38 ps at SS, keeps its clock swaps where hold stays within 0.5 ps of its value before them and above 1 ps, and reads the SDC again after them.
     - run 024: 177 clock swaps kept; flop spread 49.4 ps at SS (passes); clock pins over 40 ps at SS 288 to 180 (still open: wire-bound nets of the gate buffers); setup +1.9 ps and hold +3.8 ps at sign-off, the slack group passes
   * - E30
     - electrical
     - After run 024, 87 of the data pins over 60 ps at SS had over half of their slew at the driver's own output (BUFx3 twins of data splits among them), and 63 were behind BUFx24 drivers, which no size helps; run 021's second-pass data splits at the groups' centres had made their driving nets slow.
     - The second ECO pass sizes up the drivers of data nets over 54 ps at SS while the scaled estimate reads over 48 ps, within their input nets' limits, and splits in place the nets whose driver is the largest of its family. A wide clock rule (run 025) and kept scan enable wires (run 026) were tried and taken back; the stage now stops on any violation its route leaves.
     - run 028: data slew pins 140 at SS, 100 at TT, 102 at FF (run 024: 173, 100, 92), worst 88.0 ps (100.5); setup +10.8 ps, hold +7.5 ps at FF; sizing alone (run 027) gave 159, 128, 129 (open)
   * - E31
     - serious
     - Queue 77 cached and fed by the writer back to back, each notified cell requested at once, the reader ready: a request that reached the old tail just after the next element was appended was replayed while the old tail's link write waited in the append pipeline, and so was a request that had found the queue empty when an append landed before its decision; 235 of 1,733 requests came after t + 7, the worst after 17 cycles. Queue 95 requested in cycle 0 with an append, queue 96 in cycles 1 to 6: all seven descriptors came 12 cycles after their requests.
     - Appends are merged into the walk states of the requests in flight, as into the entry; a request that read no cell and then met the element that the entry expects next is answered kind 2 (it was made before the element's notice); the decision hands out a cell whose link write still waits, with the forwarded entry, and the release port holds that cell until the write has entered its bank.
     - ``latency`` (cases C10 and C11, appended traffic on four queues with six cached queues behind, every request bounded by 7); ``reserve`` (case C14, a release of the old tail held while its link write waits; the run fails with the hold removed); ``ecc`` (case C13, whose state no bench run reaches since 6da1726 corrects the follower's pointer); case C15 in ``latency`` (a request made before the notice, one to three behind a request on the tail, with the append in that request's stage 4: the pipeline model's ``pipeline_stale_tail`` counterexample, which fails the run when stage 5's tail flag is not cleared); pipeline model (``pipeline_no_release_hold`` and ``pipeline_stale_tail`` fail as expected); on the RTL before the change the ``latency`` run gives 24 cycles
   * - E32
     - serious
     - Queue 380, empty, requested in every cycle while the writer sends packets of up to 20 cells to queues 381 and 382: no cell offered for over 3,000 cycles with 8,156 cells free, and a link write waited over 3,000 cycles, because every request that followed one to the same queue claimed all four banks, even with nothing to read. A queue of 3,000 cells requested in every cycle held a link write through its whole drain.
     - Only a pointer from the cache entry claims its bank. A late dequeue read takes the macro and displaces the access that the bank granted in that cycle into the bank's retry register, which goes first later and forwards a held write to dequeue reads. A bank stops its own accesses only in the cycles that a dequeue read lands on it.
     - ``unicast`` (an empty queue, two empty queues in turn, and a 3,000-cell queue, each requested in every cycle beside the writer: worst link write wait and offer gap 0 cycles, bound 64); on the RTL before the change 2,980 and 1,463 cycles
   * - E33
     - medium
     - With E32, a writer that builds four packets at once and takes the offered cells for them in turn gives each packet the cells of one bank. A queue of such cells requested in every cycle reads that bank in every cycle, so its write queue fills with the free-list writes of the released cells and, since the write ports take the readies of all four banks together, every link write waits for as long as the stream reads there (2,048 cycles at most).
     - None in the RTL. A single-ported bank read in every cycle has no cycle left, and giving one to its writes would delay the dequeue past t + 7. The interface states the exception.
     - found by working the case through the specification; case C14 in ``reserve`` holds the write lanes this way for up to 40 cycles, and no run measures a long stream of one bank's cells
   * - E34
     - medium
     - A request follows one on the same queue with the next pointer, end of packet and copy bits of that request's raw read. A corrected error in those bits makes its prediction wrong, and the replay delays it and every younger request by five cycles or more, so such requests miss t + 7 although the requirements include single-bit correction in the seven cycles. With E31, such a request that read no cell and then met an append could also have been answered kind 2 after the scheduler had counted it.
     - The follower's bank pointer from the macro data is corrected in its own cycle by ``qm_qe_follow`` (section Follower pointer of the queue engine specification). The successor is formed from the raw word as read and with its select bit inverted, and the flips from the word's syndrome, each one AND of three syndrome bits, pick one and correct the field last. Each link bank registers its own macro address and the entries that may match it, compares in the data cycle, and sends the macro data, the forwarded entry and the match flag apart. The pointer from a forwarded entry is its plain successor, and the flag picks it at the end, so the dequeue loop ends at the macro pins and the banks' address flops. A forwarded entry has an error only from a configuration ``link_write`` with flips. Such a write holds the next configuration request until it reaches its macro, so its cell and clean data word stay in the configuration registers, and while it is its cell's newest write a forwarded read of that cell takes the clean word for the follower's successor (ec1f42c). The walk state carried into stage 4 follows the word that the read took, the macro data with the follower's own flips or the forwarded entry as it is, so the decoder feeds stage 5 alone (62ba424). The kind 2 answer after an append needs the appended element to be the cell that the entry expects next, and any other such request is replayed.
     - case C16 in ``latency`` (a single-bit error in each code bit of a read that a follower's pointer comes from): 7 cycles at fae6d36 and at 62ba424 in the sign-off function group (12 of 12 runs pass, coverage and mutants pass), 17 on the RTL of 9a5d3a1; cases C17 and C18 in ``latency`` (a follower whose read ahead is forwarded with an error from the write queue or the retry register, C18 on the 28-cell chain of one bank): 12 cycles on 62ba424, 7 on ec1f42c in the sign-off function group (15 of 15 bench items, coverage and mutants pass), ``FIGURE deq_latency_cycles 7``; ec1f42c's layout has not been timed yet (run 040); on 05b436c its copy walk trial on end of packet was answered kind 2, which fae6d36 mends; ``make follow-proof`` (every walk state, word from the macro and single-bit error) and ``follow-proof-fault``; ``ecc`` (case C13, written for the replay of such a request). Run 037 placed 05b436c with the dequeue loop at +10.4 ps to a macro address and +27.4 ps from the banks' dequeue address flops (``data_deq_addr``) after the repair stage, the worst path of the design +1.0 ps at the ``s4_walk`` flops, planned utilization 52.9%. These forms failed there after the repair stage. One dequeue address flop set shared by the four banks, as synthesis merged it (6da1726), read -324.3 ps, about 300 ps of it wire. The bank's select of the forwarded entry over all 39 bits (bead0b6) read -86.8 ps, with about 160 ps in the select's fanout tree. The forwarded entry's own syndrome in the follower's correction (fdab00a) read -132.1 ps. The flag's select of the raw word ahead of the successor forms (9a33e69) read -64.2 ps.
   * - E35
     - electrical, slack
     - On the RTL of 9a5d3a1 (88,573 placed cells in the same die), the first ECO pass's route with kept wires stalled at 4,016 and 2,282 violations (runs 029, 030); with the cache square's data nets left to the second pass, sign-off read 1,161 data slew pins at SS (run 031); the threshold stage's hold floor undid clock swaps that improved hold, and the flop spread read 98.7 ps; one shift path of the cache read -1.4 ps of hold at FF after the second pass's route (run 032).
     - The first pass routes every net on the guides, the second falls back to that after eight passes with kept wires; the cache square's nets are split in the first pass again; the floor undoes clock swaps only where they make hold worse; a hold stage on the routed database follows the threshold stage.
     - run 033: SIGNOFF OPEN, electrical only; setup +6.1 ps, hold +5.3 ps at FF, flop spread 55.5 ps; data slew pins 858 at SS, 699 at TT, 659 at FF, worst 153.4 ps, most in the cache region (open)
   * - E36
     - electrical
     - After run 033's hold stage, 300 data nets had sinks over 60 ps at SS, 202 of them driven by BUFx24, most with 80 to 160 um of wire at 1.5 times their half-perimeter: the wire, not the driver, set their slew, and the second ECO pass's sizing cannot shorten it.
     - A slew stage after the hold stage puts a BUFx12f halfway between the driver and the slow sinks of each such net more than 25 ps from a setup miss, and routes only the repeaters' nets; it runs three times, each on the extraction of the pass before.
     - run 036: data slew pins 140 at SS, 109 at TT, 102 at FF, worst 135.1 ps (run 028: 140, 100, 102, worst 88.0 ps); setup +3.6 ps, hold +6.2 ps at FF; the pins left lie on clock nets above the leaves and on nets within the setup floor (open)

Floorplan and clock plan
------------------------

The new floorplan and the clock plan of the specification (sections Size,
Macros, Pins, Power grid and Clock tree, with ``flow/floorplan.tcl`` and
``flow/settings.tcl``) were read against the requirements before the first
run of them, by a reader who had no part in them. The reading did not cover
the interface document, the constraints, the floorplan check or the clock
tree script, which was being written at the time. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 5 8 45 42

   * - case
     - severity
     - failing case
     - outcome
   * - F1
     - high
     - The dequeue loop from one bank's read data to every bank's compare takes the skew between the two link channels in full, and with 60 ps of skew at the flops it could lose about 70 ps more than at placement.
     - The channels have ribs of their own on one backbone, balanced to the same arrival. Run 010 still fails on this loop after the tree (-128 ps, from -111 ps placed).
   * - F2
     - high
     - If clock gates shared leaf nets with flops, the clock layer share would count those nets' low-layer wire, which the router routes like signals.
     - Every gate hangs on its zone's rib, so the nets that the share counts are those that the router gives M5 to M7. Not yet measured on a routed database.
   * - F3
     - medium
     - The die was 512 um2 under the 64,000 um2 limit, and the floorplan stage did not stop above it.
     - The stage stops above the limit, seen once on a lowered limit (``FLOW FAIL: die 297.6 x 213.8 um is 63649 um2, above 63000``).
   * - F4
     - medium
     - The cache region (7,630 um2) holds only the cache itself at the placement density.
     - The append pipeline and the port flops spill into the strip north of the spine, as the specification now says.
   * - F5
     - medium
     - 83,084 placed cells against the planned 50,000.
     - The cell count by unit is in the specification and the miss stays open.
   * - F6
     - low
     - Pin and track counts, the scan band size, the core height and the longest clock run were misstated.
     - Corrected.
   * - F7
     - low
     - A comment claimed that the floorplan stage checks the macro halos.
     - Corrected.
