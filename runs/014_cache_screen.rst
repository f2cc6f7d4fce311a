Run 014: density screen over the queue cache, routed clean
==========================================================

Every router violation, DRC marker in the router's square and LVS short of
run 013 lay at the queue cache east of the head table. The cells there took
41% of the square x 40 to 100 um, y 160 to 200 um after global placement,
67% after the repair and 75% at global route, where the whole block grew by
44%: the repair's gain, wire and slew buffers on the cache's wide selects
and compares land in the cache itself.

Commit ef95b70 gives global placement a partial blockage of 75% maximum
density over the cache region (from the head table's pin face to bank 0,
north of y 150 um), removed before the repair. A trial global placement of
run 013's scan database with it put 31% of the square in cells instead of
41%. The same commit raises the detailed router's passes from 10 to 30,
since run 013 stopped at ten with the count still falling, and lets the
repair on the router's parasitics work to a 20 ps setup margin. Commit
5c9a299 places each moved scan output's buffer at its port's pin (below).

The run is ``make signoff THREADS=8`` from a clean clone of 5c9a299 with an
empty HOME, pinned to eight cores, in 7,913 s (2 h 12 min). Every stage,
the views and the sign-off run are that commit's.

.. image:: 014_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Setup at SS with the aging derate, with ``scan_en`` free as the flow leaves
it; at global route also with ``scan_en`` held at 0 (the functional figure).

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - notes
   * - synthesis (64,971 cells)
     - 56
     -
     -
     - die 298.4 x 214.4 um, planned utilization 52.2%
   * - global placement
     - 568
     -
     -
     - density screen over x 32.9 to 110.2 um, y 150 to 212.2 um
   * - repair, detailed placement
     - 178, 46
     - +1.5
     - 0
     - 32,261 um2 with the macros (52%)
   * - clock tree
     - 484
     - -14.3
     - -0.03
     - 2,657 hold buffers
   * - global route
     - 921
     - -12.3 (func), -25.2 (``scan_en`` free)
     - -0.15 (func)
     - no overflow; 33,559 um2 (54%)
   * - detailed route
     - 2,211
     -
     -
     - 43,167, 10,179, 8,667, 374, 9 and 0 violations in six passes; no
       antenna fault
   * - threshold-voltage swaps
     - 56, 238
     - -26.9 to -18.7
     - -0.22 to -0.08
     - 105 swaps for setup, 414 for slew; data pins over 60 ps at SS 2,427
       to 1,598; hold unchanged (+4.5 ps at FF in the flow's view); SLVT
       3.7% to 4.2%
   * - final database, GDS, views
     - 175, 19, 492
     -
     -
     -

The densest 20 um bins of the whole block (cells only, fill left out):

.. list-table::
   :header-rows: 1

   * - database
     - run 013
     - run 014
   * - placed
     - 77%, 74%, 74%, 69%
     - 68%, 67%, 63%, 61%
   * - global route
     - 86%, 84%, 83%, 79%
     - 79%, 71%, 69%, 69%

The densest bin is now x 60 to 80 um, y 140 to 160 um, across the screen's
south edge. The router needed six passes and 37 minutes against run 013's
ten passes, 53 minutes and 324 violations left.

Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8) and the
project's checks. The verdict line was::

  SIGNOFF FAIL irsina_qm (not signed off): 22 passed; failed: routing, lvs;
  open: drc, slack, clocks, electrical

Routing and LVS failed only on their pending rows, which had nothing left
under them (``nothing fails under the pending row ...: remove the row``).
Both rows are removed.

.. list-table::
   :header-rows: 1

   * - group or check
     - run 013
     - run 014
   * - setup, func, SS aged
     - -21.0 ps, 10 of 25,269 endpoints, -0.095 ns
     - -18.7 ps, 14 of 25,269 endpoints, -0.084 ns
   * - setup, func, TT and FF
     - +161.6 ps, +219.9 ps
     - +177.5 ps, +235.7 ps
   * - hold, SS, TT, FF (both modes)
     - +16.2, +15.1, +9.3 ps
     - +20.4, +15.4, +9.3 ps
   * - router violations
     - 324
     - 0 (routing passes)
   * - DRC markers
     - 643 in three rules
     - 623, all M6.W.2
   * - LVS
     - 45 shorts
     - pass
   * - clock slew at TT
     - 57.7 ps, 127 pins
     - 60.7 ps, 122 pins
   * - data slew pins over 60 ps, SS, TT, FF
     - 1,475, 940, 993 (worst 123 ps)
     - 1,610, 990, 1,048 (worst 96.2 ps)
   * - equivalence, gate simulation, RTL, power, IR drop
     - pass, 41.08 mW, 0.62% and 0.41%
     - pass, 41.14 mW, 0.61% and 0.47%
   * - scan shift simulation, reset simulation
     - pass, pass
     - pass, pass
   * - floorplan targets (final database)
     - pass, 54.0%, 93,995 cells, 3.8% SLVT
     - pass, 54.3%, 95,141 cells, 4.2% SLVT
   * - clock layer share
     - 89.4%
     - 87.7%
   * - clock tree report, flop spread at SS
     - 67.0 ps (56.0 TT, 50.0 FF)
     - 73.0 ps (55.7 TT, 45.2 FF)
   * - timing model against the block
     - fail, scan_out up to 14.3 ps early
     - pass, every port within 4.41 ps

