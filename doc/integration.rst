Irsina-QM integration notes
===========================

Irsina-QM is one flat hard block, ``irsina_qm``, on ASAP7 at 800 MHz. The
chip carries four instances, one for each quarter of the line ports. Each
instance talks to its own packet writer on the west edge, to its own packet
reader on the east edge and to the scheduler on the north edge, which sits
in the centre of the die. The ports and what they carry are given in the
interface document. This note covers what the chip needs to place, clock,
power and test the block.

This note is for release 1.0, commit 8524711. Figures carry the run that
measured them, run 015, which is the release run: ``make signoff`` from a
clean clone with an empty HOME, views and sign-off included (runs/015). The
block is not signed off. The hand-off note lists what is missing.

Hand-off views
--------------

``make views`` writes every view into ``build/irsina_qm/views/`` from the
final database of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``irsina_qm.odb``
     - routed database
   * - ``irsina_qm.gds``
     - layout with filler cells; each SRAM is an empty cell named for its master (``fakeram7_2048x39``, ``fakeram_256x64``, ``fakeram_256x128``), since the kit gives abstracts only
   * - ``irsina_qm.lef``
     - abstract: pins on their edges and layers, supply pins on M9, the whole outline obstructed on M1 to M8
   * - ``irsina_qm.v``
     - sign-off netlist, without taps and filler cells
   * - ``irsina_qm_SS.spef``, ``irsina_qm_FF.spef``
     - parasitics for the slow corner (maximum RC) and the fast corner (minimum RC); the kit has one RC set, so both are the same extraction
   * - ``irsina_qm_func_SS.sdc`` and the other three
     - constraints of each mode (``func``, ``shift``) at each corner, as sign-off read them, in ps and fF
   * - ``irsina_qm_SS.lib``, ``irsina_qm_FF.lib``
     - timing model of the block in functional operation: SS 0.63 V 100 C with the aging derate and OCV, FF unaged with OCV
   * - ``irsina_qm_SS_min.lib``, ``irsina_qm_FF_min.lib``
     - the same models with the early clock-to-output at every output, for hold analysis (``read_liberty -min``)
   * - ``irsina_qm_shift_SS.lib``, ``irsina_qm_shift_FF.lib``, and their ``_min`` copies
     - timing model of the block in scan shift and capture (the ``shift`` mode), at the same corners and in the same pairs
   * - ``grade_setup.py``
     - the long-life grade set-up, which writes its Liberty copies from the installed kit at build time

Each timing model is written from the SDC of one mode, so it holds the arcs
of that mode alone. The func models have no arc from ``scan_en`` or
``scan_mode``, which functional operation holds low. The shift models are
written with ``scan_mode`` held high and ``scan_en`` free. They carry the
arcs of ``scan_en``, which reaches the scan enables of all 12,256 flops and
the test enables of the clock gates, and the test mode's arcs of ``rst_n``,
which then drives the internal reset straight from the pin instead of
through its two-flop pipeline. The chip must therefore time its functional
mode with the func models and its test mode with the shift models. Every
model names its cell ``irsina_qm``, so a session reads the models of one
mode only.

The timing models are written one corner a session, without the drivers of
the SDC, so that no driver delay is counted into the arcs. OpenSTA's model
writer sets an SDC's derates aside, so the derates are put into the
libraries and parasitics the model is written from: late copies of the
Liberty and the SPEF for setup paths, early ones for hold paths, with the
cell derates in the delay tables and the net derates in the wire
resistances. Both modes set the same derates, and the views step stops if
they differ. The writer gives each output one clock-to-output table, from
the late path. For hold analysis at the chip, the ``_min`` model carries the
early clock-to-output instead, and must be read with ``read_liberty -min``
beside the main model of its mode read with ``-max``. ``make model-check``
compares every model with the flat block in its own mode at each corner,
port by port.

