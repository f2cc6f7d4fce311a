Run 011: first detailed route of the current floorplan
=====================================================

The run is ``make signoff THREADS=8`` from a clean clone of commit 76b52f2
with an empty HOME, pinned to eight cores. It is the first build of the
current RTL, floorplan and clock tree to reach a routed database, a GDS,
the hand-off views and a whole ``signoff run``. Its placement and tree
match runs 010 and 010b exactly (-111.25 ps placed, -146.29 ps after the
tree), so the flow repeats at a fixed thread count.

.. image:: 011_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Setup at SS with the aging derate, on estimates up to the tree, on the
global router's parasitics at global route and on extracted parasitics for
the final database.

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - design area with the macros, utilization
   * - synthesis (63,145 cells)
     - 61
     -
     -
     -
   * - floorplan, power grid, scan
     - 13, 82, 10
     -
     -
     -
   * - global placement
     - 525
     - -2,487
     - -8,204
     - 27,884 um2, 45%
   * - repair, detailed placement (82,634 cells)
     - 111, 79
     - -111
     - -4.6
     - 31,816 um2, 52%
   * - clock tree (3,352 hold buffers)
     - 548
     - -146
     - -7.2
     - 32,569 um2, 53%
   * - global route (no overflow, 1,114,843 um)
     - 1,684
     - -170
     - -17.6
     - 32,985 um2, 54%
   * - detailed route, 11 passes, fill
     - 3,448
     -
     -
     -
   * - final database and extraction
     - 207
     - -173
     - -17.4
     - 32,985 um2, 54%
   * - GDS, hand-off views
     - 24, 599
     -
     -
     -

Detailed route went from 46,244 violations after pass 0 to 162 after pass
10 (14,001, 12,999, 2,513, 1,349, 720, 418, 303, 276 and 250 in between),
against 3,842 left by the old floorplan in run 008. Of the 162, 91 are
end-of-line keep-out, 24 end-of-line spacing, 17 shorts, 17 metal spacing
and 13 cut spacing. Every one lies within x 40 to 80 um and y 160 to
200 um, east of the head table in the queue cache region. That square holds
7,162 cells with 1,251 um2 of cell area in 1,600 um2 (78%), among them
1,047 BUFx12f and BUFx24 from the long-net drivers and the repair. The
picture shows the cache entries' gated clock nets crossing the same place.

Sign-off
--------

``SIGNOFF FAIL irsina_qm (not signed off): 17 passed; failed: gatesim,
equiv, rtl, power, ir; open: routing, drc, lvs, slack, clocks,
electrical``.

.. list-table::
   :header-rows: 1

   * - group
     - state
     - lines from the report
   * - lock, size, structure, design, bench, coverage, crossings, grid, placement, parasitics, corners, macros, mutants, exceptions, constrained, sdc, goals
     - pass
     - ``PASS  bench        15 of 15 items passed``
   * - equiv, rtl, gatesim, power, ir
     - fail
     - ``fail registers: 1028 of 12224 registers' next states differ from the synthesised netlist``; gate simulation ``reset and init: handshake outputs not low``; power and IR drop stop on the failing workload run
   * - slack
     - open
     - ``setup/func/SS: -0.1729 ns``, 440 of 25,205 endpoints, 15.55 ns in all, from ``u_queue.u_dequeue.s4_bank_raw[0]`` to ``u_store.u_bank0.data_deq_match[4]``; setup at TT +191 ps, FF +238 ps; hold +11.3 ps (SS), +13.2 ps (TT), +7.6 ps (FF) in both modes
   * - clocks
     - open
     - ``slew/func/TT: 61.935 ps (at most 40)``, 181 of 12,224 pins; port skew 33.6 ps at SS (at most 62.5)
   * - electrical
     - open
     - ``slew/func/SS: 5630 pins over``, 4,528 of them between 60 and 70 ps, worst the group table's ``wd_in[127]`` at 327 ps; capacitance passes at every corner
   * - routing, drc, lvs
     - open
     - 162 router violations; 658 rule markers in six rules (M6.W.2 633), all in the same square; 14 shorts

