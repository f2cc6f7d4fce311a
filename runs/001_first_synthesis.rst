Run 001: first synthesis and the cache entry count
==================================================

The full RTL was synthesized with ``make synth`` (Yosys with ``read_slang``,
ASAP7 LVT at SS, flops mapped to ``DFFHQNx1`` ahead of the scan swap, macros
and clock gates as black boxes). The first netlist had the planned 64 cache
entries. It came out well above the planned 50,000 cells, mostly because the
cache, the egress FIFO and the bank write queues are all flip-flops.

.. list-table::
   :header-rows: 1

   * - cache entries
     - cells (macros included)
     - flip-flops
     - clock gates
     - area, um2 (macros 17,761)
   * - 64
     - 70,412
     - 14,471
     - 166
     - 27,600
   * - 40
     - 59,299
     - 11,789
     - 118
     - 25,920

From the stat report at 40 entries::

    59299 2.59E+04 cells
    11789 3.44E+03   DFFHQNx1_ASAP7_75t_L
      118   30.968   ICGx1_ASAP7_75t_L
        4 1.34E+04   fakeram7_2048x39
        1 1.38E+03   fakeram_256x128
        4 2.75E+03   fakeram_256x64

A cache entry costs about 470 cells, so no setting within the allowed 40 to
96 reaches 50,000: the remaining units already take about 40,000 cells
before placement buffering. We set 40 entries, the nearest to the planned
count and still the smallest count that holds the 32 active queues of the
sustained run with misses in flight. The workload run at 40 entries measured
1.692 operations a cycle with 32 misses, the same as at 64.

Open: placed cells will be higher again once buffering and hold repair are
in (see the placement runs). The units outside the cache are over their
20,000-cell estimate, chiefly the egress FIFO (1,024 bits with reset) and the
discard engine.