The ``signoff`` command takes a hardened block's Liberty from the ``lib``
table of its ``[[macro]]``, one file for each corner, chosen by the corner's
name or else its role, and uses it in every mode that is timed at that
corner. The entries for the functional corners should name the func models
by their whole file names (``irsina_qm_SS.lib`` as slow,
``irsina_qm_FF.lib`` as fast). A pattern is read as every file that it
matches: ``irsina_qm_SS*.lib`` would also take the ``_min`` copy, and
``irsina_qm_*SS.lib`` the shift model. A test mode that is timed at those
same corners gets the func arcs, in which ``scan_en`` has none, so the shift
models must be timed in a run that reads them.

Outline and pins
----------------

The block is a rectangle 1.4 times wider east-west than north-south, 298.4 x
214.4 um (63,972 um2, run 015), within the specification's 64,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 26 10 24

   * - ports
     - edge and place (run 015)
     - layer
     - pins
   * - ``clk``
     - north, x = 149.2 um
     - M5
     - 1
   * - ``sch_*``, ``rst_n``, ``scan_en``, ``scan_mode``
     - north, x = 124.1 to 130.2 um
     - M5
     - 33
   * - ``ing_*``
     - west, y = 96.1 to 118.1 um
     - M4
     - 116
   * - ``scan_in[15:0]``
     - west, y = 124.1 to 127.0 um
     - M4
     - 16
   * - ``egr_*``, ``scan_out[15:0]``
     - east, y = 97.4 to 116.8 um
     - M4
     - 102
   * - ``VDD``, ``VSS``
     - whole area
     - M9
     - 54 and 55 straps

The floorplan section of the specification gives the regions in which the
pins may be placed (the north pins within 40 um centred on the spine's west
edge, the west and east pins anywhere on their edge), and the pin placer
puts them where the logic behind them sits. The block routes signals and
clock on M2 to M7, and its power grid uses M8 and M9. The chip must not
route over the block on M1 to M8, because the block's M8 straps run across
the whole core. A mirrored placement (MY) swaps the ingress and egress
edges, so it is only usable where the writer and the reader of that slice
swap sides as well.

Clock
-----

There is one clock, ``clk``, in the middle of the north edge. It is
``core_clk`` at 1250 ps in functional operation and ``scan_clk`` at 10 ns in
scan shift. The block's trunk runs south on M7 to the middle of the core and
spreads east and west on M6, with branches on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure (run 015, extracted)
     - SS
     - TT
     - FF
   * - insertion delay, ``clk`` pin to the flops (mean)
     - 436.7 ps
     - 321.2 ps
     - 254.6 ps
   * - spread of the flops' arrivals (target 62.5 ps)
     - 72.4 ps
     - 54.7 ps
     - 44.6 ps
   * - port registers, from the flop mean
     - -28.0 to +26.4 ps
     - -19.7 to +18.2 ps
     - -14.2 to +13.7 ps
   * - SRAM clock pins (mean)
     - 436.2 ps
     - 321.3 ps
     - 254.8 ps

Of the clock wire above the leaf buffers, 91.0% lies on M5 to M7 (target
95%). The figures come from ``make clock-report`` on the final database
with its SPEF.

The chip's tree must deliver ``clk`` to the pin early by the block's
insertion delay, so that the block's registers are clocked with the flops of
the scheduler, writer and reader. The timing models include the insertion
delay in every arc, so a chip tree balanced against the model gets this
right.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. The outside logic may use the budget
below on each port, and the block is closed with the rest of the period
inside. In functional operation (``core_clk``, 1250 ps) the scheduler sits
far away in the centre of the die, which is why its budget leaves only
440 ps inside the block at each end.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - input delay, ps
     - output delay, ps
     - hold (minimum delay), ps
   * - ``sch_*``
     - 810
     - 810
     - 0
   * - ``ing_*``
     - 560
     - 560
     - 0
   * - ``egr_*``
     - 620
     - 620
     - 0
   * - ``rst_n``, ``scan_in``
     - 560
     -
     - 0
   * - ``scan_out``
     -
     - 620
     - 0

``scan_en`` and ``scan_mode`` are held low in functional operation, so
neither is timed in this mode.