DRC
---

All 623 markers are one rule, M6.W.2 (``Max. vertical width of M6 :
640nm``), each an M6 shape 0.054 x 0.738 um. They lie at the crossings of
the M5 and M8 straps over the whole die, at the M5 strap pitch in x and
half the M8 pitch in y, not at the cache. pdngen stacks seven cuts from M5
to M8 under the 0.8 um M8 straps, and the M6 landing of that stack
(``VIA56_7_1_114_114``, M6 from -0.369 to +0.369 um) is 0.738 um tall. Run
013's 622 M6.W.2 markers were the same, and run 013's record placed them in
the router's square wrongly. Commit 50dcf76 limits those stacks to five
cuts: on run 014's floorplan the grid stage then writes a 0.51 um landing
and finds both nets connected.

Timing model
------------

Since 96a51a2 the clock tree stage gave each scan output that it moves a
buffer at the chain's new last flop, up to 112 um from the pin. The port
net then held the wire (run 013, ``scan_out[0]``: 11.1 fF of wire, 95 ps of
slew at the pin at SS), and a Liberty output arc is one delay against the
total load, with no resistance between driver and pin, so the models put
the moved outputs up to 14.3 ps early. With the buffer at the pin (commit
5c9a299) the model check passes at both corners, within 4.41 ps at SS and
1.97 ps at FF.

Setup
-----

The worst path runs from bank 2's registered dequeue match through a chain
of eight repeaters (wire238505 to wire230541, BUFx3 and BUFx6f, 152 ps in
all) from one side of the spine to the other, into bank 0's dequeue
compare::

  u_store.u_bank2.data_deq_match[3]$_DFF_P_/QN     530.01
  gain223324/Y (BUFx24_ASAP7_75t_SL)               708.96
  wire238505/Y (BUFx3_ASAP7_75t_SL)                763.12
  ...
  wire230541/Y (BUFx6f_ASAP7_75t_SL)               895.17
  u_store.u_bank0.data_deq_match[6]$_DFF_P_/D      slack -18.7 (sign-off)

Its cells are SLVT already, so the swap stage has nothing left on it. The
setup margin on the router's parasitics ended its 400 moves at -25.2 ps,
on a ``scan_en`` path, with the functional worst at -12.3 ps.

Clocks and clock layer share
----------------------------

The clock slew misses are on the cache entries' gated trees. The worst
pin's leaf net is a BUFx24 driving 12 flops over 42 x 19 um, and the global
route guides leaf nets like signals, on M2 and M3 (69.5 um of M2 guides on
that net). The tree stage's slew passes work on placement estimates with
the clock wire on M5, where they see few pins over their 36 ps target. The
screen spread the
cache's flops wider than in run 013, and the slew and flop spread are a
little worse.

By class of net (``scripts/clock_share_by_net.py`` on the final database),
the wire below M5 above the leaf buffers is 368 um on 474 delay pad nets,
685 um on 80 cache gate trees, 243 um on tap nets, 110 um on ribs and 396 um
on the rest, 1,801 of 14,683 um, with 1,073 um of it on M4. On the global
route database the cache gate and rib nets' guides are on M5 and M6 apart
from the pin access, and a second global route of run 013's database from
scratch gave the same guides (72.5% against 72.6% of guide length on M5 to
M7). The incremental routes are therefore not what puts these nets low, as
runs/013 supposed; the detailed router does, with the delay pads, whose
median net spans 1.4 um, adding the climb from their pins to M5 on each
net.

What was not done
-----------------

No change to the tree stage (leaf slew on the routed layers, fewer delay
pads) was tried in this run. ``make route-more`` on run 013's routed
database stopped again with DRT-1231 (a scan enable pin of a cache flop
with no access point) after its wires of 1,191 nets without access were
cleared, so it still does not serve; run 014 needed no added passes.
