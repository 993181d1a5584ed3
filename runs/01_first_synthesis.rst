First synthesis and the number of frame banks
=============================================

We synthesized the full RTL with ORFS's Yosys script at the slow corner
(``make synth``, ``CORNER = WC``, LVT, RVT and SLVT allowed, no adder map,
``-noabc`` front end) to count cells before fixing ``FRAME_BANKS``. The
specification sets it within 6 to 8, to the value whose synthesis comes
nearest 48,000 cells.

Counts
------

Flat syntheses of the same RTL, one for each value (``VERILOG_TOP_PARAMS``):

.. list-table::
   :header-rows: 1

   * - ``FRAME_BANKS``
     - cells
     - cell area (um2)
     - macro area (um2)
   * - 6
     - 51,495
     - 7,329
     - 20,102
   * - 7
     - 54,971
     - 7,793
     - 22,911
   * - 8
     - 57,627
     - 8,218
     - 25,720

The cell counts include 3,934 buffers and ties at 6. Six banks come nearest
48,000, so ``FRAME_BANKS`` is 6: 24 frames, 12 frame macros and 16 macros in
all. At most 24 modeled banks can then be open at once, and an activate
beyond that is answered with ``NO_FRAME``.

Cells by unit, from hierarchical syntheses (``make synth-count``, which keeps
the module boundaries and so counts about 8% more than the flat runs):

.. list-table::
   :header-rows: 1

   * - unit
     - 8 banks
     - 7 banks
     - 6 banks
     - plan estimate
   * - frame allocator
     - 11,976
     - 10,895
     - 9,211
     - 8,000
   * - crossbar and bank channels
     - 19,454
     - 17,293
     - 15,133
     - 24,000
   * - command decoder
     - 10,187
     - 10,099
     - 10,004
     - 3,000
   * - fill sequencer
     - 4,114
     - 4,113
     - 4,079
     - 2,500
   * - response formatter
     - 12,480
     - 12,479
     - 12,475
     - 4,500
   * - writeback sequencer
     - 3,746
     - 3,751
     - 3,701
     - 3,000
   * - total
     - 61,972
     - 58,645
     - 54,618
     - 48,000

Diagnosis
---------

The crossbar is smaller than planned, and the response formatter and the
decoder are far larger. The response formatter keeps twelve 256-bit response
slots, taken at dispatch so that both pipelines can finish out of order while
the east port answers in acceptance order. The decoder carries a six-word
write data queue and 32 window timers. These hold the data in flight for one
column access per cycle, so they are buffering the function needs, not
padding. We did not trade them against frame banks, but the response slots
turned out to hold more data than the pipeline needs (see below).

Second count
------------

After the frame count had been set, the response formatter was trimmed: its
twelve slots now keep only tag and status, and read data lives in six words
used in read order. The flat counts of the trimmed RTL confirm the choice:

.. list-table::
   :header-rows: 1

   * - ``FRAME_BANKS``
     - cells
     - cell area (um2)
   * - 6
     - 47,563
     - 6,677
   * - 7
     - 51,388
     - 7,190
   * - 8
     - 54,280
     - 7,640

What changed
------------

``FRAME_BANKS`` went from 8 to 6 in the RTL, the floorplan went from two
groups of four banks to two groups of three, and the bench's workload now
adapts to the frame count that ``CFGR FRAMES`` reports.
