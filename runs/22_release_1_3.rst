Release 1.3 build from a clean checkout
=======================================

The release 1.3 RTL stopped at global route in runs/21. Before the next
build we tried the global route and the power grid on the databases that
runs/21 had left, found the causes, and put both mends into one commit
(fce4d5c). A clone of that commit in an empty build folder then ran
``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``.

Global route over the bank columns
----------------------------------

The one overflowing gcell of runs/21 was not the problem. Routed on the
runs/21 clock-tree database with no congestion iterations, the stock
adjustments left 5,955 overflow, almost all horizontal, over the bank
columns themselves (x 103 to 136 and 169 to 196 um, in the top and bottom
quarters of the die):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              935288        232704           24.88%             4 /  0 / 5029
   M6             1025960        327010           31.87%             5 /  0 / 195
   M7             1182285         11046            0.93%             0 /  3 /  9
   Total          6432885       1349437           20.98%            11 /  6 / 5955

Over a frame macro only M6 runs east to west (M1 to M4 are the macro's),
and a gcell there has 7 M6 tracks once the straps and the 0.15 adjustment
are taken. The response data to the east edge and the drain data to the
writeback buffers cross the east group at those heights. The 30
iterations of runs/21 pushed nets around them, and setup fell from +5.1 ps
after the tree to -147 ps before repair. M5 and M7 carry 1% to 10% of
their tracks, so their margins were cut rather than the floorplan's:

.. list-table::
   :header-rows: 1

   * - adjustments M2 to M7
     - overflow after the route
     - route time
     - wire length
     - setup at SS before repair
   * - 0.3 0.25 0.2 0.15 0.15 0.1 (runs/21), no iterations
     - 5,955
     - 15 s
     - 916,858 um
     - -39.1 ps (overflow left)
   * - the same, 30 iterations (runs/21)
     - 1
     - 1,177 s
     - 982,669 um
     - -147.0 ps
   * - 0.2 0.2 0.1 0.1 0.1 0.05
     - 0 after 9 iterations
     - 123 s
     - 932,447 um
     - -91.4 ps
   * - 0.25 0.2 0.15 0.1 0.05 0.05
     - 0
     - 152 s
     - 933,034 um
     - -73.2 ps
   * - 0.3 0.25 0.2 0.1 0.05 0.05 (now)
     - 0
     - 143 s
     - 935,778 um
     - -59.1 ps

The last keeps the margins of M2 to M4, where the cells' pins are.

Supply grid at the table SRAMs
------------------------------

The drop map of the runs/21 trial (the release 1.2 RTL, routed) showed the
whole west logic region at 10 to 16 mV, with the table SRAMs 5 mV worse
than the cells beside them. The table's own current (5.8 mA) reaches M7 over
the M6 straps, which carry up to 2 mA each there. We rebuilt the grid on
that placement with signal wires removed and solved it with OpenROAD's
solver, fed at the committed bump points (our estimate, not sign-off's
figure):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on VDD
   * - as runs/21
     - 18.0 mV (sign-off read 18.8 mV on the routed database)
   * - four more M7 straps over the table SRAMs
     - 17.2 mV
   * - M8 and M9 straps 2.0 um wide (the layer's maximum)
     - 17.3 mV
   * - M7 straps every 5.4 um
     - 15.5 mV
   * - M8 straps every 10.8 um
     - 13.9 mV
   * - M8 straps every 10.8 um, with the table M7 straps
     - 13.6 mV

A macro grid of its own over the tables (M6 and M7) left the tables
unconnected, since no M8 strap crosses them. M8 carries no signal, so its
straps now come every 10.8 um, twice M9's. The bump rows stay on every
fourth M8 strap of a rail, and the regenerated feed points equal the
committed ones.

The build
---------

A clone of fce4d5c in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 10:10, with no pull, override or
stage run by hand. Bench, model and mutant runs shared the cores with
it, and the decoder trial below ran beside it from 11:29.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/22 (fce4d5c)
     - runs/21 (dc9f5f9, a8bccd8)
   * - synthesis
     - 64,035 cells, the same netlist as runs/21
     - 64,035 cells
   * - clock tree, placement parasitics
     - setup +5.1 ps at SS, hold +8.0 ps
     - the same
   * - global route
     - 0 overflow, 935,778 um; setup -59.1 ps and hold -34.5 ps before
       repair; 447 slew buffers, then +8.7 ps after the first repair and
       +15.0 ps after one more round
     - 1 overflow after 30 iterations; -147.0 ps before repair, -165.7 ps
       after 95 minutes of slew repair, stopped
   * - gate
     - open: setup +15.0 ps at SS against 10, hold +12.1 / +11.9 ps
       (func, SS / FF), clock-pin slew 37.3 ps
     - not reached
   * - detailed route
     - 0 violations, 57.6 min (cores shared), 31.3 GB at peak; setup
       -8.6 ps at SS and hold -1.7 ps at FF on the routed parasitics; the
       gate's 200 endpoints moved by -31.3 to +53.8 ps (mean +14.2) in setup
     - not reached
   * - ECO edits
     - 60 slew and 78 hold buffers, 13 cells resized (10 by threshold
       voltage); 1,548 nets to route
     - not reached
   * - ECO route, incremental
     - attempt 1 stopped on DRT-1231 at
       ``u_response.g_word[5].word[248]$_DFF_P_/SE``; attempt 2 ended with 0
       violations
     - not reached
   * - threshold voltage ECO
     - no cell swapped: setup +7.0 ps at SS and hold +6.1 ps at FF on the
       routed parasitics
     - not reached
   * - final, flow's own report on 6_final.spef
     - setup +7.0 ps at SS; hold +8.7 (SS), +11.7 (TT), +6.1 ps (FF) in
       func
     - not reached
   * - views
     - every view read back; the SS and FF models are pessimistic at every
       port, by 0.89 to 2.19 ps at SS and 0.60 to 1.03 ps at FF; the damaged
       models failed as they must
     - not reached

Sign-off
--------

The recorded sign-off run (13:39 to 14:14) passed every check but one:

::

   FAIL  goals        7 of 8 items passed, 0 s
   SIGNOFF FAIL ostuni_dmc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing item was the pending row of the drop goal, which signoff/pending
still listed from runs/21 (``nothing fails under the pending row
ostuni_dmc:goals:ir_drop_pct: remove the row``). The goal itself passed at
2.029% against 2.5%. With the row removed, ``signoff run --release`` on the
same build (14:14 to 14:39, 12 jobs) gave:

::

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       43 of 43 items passed, 0 s
   SIGNOFF PASS ostuni_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv is the file that the recorded run wrote, and the release
run compared its figures with it.

The project's own checks passed after the recorded run:

::

   PASS check-scan: 16 chains of 910 to 911 flops, 14561 of 14561 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 33.4% of the free core (limit 65%), utilization 20.7% of the core
   PASS check-vt: SLVT 6.7% of cells (limit 32%)

.. list-table::
   :header-rows: 1

   * - figure
     - runs/22
     - runs/18 (release 1.2)
   * - setup, SS, func
     - +7.0 ps, ``u_alloc.dir_valid[23]`` to ``u_writeback.buf_key[1][14]``
     - +8.7 ps
   * - hold, func and shift
     - +10.1 ps at SS, +11.7 ps at TT, +6.1 ps at FF
     - +10.0, +11.4, +6.5 ps
   * - setup, shift, SS
     - +3.15 ns, ``scan_en`` to ``u_writeback.dq_key[8][17]``
     - ``scan_en`` not timed
   * - clock-pin slew, TT
     - 34.0 ps (limit 60)
     - 47.3 ps
   * - port skew
     - 25.8 ps at SS (limit 45.5); 22.4 ps at TT, 30.0 ps at FF
     - 27.9 ps at SS
   * - cells
     - 64,019 after synthesis (sign-off's count); 70,329 placed, 11,019 um2
     - 62,307; 68,474, 10,845 um2
   * - wire length
     - 789,116 um, 817,177 vias
     - 769,555 um, 797,852 vias
   * - power (TT, workload)
     - 108.5 mW, of which 78.2 mW in the SRAMs and 8.2 mW in the clock
       (estimate)
     - 110.0 mW
   * - static drop, bumps fed over their pads
     - 2.03% (14.2 mV) on VDD, 1.49% (10.5 mV) on VSS (estimate)
     - 2.77% and 2.29% with one point a bump; 2.69% on VDD in the runs/21
       trial with the pads
   * - DRC
     - 0 violations on 118 of the die's 589 windows
     - the same
   * - LVS, routing
     - pass: 0 opens and 0 shorts of 73,071 nets
     - 71,216 nets

The figures that rest on the SRAM views are estimates, since the kit's SRAM
views are typical only. ``make views-notes`` in the same build wrote
doc/integration_pins.rst (unchanged) and doc/integration_timing.rst, and
doc/integration.rst takes its other figures from this build.

.. image:: route_release_1_3.png
   :alt: Final layout of runs/22: M6 buses across the bank columns, frame banks in two groups around the spine

The decoder mend on the same floorplan
--------------------------------------

The mend of an ``ACT`` behind parked commands (``act_behind_parked``) came
during this build. A second clone, of 6e773d6 with that decoder change, ran
beside it from 11:29 and shared its route lock. Its placement put the
allocator-to-fill-sequencer class (``u_alloc.last_open_frame`` to
``u_fill.head_discard``) at -30.6 ps, -17.1 ps after the tree, and four
repair rounds at global route left -15.5 ps on 5 endpoints, every other
class at +10.3 ps or more. The gate closed, as it must below its 10 ps
margin:

::

   func setup at ss -15.5 ps, margin 10.0 ps
   GATE CLOSED in func: func setup at ss -15.5 ps, margin 10.0 ps

The same class read +8.1 ps after the tree in the released build. The
change to the decoder does not touch that path, so the placement's new
draw moved it. The decoder's own classes were at +7.4 ps or more.

On placement parasitics the worst path of that database (-24.2 ps) runs
from the allocator's compare of ``last_open_frame`` through five buffers of
a long wire (about 135 ps, 762 to 898 ps) into the fill sequencer's compare,
and its capture leaf is clocked 64 ps before its launch leaf. Keeping the
fill sequencer's head registers near the allocator, or a later leaf for
``u_fill.head_discard``, are the candidate mends; neither was tried.

What was not done
-----------------

- The release is the RTL of fce4d5c. The decoder mend for an ``ACT``
  behind parked commands (6e773d6) and the later bench changes are not laid
  out. Their build stopped at the gate (above).
- DRC ran on 118 sampled windows in both sign-off runs, and ``make
  route-check`` was not run on this database.
- The gate's setup drift from global route to the first route was -31.3 ps
  at the worst of its 200 endpoints, more than its margin of 10 ps; the ECO
  round brought setup to +7.0 ps.
- DRT-1231 stopped the first incremental ECO attempt, as in runs/16 to
  runs/18.
- The grid trials ran OpenROAD's solver on a placement with its signal
  wires removed, not sign-off's analysis, and their figures are relative.
