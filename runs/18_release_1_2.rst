Release 1.2 build from a clean checkout: SIGNOFF PASS
=====================================================

One clone of ae3c206 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 10:35 to 13:33, with no pull, no
override and no stage run by hand. The locked limits stood beside the
clone, so the lock check ran too. The recorded sign-off run and a
``signoff run --release`` on the same build (14:21 to 14:45) gave:

::

   SIGNOFF PASS ostuni_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ostuni_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded run writes runs/signoff.csv and so leaves the record check
out; the release run compared its figures with that file and passed
(``record``, 25 of 25 items). runs/signoff.csv is the file that this run
wrote.

The project's own checks passed:

::

   PASS check-scan: 16 chains of 901 to 902 flops, 14426 of 14426 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 32.8% of the free core (limit 65%), utilization 20.4% of the core
   PASS check-vt: SLVT 4.6% of cells (limit 32%)

No other jobs shared the cores during the build; the router's check below
ran beside it with 4 threads from 10:42 to 11:05, during synthesis and
placement.

What changed since runs/17
--------------------------

ae3c206 differs from 2b09c7a, the commit of runs/17, in the bench
(``dirty_victim_rewrite`` on every frame), the threshold voltage ECO stage
after the ECO route (flow/scripts/eco_vt.tcl and its make rules) and the
documents. No input of a stage before the new one changed, and every stage
from synthesis to the ECO route repeated runs/17: each report of the build
folder up to the route drift report (the path classes at placement, clock
tree, global route and route, the gate, the clock-pin slew reports, the
router's DRC reports and the drift report) compares equal to that of
runs/17, and the ECO route logged the same attempts.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/18
   * - synthesis to the gate
     - as runs/17: 62,307 cells; gate open with setup +13.2 ps at SS against
       10, hold +11.4 / +11.1 ps (func) and +35.4 / +10.8 ps (shift),
       clock-pin slew 43.8 ps; 10:35 to 11:26
   * - detailed route
     - 0 violations, 42.4 min in the router, 30.2 GB at peak (58 min in
       runs/17, where other jobs shared the cores); setup +0.3 ps at SS and
       hold -2.9 ps at FF on the routed parasitics, as runs/17
   * - ECO edits
     - as runs/17: 60 slew and 78 hold buffers, 2 cells resized, 3 pin
       swaps; 1,513 nets to route
   * - ECO route, incremental
     - as runs/17: attempt 1 stopped on DRT-1231 at
       ``u_decoder.c2_mbank[4]/SI``; attempt 2 ended with 0 violations
       (25.2 min in its last router pass, 30.8 GB at peak); 12:18 to 12:53
   * - threshold voltage ECO
     - one cell swapped: ``_060292_`` to ``NOR2x2_ASAP7_75t_SL``; setup -0.2
       to +8.7 ps at SS, hold 6.5 to 6.5 ps at FF on the routed parasitics
   * - final, flow's own report on 6_final.spef
     - setup +8.7 ps at SS; hold +8.1 (SS), +10.5 (TT), +6.5 ps (FF) in
       func, +32.3 / +18.4 / +7.0 ps in shift; clock-pin slew 47.3 ps at TT
   * - views
     - 13:02 to 13:14; every view read back; the SS and FF models are
       pessimistic at every port (doc/integration_timing.rst); the
       damaged models failed as they must
   * - sign-off
     - see below; 13:15 to 13:33 with 8 jobs, then the project's checks

The layout picture of the final database is the same file, byte for
byte, as that of runs/17, since the swap changes no shape that the
picture draws:

.. image:: route_release_1_2_clean.png
   :alt: Final layout of runs/18, the same picture as runs/17

Sign-off figures
----------------

From the recorded sign-off run; the release run gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/18
   * - setup, SS, func
     - +8.7 ps, ``u_alloc.dir_open[15]`` to ``u_writeback.buf_key[0][22]``
   * - hold, func and shift
     - +10.0 ps at SS, +11.4 ps at TT, +6.5 ps at FF
   * - clock-pin slew, TT
     - 47.3 ps (limit 60)
   * - port skew
     - 27.9 ps at SS (limit 45.5); 20.2 ps at TT, 20.9 ps at FF
   * - die area
     - 55,203 um2 (306.07 x 180.36 um), utilization 58.7%
   * - cells
     - 62,307 after synthesis; 68,474 placed, 10,845 um2
   * - wire length
     - 769,555 um, 797,852 vias
   * - power (TT, workload)
     - 110.0 mW, of which 78.1 mW in the SRAMs and 8.8 mW in the clock
       (estimate)
   * - static drop
     - 2.77% (19.4 mV) on VDD, 2.29% (16.0 mV) on VSS (estimate)
   * - DRC
     - 0 violations on 118 of the die's 589 windows
   * - LVS, routing
     - pass: 0 opens and 0 shorts of 71,216 nets

The figures that rest on the SRAM views are estimates, since the kit's SRAM
views are typical only.

The router's check
------------------

``make route-check``'s script ran over the final database of the trial in
runs/17 (the copy of that build continued at c787765) with 4 threads:

::

   [INFO FLW-0412] router's check over 40 tiles: 719 markers, 0 confirmed in 204 boxes

The final DEF of this build compares equal to that of the trial after its
header, so the result holds for this database. It was run by hand, with a
settings file that sets 4 threads, rather than through ``make
route-check``, so that it could share the cores with the build.

Views and integration notes
---------------------------

``make views-notes`` in the same build folder wrote doc/integration_pins.rst
(unchanged) and doc/integration_timing.rst. doc/integration.rst takes its
figures from this build: the netlists (68,490 functional cells, 201,598
physical), the clock-tree arcs, the scan chains (901 and 902 flops, 14,426
in all) and the power and drop figures.

What was not done
-----------------

- DRC ran on a sample of 118 windows in both sign-off runs.
- The gate's setup drift (-25.3 ps from the global route to the first
  route) is that of runs/17; it is larger than the gate's margin of 10 ps.
- DRT-1231 stopped the first incremental ECO attempt, as in runs/16 and
  runs/17.
- The fallback route of every signal net was not needed in this build. It
  loses hold margin on input registers (runs/17), and no stage after it
  repairs hold.