The project's own checks, on the same database: scan shift simulation
PASS, floorplan targets PASS (utilization 53.7% with the tree and hold
buffers, 91,246 cells), four-state reset FAIL (``sch_credit``,
``ing_cell_valid`` and ``egr_desc_valid`` unknown), clock layer share FAIL
(86.7% on M5 to M7; 1,903 um of 14,336 um on M2 to M4), clock tree report
FAIL (flop spread 81.8 ps at SS, 1,510 clock pins over 40 ps at SS, worst
123.8 ps below the H-tree root of tap ``west_11``), timing model check
PASS at SS and FF (every port figure within 4.35 ps of the flat block's).
The whole run took 189 minutes.

The scan restitch broke the netlist
-----------------------------------

The equivalence check was run with ``--only equiv`` on each stage's
database, from a scratch configuration that names that database: the
placed database passes and the tree database fails with the same 1,028
registers. In the egress entries, the gate enable of every entry reads
``u_egress.g_entry[5].value[60]`` in place of ``u_egress.wr_ptr[0]``. The
clock tree stage stitches the scan chains again by clock leaf, and it moved
each chain's scan output to the new last flop by moving the input of the
first buffer on the port's path. Where that buffer also drove functional
loads, they moved with it. Commit 96a51a2 gives a moved scan output a
buffer of its own and leaves the old path alone. On the placement of
f93591d, the fixed stage passes equivalence on its tree database
(``PASS  equiv  6 of 6 items passed``), the scan shift simulation passes,
and the four-state reset simulation passes on the tree netlist, where the
tree netlist of run 011 fails it with the same three outputs as above. The
gate simulation, power and IR drop were not run again.

Placement repair and the clock tree after run 011
-------------------------------------------------

Two changes were judged from run 011's own databases, three threads for
the repair and four for the rest, on cores apart from the run.

- The worst placed path crosses an AOI221x1 behind four slew buffers, and
  the repair stage ran three setup passes. Twenty passes (f93591d) take
  the repair stage from -149 ps to -95 ps and the placed database to
  -67 ps.
- Below each tap, the builder's H-tree root drove all 16 buffers of the
  last level over the whole H-tree, since no level reached the buffer
  distance, and the sizing loop could go no further than BUFx24. Such a
  root now gets a twin that takes half its sinks (9aa0e9c).

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - 20 repair passes
     - and the root twins
   * - placed WNS, TNS
     - -111 ps, -4.59 ns
     - -67 ps, -1.06 ns
     - (same placement)
   * - after the tree WNS, TNS
     - -146 ps, -7.20 ns
     - -115 ps, -3.30 ns
     - -127 ps, -4.17 ns
   * - clock pins over 40 ps at SS, estimates
     - 376
     - 376
     - 32
   * - flop spread at SS, estimates
     - 52.0 ps
     - 52.0 ps
     - 65.1 ps (limit 62.5)
   * - hold buffers at the tree
     - 3,352
     - 3,354
     - 2,594
   * - global route WNS, TNS, overflow
     - -170 ps, -17.6 ns, none
     - -140 ps, -17.0 ns, none
     - -153 ps, -13.5 ns, none

The twins move the flop minimum from 432.8 to 415.5 ps, and 16 ingress
flops behind a repeater set the maximum at 480.6 ps, so the spread went
over its limit on estimates. That repeater, put by ``repair_clock_nets``
58 um from its flops inside a tap's tree, and one more below bank 3's queue
gate each added a stage to one branch. The stage now takes such repeaters
out again and moves the buffer that drove them to the centre of its loads
(6507105). The last column's tree database failed equivalence like run
011's; the same placement through the fixed stage reads the same tree
figures (-127.32 ps), and its global route (four threads, 2,701 s) ends with
no overflow at -125 ps and -12.3 ns after the repair, against -170 ps and
-17.6 ns in run 011. The tree of 6507105 has not been taken through global
route.

.. list-table::
   :header-rows: 1

   * - figure, same placement, estimates
     - tree of 9aa0e9c
     - tree of 6507105
   * - flops at SS, min, mean, max, spread
     - 415.5, 439.1, 480.6, 65.1 ps
     - 415.5, 438.9, 462.7, 47.2 ps
   * - port registers from the flop mean at SS
     - -12.2 to +41.4 ps
     - -11.9 to +16.7 ps
   * - clock pins over 40 ps at SS, TT, FF
     - 32, 12, 11
     - 32, 12, 11
   * - setup WNS, TNS after the tree
     - -127.3 ps, -4.17 ns
     - -126.9 ps, -4.14 ns
   * - hold buffers
     - 2,594
     - 2,582
   * - equivalence on the tree database
     - fail (restitch)
     - pass

A repair stage on the routed database
------------------------------------

A stage between detailed route and the final database was tried on run 011's
routed database, four threads: parasitics extracted in a session of their
own, then inside an incremental route ``repair_design`` with 5% margins,
setup repair by sizing, threshold swaps and cloning, hold repair,
legalization of the new and resized cells only, wires cleared on every
changed net and five detailed-route passes. Its scripts are kept as
``runs/011_post_route_trial.patch`` (against 76b52f2); they are not in the
flow.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - run 011
     - after the stage
   * - setup WNS, TNS at SS
     - -172.9 ps, -17.4 ns
     - -192.8 ps, -46.2 ns
   * - hold at SS, FF
     - +11.3 ps, +4.2 ps
     - +13.5 ps, -2.2 ps
   * - slew violations (flow's count)
     - 6,610
     - 9,904
   * - router violations
     - 162
     - 3,651

The repair added 1,629 buffers on 1,930 nets, resized 738 cells and cloned
25, and 6,903 nets were routed again (``Inserted 1629 buffers in 1930
nets``). The resizer has no wire estimate for a net it changes on a routed
database (EST-0027), so it read -109 ps where extraction gave -193 ps. The
router keeps the old wires through its first passes and routes the cleared
nets round them: 65,224 violations after the first pass and 3,651 after
five, where the fresh route had 162 after eleven. The stage took 7,944 s,
1 h 56 min of it in detailed route. Two hazards were met on the flow
scripts' small gcd block on the way and are worth keeping: a detailed
route after ``extract_parasitics`` in the same session broke nets that it
never touched (DRT-0206), and the resizer keeps its own values for the
nets it changed over a SPEF read later in the same session. A later try
should keep to sizing, threshold swaps and hold buffers, or clear all wires
and route again from the guides.

Threshold-voltage swaps on the routed database
----------------------------------------------

The stage that now sits between detailed route and the final database
(``make vt-swap``) was run on run 011's routed database at three threads,
with this commit's scripts and constraints (the constraints equal run
011's). Parasitics are extracted in a session of their own (53 s). A
second session reads them for SS and FF and swaps LVT cells to their SLVT
twins: first on the worst path into each failing setup endpoint at SS,
kept where the slack at the cell's output rises by more than the slack at
its drivers falls, then the drivers of data nets with pins over the 60 ps
limit at SS, kept where pins of the net come under it. A swapped cell on
any path under the 10 ps hold margin at FF or SS, with ``scan_mode`` at 0
and at 1, goes back to LVT. Clock tree cells, ties, taps and fill stay as
they are. The second session took 722 s and 850 s in two runs on a shared
machine, with the same result.

::

    vt swap: 89 LVT masters in use have a matching SLVT twin
    vt swap: 666 for setup, 983 for slew, 14 of these undone for hold, 1635 kept, in 9.9 minutes

Every LVT master in the kit has an SLVT twin with the same size, site, pin
shapes and blockages in the LEF, and the same GDS but for the implant
layer, which covers exactly the cell outline in both sets. The stage
compares each twin in use with its LVT master and stops if they differ.
Extracted again, the swapped database gives the same SPEF as the routed one
apart from cell names, and its DEF differs only in the 1,635 swapped
masters. Of the swaps, 431 are flops.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - after the swaps
   * - setup at SS, sign-off
     - -172.9 ps, 440 endpoints, -15.55 ns
     - -151.1 ps, 103 endpoints, -7.52 ns
   * - setup at SS, flow (``scan_en`` free)
     - -172.9 ps, 592 endpoints, -17.44 ns
     - -151.1 ps, 138 endpoints, -8.24 ns
   * - data pins over 60 ps at SS, sign-off
     - 5,630
     - 3,002
   * - data pins over 60 ps at TT and FF, sign-off
     - 2,091 and 2,057
     - 1,891 and 1,952
   * - clock path pins over 40 ps at SS, flow
     - 979
     - 979
   * - hold at SS, TT, FF, sign-off, both modes
     - +11.3, +13.2, +7.6 ps
     - +11.3, +13.2, +7.6 ps
   * - hold endpoints under 10 ps at FF, flow
     - 36
     - 36, none worse
   * - SLVT share
     - 3.7% (3,418 of 91,246)
     - 5.5% (5,053)

The sign-off lines are from ``signoff run`` with only the slack and
electrical groups on the final database of the swapped one. The worst
paths left are SLVT from end to end, so the dequeue loop needs the RTL
change. Of the 2,997 data pins left over the limit in the flow's count,
1,703 are on nets whose driver is already SLVT and 1,194 on nets of 282
LVT drivers whose twin brought no pin under the limit, since the wire
sets the transition there. The worst, the group table's ``wd_in[125]`` to
``wd_in[127]`` at 327 ps, hang on one such net.

Three things in the timer were met on the way. A path end is only valid
until the next path search, and using one after it crashed the session
(signal 11). The running worst slack and TNS by corner went stale after
``replace_cell`` (FF setup read -664 ps where a path search gave +214 ps),
so the stage reads every figure from path searches. The database escapes
brackets in cell names and the timer does not, so cells are looked up by
their database names.

An SLVT cell leaks about six times its LVT twin at SS in the kit's
tables. ``report_power`` at SS with default activity gives 3.53 mW of
leakage against 3.19 mW before (standard cells 2.37 mW against 2.03 mW)
and 153 mW in all against 152 mW. DRC, LVS, antenna and the sign-off
power run were not run on the swapped database.

``make vt-swap-fault`` shows the stage stopping on an SLVT twin one site
wider than its master and on a database whose SLVT share already stands at
the 25% limit.

CI dry run
----------

``bash .ci/run`` on a clean clone of 76b52f2 with an empty HOME, pinned to
seven cores beside this run: ``9 passed, 0 failed`` in 19 minutes 53
seconds. On a clean clone of 81ea19b (twenty repair passes), pinned to
eight cores shared with two trial runs: ``9 passed, 0 failed`` in 39
minutes 29 seconds, with global placement at 884 s (541 s before) and
detailed placement, which repairs with the same passes, at 407 s. On a
clean clone of 887182c alone on the machine: ``9 passed, 0 failed`` in 28
minutes 38 seconds (global placement 606 s, repair 267 s, detailed
placement 273 s).

Open
----

- The dequeue loop. The worst path at sign-off runs from the stage 4 bank
  select through the bank's read data, the raw successor, the stage 3
  pointer and every bank's forwarding compare, about 35 cells, a third of
  its delay in wires between the two link channels. Repair reaches -67 ps
  placed and no further. The next step is in the RTL.
- The 162 router violations and the DRC and LVS markers in the dense
  square east of the head table. Of its 1,251 um2 of cells, 466 um2 are
  repair buffers by their names (1,119 ``gain``, 748 ``wire``, 564
  ``load_slew``), on the queue cache's wide outputs, and they were added
  after global placement had spread the cells to its density target.
- Data slew: 5,630 pins over at SS, most within 10 ps of the limit, since
  repair works to the limit on estimates.
- Clock slew, spread and layer share on the extracted database, as above.
- The equivalence, gate simulation, power and IR drop of a build with the
  fixed stage, which need the next whole run.