Scan shift and capture (the ``shift`` mode) clock ``clk`` as ``scan_clk`` at
10 ns. Every port then gets the specification's 5 ns outside, and
``scan_mode`` is held high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports in the ``shift`` mode
     - input delay, ps
     - output delay, ps
     - hold (minimum delay), ps
   * - every input but ``clk`` and ``scan_mode``
     - 5000
     -
     - 0
   * - every output
     -
     - 5000
     - 0
   * - ``scan_mode``
     - held high
     -
     -

``scan_mode`` has no arc in either model, so it must be settled before the
first clock edge of a test and stay constant until the last.

The budgets assume a BUFx4_ASAP7_75t_L driving each input and a load of
5 fF on each output. A stronger load or a weaker driver must come out of the
outside budget. The transition limits are 60 ps on data and 40 ps on clock
nets at the pins too.

Reset and online
----------------

``rst_n`` is synchronous to ``clk`` and active low, so the chip must
synchronize it before the pin. It must stay low for at least four cycles.
After it rises, the block initializes its free lists, reference counts,
groups and queues, which takes at most 2,060 cycles, and then raises
``sch_online``, ``ing_online`` and ``egr_online`` together. While they are
low every valid and ready output is low and dequeue requests are ignored. A
peer may start a transfer in the first cycle in which online is high. Each
peer must drop what it holds when online falls, so a reset of one slice is a
reset of that slice's buffer state, and the other three slices run on. The
chip may reset the four slices together or one at a time.

Configuration
-------------

There is no configuration bus. Configuration descriptors (kind 2) arrive on
the ingress descriptor port in line with the packet descriptors, and each
gets one response (kind 1) on the egress descriptor port, in order. The
operations and counters are listed in the interface document. The host path
on the chip must therefore reach each slice through its packet writer and
read the answers through its packet reader.

Scan
----

Every flop is a scan flop (SDFH) on one of 16 chains, 766 flops each (run 015),
from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
SDFH has only an inverted output, so each chain inverts at every stage. Test
mode is ``scan_mode`` high. Shift is ``scan_en`` high, clocked on ``clk`` at
100 MHz (the ``shift`` mode). With ``scan_mode`` high the internal reset
follows ``rst_n`` directly. In functional operation ``scan_mode`` and
``scan_en`` must be held low. The clock gates take ``scan_en`` as their test
enable. The shift simulation of run 015 passed on all 16 chains.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 0.63 V (SS), on M9
straps 0.32 um wide at a 5.4 um pitch across the whole block. M8 straps
beneath them tie the two halves of the grid that the link-bank spine
divides.

Run 015 read 41.13 mW on the workload run at the typical corner and a
static drop of 0.63% on VDD and 0.47% on VSS (limit 2.5%).

The drop analysis takes each 2048x39 link bank at 3 mW at least and each
smaller SRAM at 1 mW at least. The SRAM Liberty charges every macro about
2.15 mW from its clock alone, and sign-off adds 0.9 mW to each link bank. The
drop was fed over every M9 pin shape, since no bump places were given. Real
bumps feed the straps only at their own places, so the drop will read higher, and
it grows with the bump pitch because M9 is thin. The drop of the chip's own
grid adds to the block's, so the 2.5% must be shared out between the two
levels once the bump plan is known.

What the chip provides
----------------------

- ``clk`` at 800 MHz, balanced against the block's insertion delay, and at
  100 MHz in scan shift.
- ``rst_n`` synchronous to ``clk``, low for at least four cycles.
- Every input within its budget, from a driver at least as strong as
  BUFx4_ASAP7_75t_L, and every output loaded with at most 5 fF.
- ``scan_mode`` and ``scan_en`` low in functional operation, ``scan_mode``
  high for the whole of a test, and the 16 scan chains connected to the
  chip's test access within the shift budgets.
- ``VDD`` and ``VSS`` on M9 from the chip's bumps, with its share of the drop.
- No chip wiring over the block on M1 to M8.
- A configuration path to each slice through its packet writer and reader.
