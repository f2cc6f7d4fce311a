Run 013: the latest-mark forwarding, routed and signed off by class
===================================================================

Run 012 left the dequeue loop at -89 ps after the tree, from a link bank's
queue head through the pick of the newest matching write by age. Commit
a022b3a removes the pick (review row E10): only the newest queued write of a
word carries a latest mark, so a read matches one entry and ``deq_rd_code``
is one AND-OR level from the registered match. The mark needs 32 flops and
a compare of each incoming write with the queue, and the die limit now binds
before the utilization target (commit b115f71, planned 52.2%).

The run is ``make signoff THREADS=8`` from a clean clone of b115f71 with an
empty HOME, pinned to eight cores. Its global route stage put a 20% slew
margin on the repair on the router's parasitics, where each repaired net is
routed again, and that repair had not ended after 40 minutes. The stage was
stopped, commit b1de878 moved the margin to the repair on placement
estimates ahead of the route, and the clone was brought to b1de878, whose
flow differs from b115f71 only in ``flow/global_route.tcl`` (the testbench
gained case C8 on the way). ``make signoff`` then went on from the global
route stage, with the earlier stages kept.

While detailed routing ran, main gained the threshold-voltage swap stage
between detailed route and the final database (commit ac7d800). Once the
route had ended, the clone was brought to commit 73bdfc6 and ``make
signoff`` went on from that stage. The inputs of the stages up to detailed
route differ between b1de878 and 73bdfc6 only by one comment in
``flow/settings.tcl``, so those stages were kept and their files touched in
stage order. Everything after detailed route (swap stage, final database,
GDS, views and the whole sign-off run) is that of commit 73bdfc6.

.. image:: 013_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Setup at SS with the aging derate, on estimates up to the tree, on the
global router's parasitics at global route, and on the flow's own
extraction at the swap stage, with ``scan_en`` free as the flow leaves it.

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - notes
   * - synthesis (64,971 cells)
     - 71
     -
     -
     - die 298.4 x 214.4 um, 63,972 um2, planned utilization 52.2%
   * - global placement
     - 666
     -
     -
     -
   * - repair, detailed placement
     - 116, 42
     - +2.3
     - 0
     - 85,219 cells, 0.5% SLVT, 32,185 um2 with the macros (52%)
   * - clock tree
     - 668
     - -12.5
     - -0.11
     - 2,462 hold buffers; the worst paths start at ``scan_en``, which the
       sign-off modes hold constant
   * - global route
     - 1,023
     - -14.2
     - -0.14
     - no overflow; -54.9 ps and -6.75 ns on the router's parasitics
       before their repair; 33,388 um2 (54%)
   * - detailed route
     - 3,550
     -
     -
     - 49,505 violations after the first pass, 324 after the tenth; no
       antenna fault
   * - threshold-voltage swaps
     - 61, 304
     - -32.0 to -21.0
     - -1.13 to -0.09
     - 308 swaps for setup, 416 for slew; data pins over 60 ps at SS 2,381
       to 1,471; hold unchanged (+3.6 ps at FF); SLVT 3.0% to 3.8%
   * - final database, GDS, views
     - 178, 19, 545
     -
     -
     -

Setup after the tree is 134 ps better than run 011's (-146 ps), and the
dequeue loop no longer starts in the link banks. After the swaps the worst
path starts at the dequeue's stage 4 pointer and runs through the compare
with the link write queue in stage 4, the successor, the stage 3 pointer
and every bank's dequeue compare::

  u_queue.u_dequeue.s4_ptr[0]$_DFF_P_/QN           533.40
  _067515_/Y (XNOR2x2_ASAP7_75t_SL)                637.06
  gain215307/Y (BUFx24_ASAP7_75t_SL)               827.88
  _067779_/Y (OA211x2_ASAP7_75t_SL)               1119.01
  ...
  u_store.u_bank3.data_deq_match[2]$_DFF_P_/D     slack -20.99 (flow's view)

Detailed routing
----------------

All 324 violations that the router left lie within x 40 to 100 um and
y 160 to 200 um, at the queue cache east of the head table (137 in x 40
to 60, y 180 to 200): end-of-line keep-out 156, shorts 73, end-of-line
spacing 41, metal spacing 34, cut spacing 20. Cells fill 86%, 84% and 83%
of the three densest 20 um bins there on the routed database, against 77%
placed. The slew margin ahead of the route added 4,426 buffers (run 011:
1,922 without the margin), and the area went from 32,771 um2 after the tree
to 33,388 um2. Run 011 left 162 violations in the same place.


Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8, about 36 minutes)
and the project's checks. The verdict line was::

  SIGNOFF FAIL irsina_qm (not signed off): 17 passed; failed: gatesim,
  equiv, rtl, power, ir; open: routing, drc, lvs, slack, clocks, electrical

