Run 006: global route without overflow, and detailed routing
=============================================================

The run is ``make signoff THREADS=8`` from a clean clone of commit 86ace18
with an empty HOME. It stopped three times in the global route stage
(below) and once in the fill step of detailed route, where it ended; each
time the stage script was mended, the clone was brought to the mending
commit with ``git pull``, and ``make signoff`` was started again in the same
folder, so that make went on from the saved clock tree database. Between
86ace18 and the last of those commits, f06cd45, only the scripts of global
route, detailed route and finish and the floorplan document changed, so the
stages from synthesis to the clock tree, which ran once, had the same
inputs as in a clean build of f06cd45. A second build, the clean clone of 0261ffe with the density 0.55
settings of run 005, served as a preview from the clock tree on, with 6 or
7 threads; it found two of the script faults below before the main run
reached them.

Global route
------------

Run 005 left 3,831 units of overflow after five iterations, 2,822 of them
on M6, almost all horizontal: 3,272 of the 3,554 units in the router's
congestion report. By place, 2,100 units lay between x 75 and 125 um and
y 150 and 200 um, which is the head and tail tables (x 72 to 115 um,
y 158 to 200 um), their 10 um channel, and the cells just south of them;
most of the rest lay along the west edge of the link bank spine. The SRAMs
obstruct M1 to M4, so across them M6 is the only horizontal layer; M6 was
27% used over the die, but 25% of it was held back like every other layer.
With less held back above M3, five iterations on the same clock tree
database gave (``global_route -congestion_iterations 5 -allow_congestion``,
4 threads):

.. list-table::
   :header-rows: 1

   * - capacity held back, M2 to M7
     - overflow after 5 iterations
     - M6 share
   * - 25% on every layer (run 005)
     - 3,831
     - 2,822
   * - 25, 25, 15, 10, 5, 10%
     - 468
     - 385
   * - 25, 25, 25, 25, 5, 25%
     - 1,058
     - 799
   * - 25, 20, 10, 5, 0, 5%
     - 176 (47 grid cells, most at the tables' pin edges)
     - 158

The last is the setting now (86ace18). With it the stage's full route
(up to 100 iterations) ended with no overflow after 19 extra iterations, in
7 min 17 s at 6 threads, with 1,209,000 um of wire; M6 is 18.7% used.

Stops in the global route stage
-------------------------------

.. list-table::
   :header-rows: 1

   * - what the stage did
     - cause
     - fix (commit)
   * - Hold repair after the route found 12,834 endpoints failing, the worst
       by 426 ps, and reached its buffer cap.
     - The stage read the SDC without ``clock_tree_built``, so the port
       budgets counted from the ideal clock while the registers saw the
       built tree's 500 ps. Detailed route and finish had the same fault.
     - Every stage after the clock tree sets it before reading the SDC
       (aafec7b). The repair then found 127 endpoints, worst -110 ps, and
       cleared them with 506 hold buffers (+10 ps at the end).
   * - The setup repair stopped in its first move with ``GRT-0703 No segment
       was found in the routing that connects to the pin position``, first
       after a pin swap, then after a buffer removal.
     - The incremental global route does not follow a move that takes a pin
       off a net.
     - The stage's setup repair runs with ``-skip_pin_swap
       -skip_buffer_removal`` (aafec7b, 9da3bc9).
   * - (preview) Detailed route refused ``-bottom_routing_layer``
       (``DRT-0509``).
     - The router now takes its layers from ``set_routing_layers`` alone.
     - f06cd45.

The stage also ends with ``-allow_congestion`` now and prints the overflow
that is left, summed from the router's report (1a36b07), so that a route
that ends congested is seen in the record rather than stopping the build.

The global route stage now repairs on placement estimates first and routes
the whole block once (50e056f). In the main run the repair inserted 1,011
buffers for slew, 506 hold buffers (hold at the end +10 ps, both corners
loaded) and took the setup repair's worst endpoint from -861 to -650 ps on
placement estimates. The route then needed 46 extra iterations (28 min 18 s
at 8 threads) and ended with no overflow, 1,254,772 um of wire. Timing on
the route's parasitics: WNS -793 ps, TNS -380 ns at SS aged.

Detailed route
--------------

Detailed route ran its eleven passes (the stage stops at pass ten,
e79ad1b) in about 65 minutes at 8 threads, with a peak of 20 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - violations
     - 58,676
     - 25,305
     - 25,787
     - 12,734
     - 10,533
     - 9,417
     - 8,654
     - 8,179
     - 7,524
     - 6,740
     - 5,946

Of the 5,946 left, 2,795 are end-of-line keep-out, 1,505 shorts, 632
end-of-line spacing, 523 metal spacing and 413 cut spacing; by layer,
1,728 on M3, 1,640 on M2, 1,434 on M4 and 523 on M5. check_antennas
found no violation (ASAP7 has no antenna rules). The stage then stopped in
fill: ``[ERROR DPL-0050] No fillers found for SLVTN``. The fill list had only
the LVT fillers, and the SLVT cells' rows need the SLVT ones; the list now
holds both (committed after this run). The routed database was not saved,
since the stage saves after fill.

Not reached in this run: the final database, parasitics, GDS, hand-off
views, the whole sign-off run and the project's checks on a routed block
(clock layer share, scan shift and reset simulations on the final
netlist). The next run must start again from detailed route, with the
fill list fixed, and about 65 minutes of routing.

Sign-off checks run on the global route database
------------------------------------------------

A partial sign-off run (``--only gatesim,equiv,rtl,structure,crossings -j
6``) on the preview's global route database, copied as the final database,
gave: structure, equiv, crossings and gatesim passed (each failed only on
its now empty pending row); rtl was open with 2 of 104 outputs (ing_online,
sch_online), 2,935 of 12,081 register next states and 170 of 651 macro
inputs differing from the RTL. The cause was synthesis: synth's memory pass
had packed the discard engine's eight walkers four to a row and folded nine
FIFO read pointers into unnamed flops, so the comparison paired flops with
the wrong elements. With ``memory -nowiden`` ahead of synth (9ee38c7), rtl,
equiv, gatesim and crossings pass on the scan database of that netlist
(rtl 604 s at -j 4, 5 of 37,464 points resting on random cycles); the
netlist has 63,054 cells against 61,988. The layout of this run still has
the old netlist.

Next
----

- Build again from a clean checkout with the new synthesis and the fixed
  fill list, and run ``make signoff`` whole: about 30 minutes to the tree,
  60 to the route, 65 for detailed route.
- Routing: about 6,000 violations after eleven passes; find where they
  sit (the report is in ``build/irsina_qm/9_route_drc.rpt``) before the
  next route.
- Setup: -793 ps at global route.
