First placement at six frame banks
==================================

``make place`` on the RTL with ``FRAME_BANKS`` of 6: ORFS synthesis, then the
flow's own stages (floorplan with macros, pins, taps and power grid, scan
swap, global placement with scan stitching, repair, detailed placement). The
timing report is at SS in ``func`` with the SDC, 5% derates, 10% on the SRAMs
and 27 ps of setup uncertainty, with an ideal clock.

The first placements were made at eight frame banks, before the first
synthesis set the count to six. One of them met setup after repair (worst
slack -1.3 ps, hold -10.9 ps at the SRAM write data), so the floorplan and
constraints carried over to six banks unchanged, apart from the number of
bank columns.

Floorplan
---------

From 52% utilization of 7,153 um2 of cells and 20,102 um2 of macros, the core
is 297.76 x 176.04 um and the die 302.08 x 180.36 um. The height is set by a
bank column (two 84 um macros and the gap between them), so the ratio is
1.69:1 rather than the 2:1 that eight banks gave. The banks form two groups
of three around the crossbar spine. The layout picture is
``place_6banks.png`` beside this record.

Results
-------

From build/flow/pnr/reports (cells.rpt and timing.rpt) of a clean-clone run
of ``.ci/run`` on the commit that runs the four-state check in CI:

::

   SETUP (ss)
   wns max 0.0
   tns max 0.0
   HOLD (ss, ff)
   worst hold slack -10.8
   cells 49050 (scan flops 13068, clock gates 37, buffers 4833), taps 7921
   L    18500  37.7%
   R    27602  56.3%
   SL    2948   6.0%
   cell area 8283 um2, core 52417 um2, utilization with taps and macros 0.546
   [INFO FLW-0202] utilization 0.520, 16 macros as planned, 16 chains of 816 to 817 flops

The layout picture was made from the placement one RTL commit earlier
(48,950 cells), whose floorplan is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - eight banks
     - six banks
   * - cells after placement
     - 59,414
     - 49,050
   * - scan flops
     - 16,476
     - 13,068
   * - worst setup slack (ps)
     - 0.0
     - 0.0
   * - worst hold slack (ps)
     - -11.1
     - -10.8
   * - SLVT share
     - 7.5%
     - 6.0%
   * - core (um)
     - 376.76 x 176.04
     - 297.76 x 176.04

The worst setup paths start at the south readies (``mem_cmd_ready``,
``mem_wdata_ready``, 320 ps of input delay) and end 9 to 14 levels later in the
fill queue's frame and discard marks and the writeback buffer state. The hold misses
are all at SRAM data inputs, whose 50 ps hold time (55 ps with the derate)
the ideal clock does not cover. The clock tree clocks the SRAMs ahead of
their bank registers, which is meant to close them.

Not run here: clock tree, routing, and a global route of this placement for
its congestion (R8 of the design review).