Gate simulation, equivalence, the RTL comparison, power and IR drop failed
only on their pending rows, which no longer had a miss under them
(``nothing fails under the pending row ...: remove the row``). Every other
item of those groups passed: 12,256 of 12,256 registers and 104 of 104
outputs proved equal to the synthesized netlist, the 24 gate simulation
items pass on the final netlist, 41.08 mW on the workload at TT, and a
static drop of 0.62% on VDD and 0.41% on VSS. The rows are removed, so the
next whole run reads SIGNOFF OPEN if nothing else changes.

.. list-table::
   :header-rows: 1

   * - group or check
     - run 011
     - run 013
   * - setup, func, SS aged
     - -172.9 ps, 440 endpoints, -15.55 ns
     - -21.0 ps, 10 of 25,269 endpoints, -0.095 ns
   * - setup, func, TT and FF
     - +190.6 ps, +238.5 ps
     - +161.6 ps, +219.9 ps
   * - hold, SS, TT, FF (both modes)
     - +11.3, +13.2, +7.6 ps
     - +16.2, +15.1, +9.3 ps
   * - equivalence, gate simulation, RTL, power, IR drop
     - fail (scan restitch)
     - pass, 41.08 mW, 0.62% and 0.41%
   * - router violations
     - 162
     - 324
   * - DRC markers
     - 658 in six rules
     - 643 in three rules (M6.W.2 622, M4.S.2 20, V4.S.1-2-3 1)
   * - LVS shorts
     - 14
     - 45
   * - clock slew at TT
     - 61.9 ps, 181 pins
     - 57.7 ps, 127 pins
   * - port register skew, SS
     - 33.6 ps
     - 28.3 ps
   * - data slew pins over 60 ps, SS
     - 5,630 (worst 327 ps)
     - 1,475 (worst 123 ps)
   * - scan shift simulation, reset simulation
     - pass, fail
     - pass, pass
   * - floorplan targets (final database)
     - pass, 53.7%, 91,246 cells
     - pass, 54.0%, 93,995 cells, 3.8% SLVT
   * - clock layer share
     - 86.7%
     - 89.4%
   * - clock tree report, flop spread at SS
     - 81.8 ps
     - 67.0 ps (56.0 TT, 50.0 FF)
   * - timing model against the block
     - pass, within 4.35 ps
     - fail: scan_out clock-to-output up to 14.3 ps early at SS, 13.2 ps at FF

The model check stopped at first, since ``make model-check`` did not pass
``FLOW_HOME`` to its model session and the run had an empty environment.
Commit 74f1522 passes it, and the check was run again in the same folder on
the same views. It fails on the 16 ``scan_out`` ports only: the models give
their clock-to-output up to 14.3 ps earlier than the flat block at SS and
13.2 ps at FF, against the check's 5 ps, while every functional port is
within 4.35 ps at SS and 1.9 ps at FF. Run 011 passed, before the scan
outputs got their own buffers (96a51a2). The cause has not been traced.

Every router violation, DRC marker and short lies in the dense square at
the queue cache. The tree is better balanced than run 011's but still
misses the flop spread by 4.5 ps at SS, and its slew misses sit below the
cache entries' clock gates.

Clock layer share
-----------------

Run 011's routed tree put 1,903 of its 14,336 um of clock wire above the
leaf buffers on M2 to M4 (86.7% on M5 to M7). By net, from its final
database (``scripts/clock_share_by_net.py``):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - on M2 to M4, um
     - all layers, um
   * - delay pads between the ribs and the taps (``clock_pad_*``)
     - 492
     - 391.5
     - 1,122.9
   * - cache entry clock gate trees
     - 80
     - 502.2
     - 5,888.0
   * - tap nets and the trees below the taps
     - 86
     - 451.2
     - 2,877.4
   * - rib nets and their branches
     - 26
     - 264.0
     - 1,219.1
   * - the rest (other clock gates' trees, the trunk)
     - 184
     - 293.6
     - 3,228.5

The delay pads are chains of BUFx4 a few microns apart, and a third of
their wire is the climb from the cells' pins to M5. The other classes were
checked against a global route of run 011's tree database with no repair:
there the tap net ``clknet_0_clock_tap_west_11_net_regs`` and the rib nets
take M5 and M6 with only the pin access below, while the stage's final
route has them on M2 to M4 for most of their length (west_11: 31 M2 and 34
M3 guides for 17 pins, against 17 each). The incremental routes after the
repairs of the global route stage reroute every net whose cells the
detailed placement moved, and they do not keep the clock layers. Fixing the
tree cells in place across those repairs, and fewer, longer delay pads, are
the next steps; neither is in run 013.
