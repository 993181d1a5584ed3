Closure build from a clean checkout: SIGNOFF PASS
=================================================

One clone of 5a6a2a1 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 10:04 to 12:12, with no pull,
no override and no stage run by hand. The gate before detailed routing was
open in every mode, the ECO route was incremental, and the sign-off run
gave SIGNOFF FAIL only because the three rows of signoff/pending had nothing
left to excuse ("nothing fails under the pending row ...: remove the row").
With those rows removed (signoff/pending is now empty), ``signoff run`` and
``signoff run --release`` on the same build both gave:

::

   SIGNOFF PASS ostuni_dmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock is not applicable in the clone, which has no locked copy beside it; in
the project's own checkout the lock check runs in ``make ci``. The project's
own checks passed (scan, xprop, util, and vt: SLVT 6.2% of cells).

What changed since runs/12
--------------------------

- Clock leaves of 24 registers within 25 um, and any leaf whose registers
  span over 40 um (half perimeter) cut at the median of its longer side
  (c4373f2; trials in runs/13).
- A clock buffer beside the decoder's word gates, whose clock input slewed
  201 ps and whose enables lacked setup (5a6a2a1; trials in runs/13).
- Repair rounds after the incremental global route, while setup is under the
  gate's margin or hold is negative (up to four).
- The gate reads clock-pin slew at TT on the global route.
- The ECO buffers only clock pins that the TT report of the first route
  lists over the limit.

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
     - 37 leaves cut into 49 more; one feed (the decoder's six word gates);
       register arrival 346.8 to 396.1 ps at SS (mean 373.1) and 226.5 to
       287.2 ps at FF; port registers -12.7 to +24.0 ps about their mean at
       SS and -12.6 to +42.5 ps at FF; 661 of 13,625 scan links across
       leaves after the re-stitch (9,731 before); 1,910 hold buffers;
       +6.3 / +8.0 ps at SS on estimated wires
   * - global route
     - no overflow (18.43%); -114.3 / -14.3 ps before repair; 676 buffers on
       533 long nets, 630 hold buffers; -25.1 ps after the first incremental
       route, +15.6 ps (hold +11.1) after one more repair round
   * - gate
     - open: setup +15.7 ps at SS against 10; no slew or capacitance miss;
       hold +12.6 / +12.0 ps (func), +31.8 / +12.0 ps (shift); clock-pin
       slew 38.5 ps at TT, none over 60
   * - detailed route
     - 0 violations, 35.8 min, 29.2 GB at peak; -1.2 ps at SS on the routed
       parasitics; clock-pin slew 35.5 ps at TT, none over 60
   * - ECO edits
     - 41 buffers on 39 slew nets, 1 cell changed in Vt, no clock pin
       buffered, 100 hold buffers; 881 nets to route; the ECO's own figures
       +16.5 ps setup and +8.0 ps hold
   * - ECO route, incremental
     - 881 nets, no DRT-1231, 0 violations in 22.7 min (20.5 min in the
       router, 29.1 GB at peak); the other wires kept
   * - final, on the final parasitics (new session)
     - setup +16.6 ps at SS; hold +8.1 (SS), +10.1 (TT), +4.7 ps (FF) in func;
       shift hold +33.6 / +19.2 / +8.7 ps

The final timing, read in a new session on the ECO route's parasitics,
agrees with the ECO's own figures within 5 ps: setup +16.6 against +16.5
ps, hold +4.7 against +8.0 ps.

The gate's endpoints timed again on the first route's parasitics
(route_drift.tcl):

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200      15.5     -23.7      54.9      -1.2
   hold   ff        200      -1.9     -12.6       5.0       1.3

The worst setup endpoint fell by 23.7 ps from global route to routing,
more than the gate's margin of 10 ps (runs/12: 12.0, runs/13: 18.2). The
first route still came out at -1.2 ps, and the ECO round took it to
+16.5 ps. The margin is kept at 10 and this is listed as open. Hold fell
by 12.6 ps at most, against the global-route hold margin of 12.

Path classes
------------

At global route every class is above +15 ps (worst: the decoder's
skid head into its parked row, 6 endpoints at +15.7 ps). On the first
route:

::

   u_decoder    u_crossbar        8     -1.2   22.7  u_decoder.wdata_head[1] -> u_crossbar.g_bank[4].u_channel.col_wdata[99]/D
   u_crossbar   u_writeback      20     16.5   11.4  u_crossbar.rsp_valid -> u_writeback.buf_key[1][1]/D
   u_alloc      u_alloc          12     17.7   15.9  u_alloc.k2_bank[1] -> u_alloc.k2_row[15]/D

On the final parasitics:

::

   u_crossbar   u_writeback      20     16.6   11.4  u_crossbar.rsp_valid -> u_writeback.buf_key[1][1]/D
   u_decoder    u_crossbar        6     19.0   22.4  u_decoder.wdata_head[1] -> u_crossbar.g_bank[4].u_channel.col_wdata[74]/D
   u_crossbar   u_crossbar        2     25.4   12.6  u_crossbar.g_bank[5].u_channel.fill_write_slot[0] -> u_crossbar.g_bank[5].u_channel.u_sram.u_low/addr_in[7]

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - runs/12
     - runs/14
   * - setup, SS
     - +0.6 ps
     - +16.6 ps
   * - hold
     - -12.5 ps at FF (52 endpoints), -2.8 ps at TT (7)
     - +4.7 ps at FF, +10.9 ps at TT, +9.1 ps at SS, both modes
   * - clock-pin slew, TT
     - 71.0 ps, 22 of 13,625 pins over 60
     - 35.5 ps
   * - port skew
     - 34.0 ps
     - 32.2 ps (limit 45.5)
   * - clock latency, skew
     - not compared
     - 325.2 ps at SS, 81.2 ps skew
   * - data slew, routing, drc, lvs, parasitics, rtl, gatesim, equiv,
       mutants, coverage
     - pass
     - pass
   * - die area
     - 55,203 um2
     - 55,203 um2, within the goal of 55,210; utilization 56.2%
   * - power (TT, workload)
     - 105.1 mW
     - 105.8 mW, of which 78.1 mW in the SRAMs and 7.3 mW in the clock
       (estimate)
   * - IR drop
     - 2.73% VDD, 2.26% VSS
     - 2.74% VDD (19.1 mV), 2.26% VSS (15.8 mV) (estimate)
   * - SLVT share
     - 6.3%
     - 6.2%

The power and IR figures rest on the typical-only SRAM views, so they are
estimates, as are the paths that touch the SRAMs.

``make ci`` in a clean clone with an empty HOME on 5a6a2a1 passed in
11 min 9 s.

The layout picture ``route_closure.png`` beside this record is the final
database.
