Clock leaf trials and a clean-checkout run of c4373f2
=====================================================

What runs/12 left open, read on its own databases
-------------------------------------------------

- Hold: every one of the 43 registers that missed hold at FF at sign-off
  had a clock-pin buffer (``clock_pin_buffer*``, BUFx4) from the ECO round,
  which read clock slew at SS against the TT limit and buffered 151 pins.
  Each buffer put about 45 ps on its register's capture clock. The ECO's hold
  repair then worked on the first route's wires, and the full route that
  followed changed them.
- Clock-pin slew: on the tree's estimated wires 39 pins were already over
  60 ps at TT (worst 125.5 ps). Those sat on leaves of a crossbar channel 85
  to 152 um tall: the builder's clusters kept to 40 registers but not to the
  35 um diameter. Compact leaves of 40 registers read 26 to 45 ps on estimated
  wires and up to 75 ps routed (for example ``clkbuf_leaf_0_u_crossbar.drain_clk``,
  12 x 13 um: 30.2 ps estimated, 70.1 ps routed), because the router lays
  leaf nets on M2 and M3 (58.8 um of M2 and M3 on that leaf, none above).
  Estimating clock wires on M2 instead of M5 changed the estimate by under
  1 ps, so the estimate cannot be corrected by its layer setting.
- At global route in runs/12, 221 clock pins read over 60 ps at TT (worst
  141.0 ps) against 135 on the first route; the global-route reading was
  2.7 ps higher on the mean (-29.9 to +34.0 ps per pin), and 3 pins under
  55 ps at global route came out over 60 ps routed.
- The gate's setup miss in runs/12 (-32.7 ps after the incremental route,
  +2.6 ps at the end of the repair) was a writeback SRAM address behind
  ``u_crossbar.drain_valid``: legalising the repair's cells and routing their
  nets again undid the repair.

Clock tree trials on the runs/12 placement
------------------------------------------

Each trial ran cts.tcl on the runs/12 placement database (bit-identical to
the placement that the clean checkouts below made) with the settings
named. Figures are from the tree's own log; clock slew is at TT on
estimated wires (clock_slew.tcl).

.. list-table::
   :header-rows: 1

   * - trial
     - leaves
     - register arrival, SS
     - port registers about their mean, SS / FF
     - hold buffers
     - worst clock-pin slew, TT, estimated
   * - runs/12
     - 40 registers, 35 um
     - 362.4 to 411.8 ps
     - -19.0..+24.6 / -20.9..+34.9 ps
     - 2,170
     - 125.5 ps, 39 pins over 60
   * - V1
     - 40, 35 um, leaves over 40 um cut
     - 364.6 to 414.8
     - -16.6..+29.7 / -21.3..+38.6
     - 2,290
     - 38.0
   * - V2 (kept)
     - 24, 25 um, leaves over 40 um cut
     - 352.2 to 396.1
     - -12.9..+24.1 / -20.5..+34.6
     - 2,094
     - 27.5
   * - V3
     - 30, 30 um, leaves over 40 um cut
     - 362.5 to 412.7
     - -15.4..+29.3 / -21.3..+39.0
     - 2,127
     - not read

The first build of the leaf cut also cut buffers on data nets whose loads
were all registers; the cut now takes only nets whose loads are all
register clock pins, and those results were discarded.

Global route of V1 and V2 (route_global.tcl with the repair rounds):

- V1: -83.5 ps before repair, -15.2 ps after the first incremental route,
  -0.4 ps after one more round (stopped there).
- V2: -155.7 ps before repair, -19.9 ps after the first incremental route,
  +3.5 ps after one more round; a third round found 6 endpoints and moved
  none. Clock-pin slew at TT on the global route: 38.7 ps at worst, none
  over the limit (runs/12: 141.0 ps, 221 pins).

The 6 endpoints were the enables of the decoder's word clock gates
(``u_decoder.g_wdata[*].u_gate.u_icg/ENA``) from ``req_valid``. Those gates
hang 82 um from their driver; their clock input slewed 118 ps at SS on the
global route (201 ps on estimated wires), and the gate's setup time was
70 ps. Trials of a clock buffer beside slow gates:

.. list-table::
   :header-rows: 1

   * - trial
     - rule
     - port registers about their mean, SS / FF
   * - V4
     - a buffer for every gate group over 30 um from its driver (7)
     - -14.9..+38.2 / -18.0..+37.0
   * - E5
     - every group over 60 ps at its clock input (12), fed from the net
       above the repair buffer
     - -16.6..+50.0 / -18.6..+55.5
   * - E6
     - the same 12, fed from their own net
     - -13.6..+36.7 / -18.1..+35.8
   * - E7, E8
     - over 60 ps and under 30 ps of enable setup, read before the gate
       chains (E7) or after them (E8)
     - one wrong group (E7), none (E8): those slacks are far from their
       values on the finished tree
   * - E10 (kept)
     - over 60 ps and under 30 ps of enable setup on the finished tree, then
       a chain to level the group where a whole buffer fits
     - -12.7..+24.0 / -12.6..+42.5

Two earlier runs with the rules of E5 and E6 (E3, E1) read the slew property as seconds where it
is in the SDC's unit, fed all 13 groups, and were discarded. E10 fed the
decoder's six word gates and added no chain (its registers were 8.3 ps
early at SS and 7.9 ps late at FF). On the global route E10 gave -114.3 ps
before repair, -25.1 ps after the first incremental route and +15.6 ps
(hold +11.1 ps) after one more round. It is the tree of runs/14.

Clean-checkout run of c4373f2 (tree V2)
---------------------------------------

One clone of c4373f2 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``.

- Placement was bit-identical to runs/12 (same database checksum).
- The tree matched V2.
- Global route: +3.5 ps after the repair rounds. The gate closed (setup
  +4.6 ps against 10, on the six gate enables), and make stopped. Hold
  +11.4 / +11.5 ps (func), +31.5 / +12.0 ps (shift); clock-pin slew 38.7 ps at
  TT, gate open in clock.
- make ran again with ``ROUTE_GATE=report``. Detailed routing: 0
  violations.
- Gate endpoints timed again on the first route (route_drift.tcl):

  ::

     check  corner  count      mean     worst      best    routed
     setup  ss        200      19.2     -18.2      50.4       9.0
     hold   ff        200      -0.8     -11.3      15.0       1.6

- Clock-pin slew at TT on the first route: 38.3 ps at worst, no pin over
  the limit (runs/12: 175.0 ps, 135 pins). The ECO buffered no clock pin and
  gave 893 nets to route.
- The incremental ECO route was stopped by hand in its first iteration
  (1,334 markers at 70%) so that the run of 5a6a2a1 (runs/14) could route
  without two routers in memory. Nothing after the ECO edits was made.

This run was not signed off.
