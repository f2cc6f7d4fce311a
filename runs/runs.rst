Runs
====

One row per run that decided something. Timing is setup at SS, 0.63 V,
100 C with the aging derate and 5% OCV, ideal clocks, unless a row says
otherwise. Hold is not timed before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS, ps
     - TNS, ns
     - hold
     - overflow
     - DRC
     - cell area, um2
     - record
   * - 001
     - 64 and 40 entries
     - synthesis
     -
     -
     -
     -
     -
     - 9,840 (64), 8,160 (40)
     - first synthesis and the entry count
   * - 002a
     - 64 entries
     - global placement, no repair
     - -8,693
     - -30,328
     - not timed
     - not routed
     - not routed
     - 11,119 before repair
     - first placement with repair
   * - 002b
     - 64 entries
     - ``repair_design`` with the scan enable tree
     - -2,158
     - -2,880
     - not timed
     - not routed
     - not routed
     - 15,097
     - first placement with repair
   * - 003
     - 40 entries, restructured RTL
     - synthesis and unplaced timing; repair stalls
     - -635 (engine), -563 (store), unplaced
     -
     - not timed
     - not routed
     - not routed
     - 8,580
     - shorter logic paths, and a repair stage that stalls
   * - 004
     - 40 entries, restructured RTL
     - detailed placement (clean checkout of 281a79d)
     - -745
     - -161
     - not timed
     - not routed
     - not routed
     - 31,359 with macros (85,429 cells)
     - placement repair in minutes, and the restructured RTL placed
   * - 005
     - 40 entries, restructured RTL
     - clock tree; global route with overflow
     - -711 (after the tree, density 0.55)
     - -411
     - -134 ps, -6.7 ns (flow, both corners)
     - 3,831 to 14,983 after 5 iterations
     - not routed
     - 32,698 with macros
     - first pass through the clock tree and global route
   * - 006
     - 40 entries, restructured RTL
     - detailed route (11 passes); stopped in fill
     - -793 (global route)
     - -380
     - +10 ps after repair (flow, both corners)
     - 0 after 46 iterations
     - 5,946 (router, after 11 passes)
     - not measured
     - global route without overflow, and detailed routing
   * - 007
     - 40 entries, synthesis with ``memory -nowiden``
     - detailed route, stopped in pass 9 of 11 (clean checkout of 2d87fb5)
     - -751 (placed), -1,056 (global route)
     - -260 (placed), -1,777 (global route)
     - some endpoints left inside the margin at global route (RSZ-0064)
     - 47 after 100 iterations, in the tables' channel
     - 15,333 (router, after pass 8)
     - 32,871 with macros (99,489 cells at global route)
     - the tables' channel: overflow and violations there; blockage added
   * - 007b
     - as 007, channel without rows under a blockage
     - global route (flow of af92673, 6 threads)
     - -606 (placed), -968 (global route)
     - -253 (placed), -422 (global route)
     - -43 ps after the route stage's repair (RSZ-0064)
     - 0 after 19 iterations
     - not routed
     - 33,127 with macros at global route
     - the channel empties and global route converges
   * - 008
     - as 007b
     - whole sign-off run on the final database (clean checkout of ef40772)
     - -606 (placed), -968 (global route), -999 (final, extracted)
     - -253 (placed), -422 (global route), -448 (sign-off)
     - -107 ps at SS, -62 ps at FF (sign-off)
     - 0 after 19 iterations
     - 3,842 (router, after 11 passes); 256 shorts in LVS
     - 33,127 with macros (102,044 cells)
     - first whole run; violations around the tables
   * - 008p
     - as 007b, threshold swap pass in repair
     - global route (clean clone of 0fea388, 8 threads; placed alike in a scratch clone at 4)
     - -552 (placed), -617 (after the tree), -957 (global route)
     - -87 (placed), -222 (after the tree), -421 (global route)
     - not read
     - 0 after 22 iterations
     - not routed
     - 33,245 with macros at global route (88,106 placed cells)
     - threshold swap over every failing endpoint
   * - 009a
     - as 008p, a strong driver on every net over 40 um before slew repair
     - detailed placement (clean clone of 2b20f29, 8 threads)
     - -346 (placed)
     - -54 (placed)
     - not timed
     - not routed
     - not routed
     - 31,905 with macros (83,546 placed cells)
     - repeater chains of slew repair
   * - 009b
     - ECO build (dequeue bank claim), flow of 009a
     - detailed placement (clean clone of 354fdf1, 8 threads)
     - -441 (placed)
     - -67 (placed)
     - not timed
     - not routed
     - not routed
     - 31,838 with macros (83,078 placed cells)
     - only the dequeue loop still fails
   * - 009c
     - ECO build, 24 um channels, timing-driven placement, core for 45% growth, repair after legalization
     - global route (clean clone of 9a7e7bc, 8 threads, rebuilt from global placement with db0c8c4)
     - -32 (placed), -100 (after the tree), -527 (global route)
     - -0.28 (placed), -4.6 (after the tree), -299 (global route)
     - +10 ps at FF after the tree's repair (8,070 hold buffers)
     - 33 units left after 72 minutes, at the tail table's corner with bank 0
     - not routed
     - 31,867 with macros (83,084 placed cells), 52.0%
     - placed within the -62 ps target
   * - 010a
     - RTL before review row E2, new floorplan, stock tree from the middle of the north edge
     - global route (clone of 466f01d, 6 threads)
     - -89 (placed), -266 (after the tree), -320 (global route)
     - -3.1 (placed), -9.8 (after the tree), -47 (global route)
     - repaired after the tree (setup skew 362 ps in the stage report)
     - none, in 832 s
     - not routed
     - 82,553 placed cells, 51.6%
     - the tables' column routes clean at global route
   * - 010
     - current RTL, new floorplan, fishbone clock, repair on the router's parasitics
     - global route (clean clone of 8322b89 to placement, then dc1b70e and 267b426, 8 threads)
     - -111 (placed), -128 (after the tree), -169 (global route)
     - -4.6 (placed), -6.3 (after the tree), -19.4 (global route)
     - +9.8 ps at FF, +16.8 ps at SS at global route (7,983 hold buffers at the tree)
     - none
     - not routed
     - 82,634 placed cells, 51.8%; 92,665 after the tree
     - runs/010
   * - 011
     - current RTL, new floorplan, fishbone clock, scan restitched by leaf
     - whole ``make signoff`` (clean clone of 76b52f2, 8 threads)
     - -111 (placed), -146 (after the tree), -170 (global route), -173 (extracted)
     - -4.6 (placed), -7.2 (after the tree), -17.6 (global route), -15.6 (sign-off)
     - +7.6 ps at FF, +11.3 ps at SS at sign-off
     - none
     - 162 router violations, 658 markers in six rules, 14 shorts, all east of the head table
     - 32,985 um2 with the macros, 91,246 cells, 53.7%
     - runs/011; the tree stage's scan restitch broke equivalence (fixed in 96a51a2)
   * - 012
     - own forwarding network for the dequeue read, tie cell per constant load, slew margin on the router's parasitics
     - ``make signoff`` (clean clone of 43b4dd7, 8 threads), stopped at global route
     - +2.6 (placed), -89 (after the tree), -75 (global route, before its repair)
     - 0 (placed), -2.2 (after the tree), -4.3 (global route)
     - met with the 10 ps margin after the tree (3,000 hold buffers)
     - none
     - not routed
     - 84,593 placed cells, 52%
     - runs/012
   * - 013
     - latest mark in the link banks' forwarding, die limit binding, slew margin ahead of the route, threshold-voltage swaps on the routed database
     - whole ``make signoff`` (clean clone of b115f71 to placement and the tree, b1de878 from global route, 73bdfc6 from the swap stage; 8 threads)
     - +2.3 (placed), -12.5 (after the tree), -14.2 (global route), -21.0 (sign-off, after the swaps)
     - 0 (placed), -0.11 (after the tree), -0.14 (global route), -0.095 (sign-off)
     - +9.3 ps at FF, +16.2 ps at SS at sign-off
     - none
     - 324 router violations, 643 markers in three rules, 45 shorts, all at the queue cache
     - 33,388 um2 with the macros, 93,995 cells, 54.0%
     - runs/013; equivalence, gate simulation, power and IR drop pass
   * - 014
     - density screen over the queue cache in global placement, 30 router passes, setup margin on the router's parasitics, scan output buffers at their pins
     - whole ``make signoff`` (clean clone of 5c9a299, 8 threads, 2 h 12 min)
     - +1.5 (placed), -14.3 (after the tree), -12.3 (global route, func), -18.7 (sign-off, after the swaps)
     - 0 (placed), -0.03 (after the tree), -0.15 (global route, func), -0.084 (sign-off)
     - +9.3 ps at FF, +20.4 ps at SS at sign-off
     - none
     - 0 router violations (six passes), 623 markers of M6.W.2 from the power grid's via stacks, LVS passes
     - 33,559 um2 with the macros, 95,141 cells, 54.3%
     - runs/014; timing model passes; clock slew, flop spread, data slew and the clock layer share open
   * - 015
     - release 1.0: five-cut M5 to M8 via stacks in the power grid
     - whole ``make signoff`` (clean clone of 50dcf76, brought to 8524711 before sign-off; 8 threads, 2 h 11 min)
     - +1.5 (placed), -14.3 (after the tree), -18.8 (global route, func), -19.9 (sign-off, after the swaps)
     - 0 (placed), -0.03 (after the tree), -0.09 (global route, func), -0.025 (sign-off)
     - +9.4 ps at FF, +18.9 ps at SS at sign-off
     - none
     - routing, DRC and LVS pass
     - 33,556 um2 with the macros, 95,114 cells, 54.3%
     - runs/015; SIGNOFF OPEN (slack, clocks, electrical); clock layer share 91.0% and flop spread 72.4 ps fail
   * - 016
     - ECO on the routed database's extraction (leaf clock splits, setup and hold repair, the block routed again), SLVT clock swaps for slew and spread in the threshold-voltage stage
     - whole ``make signoff`` (clean clone of ef02a5b, brought to 78627c1 at global route and 0ab8d48 in the ECO stage; stopped after the first ECO pass, restarted from the ECO stage at ce24e9f; 8 threads)
     - +1.5 (placed), -14.3 (after the tree), -18.8 (global route, func), -52.8 (after the ECO's route), -27.9 (sign-off, after the swaps)
     - 0 (placed), -0.03 (after the tree), -0.09 (global route, func), -0.056 (sign-off)
     - +3.5 ps at FF, +11.4 ps at SS at sign-off
     - none
     - routing, DRC and LVS pass
     - 33,478 um2 with the macros, 96,058 cells, 54.6%
     - runs/016; clocks pass (row to be removed), slack and electrical open; flop spread 53.6 ps passes, clock tree report fails on 774 clock pins over 40 ps, clock layer share 91.0%
   * - 017
     - ECO splits of data nets and of the upper clock nets on the extraction, route of the changed nets only (trials A to C before it)
     - ``make signoff`` of 8e2d2fe on run 016's outputs up to the detailed route (same inputs; 8 threads)
     - -30.5 (routed, before the ECO), -29.4 (after the ECO's route), -27.3 (sign-off, after the swaps)
     - -0.144 (sign-off)
     - -4.5 ps at FF on 1 endpoint, +1.8 ps at SS at sign-off
     - none
     - routing, DRC and LVS pass
     - 33,836 um2 with the macros, 97,369 cells, 55.2%
     - runs/017; slack and electrical open (1,166 slew pins at SS); floorplan targets fail on utilization, clock tree report (789 pins over 40 ps at SS) and clock layer share (90.2%) fail
   * - 018
     - ECO: data twins at half drive, split drivers pulled back by the slew of the net that drives them, clock gates sized for their output slew, repairs on the extraction with the changed nets' estimate merged in, buffer removal in the setup repair
     - ``make signoff`` of e8307b7 on run 016's outputs up to the detailed route (same inputs; 8 threads; the final stage run twice after a full disk)
     - -30.5 (routed, before the ECO), -7.8 (after the ECO's route), -1.2 (sign-off, after the swaps)
     - -0.001 (sign-off)
     - +3.9 ps at FF, +21.2 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 33,676 um2 with the macros, 97,174 cells, 54.9%
     - runs/018; slack (1 endpoint, -1.2 ps) and electrical (268 slew pins at SS) open; floorplan targets pass; clock tree report (688 pins over 40 ps at SS) and clock layer share (90.4%) fail
   * - 019
     - ECO of run 018 with half-drive twins sized up where their nets read slow (first start also with twice the setup margin, stopped at -32.0 ps in the repair); taken back
     - ``make signoff`` of 19fef0c on run 016's outputs up to the detailed route (same inputs; 8 threads)
     - -30.5 (routed, before the ECO), -2.9 (after the ECO's route), -3.9 (sign-off)
     - -0.008 (sign-off)
     - +6.2 ps at FF, +22.2 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 97,174 cells, 54.9%
     - runs/019; SIGNOFF FAIL: clocks (1 register clock pin at 40.2 ps at TT, the clock swaps undone for hold); slack (3 endpoints) and electrical (256 slew pins at SS) open; flop spread 92.0 ps fails
   * - 020
     - ECO: the buffers on clock gates' outputs at their groups' centres, gates sized and buffers pulled back on the estimate; driving nets scaled by at least 1.5; threshold swaps on paths under 10 ps
     - ``make signoff`` of 53b87f3 on run 016's outputs up to the detailed route (same inputs; 8 threads)
     - -30.5 (routed, before the ECO), -2.7 (after the ECO's route), -0.1 (sign-off, after the swaps)
     - -0.000 (sign-off)
     - -2.2 ps at FF on 1 endpoint (a scan input), +19.9 ps at SS at sign-off
     - none
     - routing, DRC and LVS pass
     - 97,093 cells, 54.9%
     - runs/020; SIGNOFF FAIL: clocks (2 register clock pins at 42.5 ps at TT); slack (setup -0.1 ps, hold -2.2 ps at FF) and electrical (142 slew pins at SS, run 018: 268) open; clock tree report 231 pins over 40 ps at SS (run 018: 688); clock layer share 90.7%
   * - 021
     - ECO: a second pass on the first pass's extraction (data nets over 58 ps, leaf clock nets, gate buffers), gate buffers over 48 ps moved to their loads; stopped in the views
     - ``make signoff`` of 190812d on run 016's outputs up to the detailed route (same inputs; 7 threads; a first start at 9448255 stopped at once on a make variable)
     - -30.5 (routed, before the ECO), -3.8 (after the first pass's route), -6.3 (after the second pass and the swaps, flow's extraction)
     - not signed off
     - -1.5 ps at FF with ``scan_en`` free (flow's extraction)
     - none
     - detailed route 0 violations in both passes
     - not measured
     - runs/021; 304 data slew pins at SS after the second pass (276 before it), 212 after the swaps; its ECO outputs went on in run 022
   * - 022
     - run 021's ECO outputs with the threshold-voltage stage reading the SDC on the extraction
     - ``make signoff`` of 50b4210 from the threshold-voltage stage on run 021's outputs up to ``9_fix2.spef`` (7 threads)
     - -6.3 (sign-off, after the swaps)
     - -0.013 (sign-off)
     - -0.8 ps at FF on 1 endpoint (a scan input), +21.9 ps at SS at sign-off
     - none
     - routing, DRC and LVS pass
     - 97,254 cells, 54.9%
     - runs/021; SIGNOFF OPEN: slack (setup -6.3 ps on 2 endpoints, hold -0.8 ps) and electrical (212 slew pins at SS) open; clocks pass; clock tree report 298 pins over 40 ps at SS; clock layer share 90.1%
   * - 023
     - ECO: the second pass without data splits; the SDC read again on the extraction in both passes
     - ``make signoff`` of 8836287 on run 016's outputs up to the detailed route (same inputs; 7 threads)
     - -30.5 (routed, before the ECO), -5.6 (after the first pass's route), -1.1 (after the second pass and the swaps, flow's extraction), -1.1 (sign-off)
     - -0.001 (sign-off)
     - +3.4 ps at FF, +23.6 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 97,134 cells, 54.9%
     - runs/023; SIGNOFF OPEN: slack (setup -1.1 ps on 1 endpoint) and electrical (181 slew pins at SS) open; clocks and hold pass; clock tree report fails (flop spread 73.6 ps at SS, 288 pins over 40 ps); clock layer share 90.5%
   * - 024
     - ECO: the threshold stage swaps the drivers of every clock net over 38 ps at SS, keeps its clock swaps within 0.5 ps of hold, and reads the SDC again after them
     - ``make signoff`` of b0b532f from the threshold-voltage stage on run 023's outputs up to ``9_fix2.spef`` (7 threads)
     - -1.1 (before the swaps, flow's extraction), 0.0 (after them), +1.9 (sign-off)
     - 0 (sign-off)
     - +3.8 ps at FF, +22.1 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 97,134 cells, 54.9%
     - runs/024; SIGNOFF FAIL only on the slack group's pending row, which nothing failed under (removed): slack passes; electrical (173 slew pins at SS) open; clocks and hold pass; clock tree report: flop spread 49.4 ps at SS passes, 180 clock pins over 40 ps fail; clock layer share 90.5%
   * - 025
     - ECO second pass: data net drivers sized on the first pass's extraction, upper clock nets over 40 ps routed under a rule of twice the width and spacing on M5 to M7
     - ``make signoff`` of abccfba from the second pass on run 023's outputs up to ``9_fix.spef`` (8 threads); stopped in the second pass's detailed route
     - -5.6 (before the second pass), -4.5 (after its sizing, changed nets on the estimate)
     -
     - not timed after the route
     - none
     - detailed route 32,688 violations, 7,952 and 6,373 after two more passes (run 023: 7,996, 682, 225, 2, 0): stopped
     - not measured
     - runs/025; 213 drivers sized, 104 clock nets under the wide rule; the rule was turned off
   * - 026
     - ECO second pass: the wide rule off; the scan enable nets that the pass does not change keep their wires
     - ``make signoff`` of e20eba8 from the second pass on run 023's outputs up to ``9_fix.spef`` (8 threads); stopped in the GDS step
     - -3.2 (before the swaps, flow's extraction), 0.0 (after them)
     -
     - +8.3 ps at FF, +22.0 ps at SS (flow's extraction)
     - none
     - detailed route stopped with DRT-1231 on a kept SE net, then ended at 476 violations
     - not measured
     - runs/025; 224 data slew pins at SS before the swaps, 175 after, on a route with violations; the stage now stops on any violation its route leaves
   * - 027
     - ECO second pass: data net drivers sized on the first pass's extraction; scan enable nets routed again
     - ``make signoff`` of 99946c3 from the second pass on run 023's outputs up to ``9_fix.spef`` (7 threads)
     - -2.0 (before the swaps, flow's extraction), 0.0 (after them), +5.2 (sign-off)
     - 0 (sign-off)
     - +10.0 ps at FF, +22.0 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 97,135 cells, 55.0%
     - runs/025; SIGNOFF OPEN: electrical (159 slew pins at SS, 128 at TT, 129 at FF; run 024: 173, 100, 92); clock tree report: flop spread 49.4 ps passes, 183 clock pins over 40 ps; clock layer share 90.6%
   * - 028
     - ECO second pass: data nets whose driver is the largest of its family split in place, beside the sizing of run 027
     - ``make signoff`` of 6daabed from the second pass on run 023's outputs up to ``9_fix.spef`` (8 threads)
     - 0.0 (before and after the swaps, flow's extraction), +10.8 (sign-off)
     - 0 (sign-off)
     - +7.5 ps at FF, +22.0 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass
     - 97,173 cells, 55.0%
     - runs/025; SIGNOFF OPEN: electrical (140 slew pins at SS, 100 at TT, 102 at FF, worst 88.0 ps); clock tree report: flop spread 49.4 ps passes, 183 clock pins over 40 ps, worst 80.0 ps; clock layer share 90.6%
   * - 029a
     - dequeue mend, first form (3d8d2e5): the late dequeue read into each bank's retry flag and read strobes
     - ``make signoff`` of 3d8d2e5 from a clean clone (8 threads), stopped after placement
     - -140.8 (placed)
     - -2.4 (placed)
     - not timed
     - not routed
     - not routed
     - 88,824 placed cells
     - runs/029; the dequeue loop fails at the banks' forwarding flops and macro addresses
   * - 029
     - dequeue mend (9a5d3a1): the late dequeue read into one flop per bank
     - ``make signoff`` of 9a5d3a1 from a clean clone (8 threads), stopped by the first ECO pass
     - -0.05 (placed), -78.3 (after the tree), -54.7 (global route), -51.7 (extracted, before the ECO)
     - 0 (placed), -0.80 (tree), -2.06 (global route)
     - +5.4 ps at the routed database's extraction, before the ECO
     - none
     - 0 after the first detailed route; 4,016 after the first ECO pass's route, which stopped the stage
     - 88,573 placed cells
     - runs/029; stopped in the first ECO pass (its route check), no final database and no sign-off
   * - 030
     - as 029; the first ECO pass leaves data nets driven from inside the cache square to the second pass (c382f3b)
     - ``make signoff`` of c382f3b from run 029's outputs up to ``9_route.spef`` (12 threads), stopped by the first ECO pass
     - -51.7 (extracted, before the ECO), +10.3 (the ECO session's estimate after its setup repair)
     -
     - -18.1 ps in the ECO session before its hold repair
     - none
     - 2,282 after the first ECO pass's route, which stopped the stage
     - 88,573 placed cells
     - runs/029; 1,397 of the markers in the cache region; no final database and no sign-off
   * - 031
     - first ECO pass routes every net on the guides; the second pass routes with kept wires and falls back to that (3494799); cache square still left to the second pass
     - ``make signoff`` of 3494799 from run 029's outputs up to ``9_route.spef`` (12 threads)
     - 0.0 (after the swaps, flow's extraction), +9.7 (sign-off)
     - 0 (sign-off)
     - +0.6 ps at FF, +19.5 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass; first pass's route 42,131 to 0 in eight passes
     - 99,823 cells, 56.1%
     - runs/031; SIGNOFF FAIL: electrical (1,161 slew pins at SS, 948 at TT, 916 at FF, worst 116.3 ps, in both modes; the shift items had no pending row); clock tree report: flop spread 98.7 ps (clock swaps undone), 350 clock pins over 40 ps; clock layer share 91.1%; utilization 56.1%
   * - 032
     - as 031, with the cache square's data nets split in the first pass (9fba482) and the clock swaps' hold floor applied only where they make hold worse (88d556f)
     - ``make signoff`` of 9fa7ac7 from run 029's outputs up to ``9_route.spef`` (12 threads)
     - 0.0 (after the swaps, flow's extraction), +6.1 (sign-off)
     - 0 (sign-off)
     - -1.4 ps at FF in both modes at sign-off (one endpoint, a shift path of the cache), +15.6 ps at SS
     - none
     - routing, DRC and LVS pass; first pass's route 41,487 to 0 in eight passes
     - 100,610 cells, 56.2%
     - runs/031; SIGNOFF FAIL: slack (hold at FF), electrical (858 slew pins at SS, 699 at TT, 659 at FF, worst 153.4 ps); clock tree report: flop spread 55.5 ps passes, 247 clock pins over 40 ps; clock layer share 90.8%; utilization 56.2%
   * - 033
     - as 032, with the hold stage on the routed database after the threshold-voltage stage (769a007)
     - ``make signoff`` of 769a007 from run 032's outputs up to ``9_eco.odb`` (12 threads); sign-off read the pending rows of 1e08484
     - 0.0 (flow's extraction), +6.1 (sign-off)
     - 0 (sign-off)
     - +5.3 ps at FF, +15.6 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass; the hold stage's route of 6 nets ended clean
     - 100,613 cells, 56.2%
     - runs/031; SIGNOFF OPEN: electrical (858 slew pins at SS, 699 at TT, 659 at FF, worst 153.4 ps); clock tree report: flop spread 55.5 ps passes, 247 clock pins over 40 ps; clock layer share 90.8%; utilization 56.2%
   * - 034a
     - trial: the follower's bank pointer corrected in the cycle, syndromes formed beside each bank (``runs/034a_follow_syndrome.patch``)
     - ``make place`` of 4b8f6d2 with the patch (3 threads), the floorplan's utilization bound raised to 2 points
     - -62.4 on the dequeue loop (placed; 9a5d3a1: -0.05)
     -
     - not timed
     - not routed
     - not routed
     - planned utilization 53.0%
     - runs/034a; not taken further, the RTL keeps the raw bypass
   * - 034
     - as 033, with one pass of the slew stage after the hold stage (e6df9d5, setup floor 20 ps)
     - ``make signoff`` of e6df9d5 from run 033's outputs up to ``9_hold.odb`` (12 threads)
     - +1.5 (sign-off)
     - 0 (sign-off)
     - +6.5 ps at FF, +16.0 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass; the slew stage's route of 548 nets ended clean
     - 100,887 cells, 56.4%
     - runs/034; SIGNOFF OPEN: electrical (247 slew pins at SS, 174 at TT, 158 at FF, worst 181.0 ps); clock tree report: flop spread 56.0 ps passes, 245 clock pins over 40 ps; clock layer share 90.8%; utilization 56.4%
   * - 035
     - two slew passes, setup floor 25 ps (4b8f6d2); the bench with case C16
     - ``make signoff`` of 4b8f6d2 from run 034's outputs up to ``9_hold.spef`` (12 threads); sign-off read the pending rows of f0c14d8
     - +3.2 (sign-off)
     - 0 (sign-off)
     - +6.0 ps at FF, +16.1 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass; both slew passes' routes ended clean
     - 100,947 cells, 56.4%
     - runs/034; SIGNOFF OPEN: bench, coverage, mutants, gatesim, goals (the latency run, case C16), electrical (167 slew pins at SS, 121 at TT, 113 at FF, worst 135.1 ps); clock tree report: flop spread 55.3 ps passes, 245 clock pins over 40 ps; clock layer share 90.8%; utilization 56.4%
   * - 036
     - three slew passes (8b35c98)
     - ``make signoff`` of 8b35c98 from run 035's outputs up to ``9_slew2.odb`` (12 threads)
     - +3.6 (sign-off)
     - 0 (sign-off)
     - +6.2 ps at FF, +16.4 ps at SS at sign-off (passes)
     - none
     - routing, DRC and LVS pass; the third pass's route of 28 nets ended clean
     - 100,961 cells, 56.4%
     - runs/034; SIGNOFF OPEN: bench, coverage, mutants, gatesim, goals (the latency run, case C16), electrical (140 slew pins at SS, 109 at TT, 102 at FF, worst 135.1 ps); clock tree report: flop spread 55.5 ps passes, 246 clock pins over 40 ps, worst 96.3 ps; clock layer share 90.8%; utilization 56.4%
   * - 037, starts 1 to 4
     - the follower's pointer corrected in the cycle and the banks' compare in the data cycle, in four forms (6da1726, bead0b6, fdab00a, 9a33e69)
     - ``make signoff`` of each from a clean clone (12 threads), stopped after the repair stage
     - -324.3, -86.8, -132.1, -64.2 (placed, on the dequeue loop)
     -
     - not timed
     - not routed
     - not routed
     - planned utilization 52.8% to 53.0%
     - runs/037; each form's loop and what the next one changed
   * - 037, start 5
     - the forwarded entry's pointer as its plain successor (05b436c)
     - ``make signoff`` of 05b436c from a clean clone (12 threads), stopped in the global route when fae6d36 changed the decision
     - +1.0 (placed), -69.6 (after the tree; the loop -41.3)
     - -1.56 (after the tree)
     - repaired in the tree stage (2,633 buffers)
     - not reached
     - not routed
     - 89,227 placed cells
     - runs/037
   * - 037, start 6
     - the decision replays a follower misled by a forwarded entry with an error (fae6d36)
     - ``make signoff`` of fae6d36 from a clean clone (12 threads), stopped in the global route when 62ba424 changed stage 4
     - +2.2 (placed), -96.4 (after the tree), -104.4 (the global route's first setup pass)
     - -2.86 (after the tree)
     - repaired in the tree stage (2,528 buffers)
     - none
     - not routed
     - 89,362 placed cells
     - runs/037
   * - 037
     - the walk state of stage 4 follows the word that the read took (62ba424)
     - ``make signoff`` of 62ba424 from a clean clone (12 threads); running
     - -0.8 (placed), -60.4 (after the tree), -59.6 (global route)
     - -0.002 (placed), -1.24 (after the tree), -2.35 (global route)
     - repaired in the tree stage (2,847 buffers)
     - none
     - not yet routed
     - 89,379 placed cells, planned utilization 53.0%
     - runs/037
   * - 038
     - 62ba424 (clone of a951c12)
     - ``make signoff`` of a951c12 from a clean clone (12 threads), through the slew passes and the final database; stopped in the views with its session
     - -60.4 (after the tree), -59.6 (global route), -4.67 (hold stage, extracted), -23.45 (final report)
     - -2.35 (global route)
     - +6.03 at FF after the hold stage
     - none
     - 0 violations after every route
     - 34,876 um2 design area with the macros (56%)
     - runs/037
   * - 039
     - 62ba424 (clone of a0da184, setup stage of 2536c1c)
     - ``make signoff`` from a clean clone (12 threads) to the final database with the setup stage, then sign-off's slack group (3 cores)
     - -23.45 (before the setup stage), -4.84 (after it), -4.835 (sign-off, 1 endpoint)
     - -0.005 (sign-off)
     - +7.09 (sign-off)
     - none
     - 0 violations after every route
     - 34,876 um2 design area with the macros (56%)
     - runs/039
   * - 040
     - the follower takes a test write's clean data word (ec1f42c; clone of ed38b5c with the slew stage's setup check)
     - ``make signoff`` from a clean clone (10 threads); in the second ECO pass when recorded
     - +1.79 (placed), -71.22 (after the tree), -60.17 (global route), -74.8 (routed, extracted), -19.0 (first ECO pass, extracted)
     - -2.64 (global route)
     - +1.2 at SS after the first ECO pass
     - none
     - 0 violations after every route so far
     - 32,909 um2 placed (53%), 34,653 um2 after the first ECO pass (56%)
     - runs/040
