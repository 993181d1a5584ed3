Release 1.0 build from a clean checkout
=======================================

One clone of fc6fe08 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at 04:18. This is the build of
release 1.0.

- At 04:24, while make was in placement, the clone was pulled to cf1ac96,
  which merges the new clock tree and changes only ``cts.tcl`` and the
  clock tree section of ``backend_settings.tcl``. Make computes a stage's
  stamp when it reaches the stage, so the tree and every later stage ran on
  cf1ac96.
- At 04:50 the gate before detailed routing stopped make (below). At 05:05
  the clone was pulled to 41ae810, which changes no stage script, and make
  ran again with ``ROUTE_GATE=report``. Every stage up to the gate was kept.
- At 06:31 the incremental ECO route stopped with DRT-1231 and the stage
  failed (below). At 06:37 the clone was pulled to 7fbbce5, which fixes the
  stage's reading of that error, with ``flow/backend.mk`` kept at 41ae810,
  because the new prerequisites of 7fbbce5 (the class reports at placement
  and after the tree) would have rebuilt the tree. Make ran again with
  ``ECO_ROUTE_ATTEMPTS=0``, so the ECO route laid every signal net again.
  The class reports at placement and after the tree were made by hand with
  the same script on this build's databases.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 52,183 cells
   * - floorplan
     - die 306.072 x 180.36 um as frozen, utilization 52.3%
   * - clock tree
     - register arrival 362 to 412 ps at SS (mean 385) and 233 to 296 at FF;
       port registers -19.0 to +24.6 ps about their mean at SS; 384 of
       13,625 scan links across leaves after the re-stitch (9,167 before);
       2,170 hold buffers; +5.2 / +8.9 ps at SS on estimated wires
   * - global route
     - no overflow (18.44%); -81.8 / -15.0 ps before repair, 707 buffers on
       555 long nets, 545 hold buffers, -32.7 ps after the incremental route
   * - gate
     - closed: setup -32.7 ps at SS against 10; no slew or capacitance miss;
       hold +12.4 / +6.7 ps (func), +34.4 / +11.1 ps (shift)
   * - detailed route
     - 0 violations, 43.4 min, 28.7 GB at peak; -37.6 ps at SS on the routed
       parasitics
   * - ECO edits
     - 44 slew nets (47 buffers), 20 setup endpoints (15 cells resized), 151
       clock pins over 60 ps buffered, 118 hold buffers; 1,623 nets to route
   * - ECO route, incremental
     - iteration 0 clean of DRT-1231 (4,498 markers), stopped in iteration 2
       after 33 min on ``u_response.rsp_data[152]/SE``
   * - ECO route, every net
     - 0 violations in 42.4 min
   * - final, SS on the final parasitics
     - setup +0.6 ps; hold +6.2 (SS), -2.8 (TT), -12.5 ps (FF)

The gate's endpoints timed again on the first route's parasitics
(route_drift.tcl):

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200      12.8     -12.0      45.9     -37.6
   hold   ff        200      -1.8     -12.0      12.3       0.4

The worst setup endpoints moved by -12.0 ps at most, as in runs/09 (-8.6),
so the gate's margin of 10 ps holds. The gate was closed by 42.7 ps, and
the run was routed to measure the rest.

Path classes
------------

At global route:

::

   u_crossbar   u_writeback      28    -32.7   12.3  u_crossbar.drain_valid -> u_writeback.g_buf[1].u_sram.u_ram/addr_in[0]
   u_decoder    u_crossbar       44    -20.4   19.5  u_decoder.wdata_head[1] -> u_crossbar.g_bank[4].u_channel.col_wdata[99]/D
   u_writeback  u_writeback      13    -11.9   12.2  u_writeback.read_buf -> u_writeback.buf_state[1][0]/D

On the final parasitics:

::

   u_decoder    u_crossbar       39      0.6   19.5  u_decoder.wdata_head[1] -> u_crossbar.g_bank[4].u_channel.col_wdata[74]/D
   u_crossbar   u_writeback      28      6.2   13.2  u_crossbar.drain_valid -> u_writeback.g_buf[1].u_sram.u_ram/addr_in[3]
   u_writeback  u_fill            7     17.4   16.3  u_writeback.buf_state[0][1] -> u_fill.queue_discard[10]/D

Both classes left are set by the tree rather than by logic. The writeback
SRAM is clocked 125 ps before the crossbar register that drives its address
(the SRAM lead that input hold needs), and the decoder's write-data head is
launched 98 ps after bank 4's write registers are clocked.

Sign-off
--------

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 23 passed; failed: routing, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS checks: scan, xprop, util and vt

Routing and electrical failed only on pending rows under which nothing
failed any more (corner spacing, data slew), as did the setup and port skew
rows. signoff/pending now holds hold at FF and TT and clock-pin slew.

.. list-table::
   :header-rows: 1

   * - check
     - runs/10
     - runs/12
   * - setup, SS
     - -97.0 ps, 209 endpoints
     - +0.6 ps, passes
   * - hold
     - -6.0 ps at FF, 5 endpoints
     - -12.5 ps at FF (52 endpoints, TNS -221.4 ps), -2.8 ps at TT (7)
   * - clock-pin slew, TT
     - 48.8 ps, passes
     - 71.0 ps, 22 of 13,625 pins over 60
   * - port skew
     - 50.2 ps, limit 45.5
     - 34.0 ps, passes
   * - data slew, SS
     - 11 pins, worst 385.8 ps
     - passes
   * - routing
     - one M4 corner spacing
     - passes
   * - drc, lvs, parasitics, rtl, gatesim, equiv, mutants, coverage
     - pass
     - pass
   * - die area
     - 55,203 um2
     - 55,203 um2, within the goal of 55,210
   * - power (TT, workload)
     - 107.0 mW
     - 105.1 mW, of which 78.1 mW in the SRAMs (estimate)
   * - IR drop
     - 2.74% VDD
     - 2.73% VDD (19.1 mV), 2.26% VSS (estimate)
   * - SLVT share
     - 5.7%
     - 6.3%

The power and IR figures rest on the typical-only SRAM views, so they are
estimates.

The hold misses sit at registers behind the response unit's and the
decoder's word clock gates (``u_response.g_word[0]``,
``u_decoder.g_wdata[1]``), which hang on long clock wires from the trunk of
the new tree, and the clock-pin slew misses at leaves of up to 40 registers
in the crossbar and the response unit. The ECO round repaired both on the
first route's wires, and its full route then changed them. The next steps
are leaves of fewer registers near the far gates, and an ECO route that
keeps the other wires, which eco_route.tcl now attempts.

``signoff run --release`` on this build, with the new signoff/pending,
gave this verdict. A release run lets no pending row excuse a miss, and
routing and electrical, whose old rows were removed, now pass:

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 26 passed; failed: slack, clocks; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults

Slack failed on hold at FF and TT in both modes and clocks on clock-pin
slew at TT, each with the figure of its pending row.

The layout picture ``route_release_1_0.png`` beside this record is the
final database.
