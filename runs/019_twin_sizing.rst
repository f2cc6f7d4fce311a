Run 019: half-drive twins sized up on the estimate (taken back)
===============================================================

A reading of run 018's ECO extraction (``9_eco.odb`` with ``9_fix.spef``,
outside the flow) found 42 of its data slew misses at SS on the nets of
half-drive twins that had gone back beside their driver, with the twin's own
output slew up to 56 ps (a BUFx5). Run 019 tried one change in the ECO stage
(``flow/eco_fix.tcl``): after the pull-back and the clock gate sizing, each
data twin whose net reads over 48 ps at SS on the placement estimate,
scaled by the ratio of extraction to estimate of the net that it was split
from, steps up through its family's sizes, at most to its driver's cell. A
trial of the stage up to that step on run 016's routed database sized 283 of
the 1,269 twins.

How it was run
--------------

As run 018: a clean clone, with run 016's outputs up to the detailed route
and their extraction copied in and dated after the sources, ``make signoff
THREADS=8`` with an empty HOME on eight pinned cores.

The first start, at 882f338, also set the ECO's setup repair to twice the
10 ps margin, since run 018's repair had ended at +10.3 ps on the session's
parasitics and the extraction after the route read -7.8 ps. With 151
endpoints under 20 ps, the repair removed one buffer (run 018: eleven),
resized 194 cells and stopped at -32.0 ps on bank 0's dequeue compare
(``RSZ-0062``). It was stopped before the route, and the margin went back
to 10 ps (19fef0c). The second start, at 19fef0c, is run 019.

Results
-------

- ECO stage (2,494 s): the same splits, pull-back (522 driving nets kept
  their drivers at the centres, 196 at half the way, 74 at a quarter, 270
  beside the driver) and 90 clock gates as the trial; 283 twins sized up;
  setup repair removed 11 buffers, resized 61 cells (35 threshold swaps)
  and swapped pins on 25, to +10.3 ps; 227 hold buffers; detailed route
  46,221, 4,202, 2,338, 96, 6, 6 and 0 violations in seven passes.
- Threshold-voltage stage on the new extraction: before its swaps setup
  -2.9 ps at SS, 335 data pins over 60 ps at SS, hold +5.4 ps at FF with
  ``scan_en`` free. Its clock swaps (162 cells) took the late arrival
  spread at SS from 100.6 to 60.4 ps, but hold at FF to +2.7 ps, below
  the margin and worse than before them, so the stage undid all of them,
  the leaf drivers that it swaps for slew included. In run 018 the same
  swaps took hold from +1.5 to +3.2 ps and stood.
- ``make signoff`` ended with exit status 2 after 6,182 s. The verdict
  was::

    SIGNOFF FAIL irsina_qm (not signed off): 25 passed; failed: clocks;
    open: slack, electrical

  Clocks fail on one register clock pin at 40.2 ps at TT
  (``u_queue.u_cache.g_entry[38].head_q[47]``, limit 40 ps), whose leaf
  driver kept its LVT cell. Setup at SS is -3.9 ps on 3 endpoints (the
  same input port to clock gate enable path as run 018); hold passes
  (+6.2 ps at FF, +22.2 ps at SS); data slew 256 pins over 60 ps at SS
  (run 018: 268), 169 at TT, 168 at FF. Of the project's checks, the clock
  tree report fails on the flop spread too (92.0 ps at SS, 70.6 ps at TT,
  against 62.5 ps) and on 714 clock pins over 40 ps at SS; the clock layer
  share is 90.4%; the floorplan targets (54.9%), scan shift and reset
  simulations and the timing model pass.

Decision
--------

Run 019 is worse than run 018 in the verdict (a sign-off group fails) and
in setup, for 12 fewer slew pins. The twin sizing did not cause the clock
swaps' undo by itself: it moved hold before the swaps, and the
threshold-voltage stage keeps its clock swaps only all together. The ECO
stage went back to run 018's (``flow/eco_fix.tcl`` as at e8307b7), so that
the figures of the README, which are run 018's, are those of the flow at
the head of the branch. A clock swap rule that undoes swaps a path at a
time, not all at once, comes before the twin sizing is tried again.
