Release 1.4 build from a clean checkout
=======================================

Release 1.4 lays out three RTL changes on the release 1.3 floorplan,
constraints and flow: the decoder's parked-command mend, the held count
behind a waiting ``ACT`` and the fill sequencer's claim compare at the head
entries. A clone of 1d567e8 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 16:45, with no pull, override or
stage run by hand. Bench runs, the mutant proof and a ``make ci`` in a
second clone shared the cores with it.

The path that stopped the parked-command mend
---------------------------------------------

The parked-command mend's first build (a clone of 6e773d6, runs/22) stopped
at the routing gate at -15.5 ps on one endpoint, ``u_fill.head_discard``.
Its path report on the global-route parasitics:

::

   u_alloc.last_open_frame[3]/CLK                        343.4
   victim choice in the allocator (XOR2, OR4, OAI21, OA21, AO22)   694.1
   wire20379 (x 49.9 um) .. place12120 (x 239.7 um), five buffers  836.3
   per-entry claim compares beside the prefetch queue (x 240 um)   935.2
   64-way read of the compare results (AO32, OR5, OR5, NAND3, OA211, AO21)
   u_fill.head_discard/D (x 157.8 um)                    1184.0
   slack                                                 -15.5

The claim left the allocator's victim choice, crossed 190 um east to the
per-entry compares beside the prefetch queue and came back 82 um through
the 64-way read to the head register, whose leaf was clocked 49 ps before
the launch leaf. The eight-bank top already compared the claim with the
two selected head entries (the late-claim form). Both forms compute the
same discard flag, and the six-bank top now takes the late form too. Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``) proved the old
module at ``BANK_STAGE`` 0 and the new one equivalent, 1,878 of 1,878
cells; with the new compare cut to three frame bits the same script left 2
cells unproven.

The build
---------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/23 (1d567e8)
     - runs/22 (fce4d5c, release 1.3)
   * - synthesis
     - 64,492 cells
     - 64,035 cells
   * - placement, ideal clock
     - setup +0.5 ps at SS (the parked-command mend's build: -30.6 ps)
     - 
   * - clock tree, placement parasitics
     - setup +5.1 ps at SS, hold +8.0 ps; register arrival 358.5 to 408.4 ps
       at SS
     - +5.1 ps, +8.0 ps
   * - global route
     - 0 overflow, 908,487 um; setup -63.1 ps and hold -9.5 ps before
       repair, +2.1 ps after the first repair and +10.4 ps after one more
       round
     - 0 overflow, 935,778 um; -59.1 ps before repair, +15.0 ps after
   * - gate
     - open: setup +10.1 ps at SS against 10, hold +13.2 / +12.0 ps
       (SS / FF), worst endpoint ``u_decoder.g_wdata[5].u_gate.u_icg/ENA``
       from ``req_cmd[63]``
     - open at +15.0 ps
   * - detailed route
     - 0 violations, 42.9 min, 30.8 GB at peak; setup -1.2 ps at SS and
       hold -1.4 ps at FF on the routed parasitics; the gate's 200
       endpoints moved by -23.6 to +59.7 ps (mean +6.9) in setup
     - 0 violations, 57.6 min; -8.6 ps, -1.7 ps; -31.3 to +53.8 ps
   * - ECO edits
     - 32 slew and 103 hold buffers, 14 cells resized (10 by threshold
       voltage); 1,547 nets to route
     - 60 slew and 78 hold buffers; 1,548 nets
   * - ECO route
     - attempt 1 stopped after 1,488 s on DRT-1231 at
       ``u_response.g_word[3].word[22]$_DFF_P_/SI``; attempt 2 ended with 235
       router markers, unchanged from its 3rd to its 64th iteration; every
       signal net (73,076) was then routed again, which ended with the same
       235 markers
     - attempt 1 stopped on DRT-1231; attempt 2 ended clean
   * - threshold voltage ECO
     - 1 cell swapped: setup 4.9 to 7.0 ps at SS, hold +3.4 ps, on the
       routed parasitics
     - no cell swapped
   * - final, flow's own report on 6_final.spef
     - setup +7.0 ps at SS; hold +3.6 (SS), +7.1 (TT), +5.9 ps (FF) in func
     - +7.0 ps; +8.7, +11.7, +6.1 ps

The router's markers after the ECO route
----------------------------------------

The 235 markers are 162 metal spacing markers on M1 to M3 (most between
clock nets and the rails, at the outputs of clock gates and clock
buffers), 15 shorts on M2 and M3, 25 cut spacing markers on V3, V5 and V6,
and end-of-line and recheck markers. A full reroute from empty wires ended
at the same count, so they do not follow the wires that the router lays.
The router's own checker (``drt::check_drc``) was run again on the written
databases in a box 1.5 um wider on each side than every eighth marker (30
boxes): it found no marker in any of them, neither on the routed database
before the ECO (5_route.odb) nor on the ECO's (5_3_eco.odb). The
router's full check of the final database (``route_check.tcl``, in tiles,
run by hand beside the sign-off run) found 715 markers in its 40 tiles and
confirmed none in 203 boxes, as on runs/18 (719, none confirmed). Sign-off's routing, LVS and DRC checks judge the written
layout (below). Why the ECO session's router counts markers that its
checker does not find on the written layout was not found.

Sign-off
--------

The recorded sign-off run (about 20:00 to 20:23, 8 jobs) passed every check:

::

   PASS  routing      6 of 6 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1296 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ostuni_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending was empty at 1d567e8 and stays empty. runs/signoff.csv is
the file that this run wrote; the record check is not applicable in a
recording run, and the release run below compares the same build with it.

``signoff run --release`` on the same build, from a clone of bc42593 with
the record of this run (20:35 to 20:59, 10 jobs), failed on the record
alone: the bench run ``holds_random``, added after 1d567e8, gave two figures
that the recorded run could not write. ``signoff run --only bench
--record`` on the same build added them (68 and 74 at ``WINDOW`` 112 and
160) and changed no other figure, and the release run from f8c6c6d (21:03
to 21:23) gave:

::

   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS ostuni_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed after the recorded run:

::

   PASS check-scan: 16 chains of 910 to 911 flops, 14563 of 14563 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 33.3% of the free core (limit 65%), utilization 20.7% of the core
   PASS check-vt: SLVT 5.8% of cells (limit 32%)

.. list-table::
   :header-rows: 1

   * - figure
     - runs/23
     - runs/22 (release 1.3)
   * - setup, SS, func
     - +7.0 ps, ``u_alloc.k2_pre_frame[0]`` to ``u_alloc.dir_rank[0][1]``
     - +7.0 ps
   * - hold, func and shift
     - +5.7 ps at SS (``mem_fill_data[15]`` to the fill skid buffer),
       +7.3 ps at TT, +6.4 ps at FF
     - +10.1, +11.7, +6.1 ps
   * - setup, shift, SS
     - +3.13 ns, ``scan_en`` to ``u_writeback.out_skid1[85]``
     - +3.15 ns
   * - clock-pin slew, TT
     - 40.4 ps (limit 60)
     - 34.0 ps
   * - port skew, func
     - 26.1 ps at SS (limit 45.5); 18.9 ps at TT, 21.3 ps at FF
     - 25.8 ps at SS
   * - cells
     - 64,476 after synthesis (sign-off's count); 70,424 placed, 11,011 um2
     - 64,019; 70,329, 11,019 um2
   * - wire length
     - 765,635 um, 814,507 vias
     - 789,116 um, 817,177 vias
   * - power (TT, workload)
     - 109.6 mW, of which 78.2 mW in the SRAMs and 9.5 mW in the clock
       (estimate)
     - 108.5 mW
   * - static drop, bumps fed over their pads
     - 2.04% (14.2 mV) on VDD, 1.50% (10.5 mV) on VSS (estimate)
     - 2.03%, 1.49%
   * - DRC
     - 0 violations on 118 of the die's 589 windows
     - the same
   * - LVS, routing
     - pass: 0 opens and 0 shorts of 73,166 nets
     - 73,071 nets
   * - comparison with the RTL
     - all but 5 of 46,676 compare points proved; the decoder's
       ``frames_short`` and four ``park_op`` bits rest on 20,000 random
       cycles
     - the same five

The figures that rest on the SRAM views are estimates, since the kit's SRAM
views are typical only. ``make views-notes`` in the same build wrote
doc/integration_pins.rst (unchanged) and doc/integration_timing.rst, and
doc/integration.rst takes its other figures from this build. The views
read back, and the SS and FF models are pessimistic at every port, by 0.92
to 2.21 ps at SS and 0.62 to 1.02 ps at FF; the damaged models failed as
they must.

.. image:: route_release_1_4.png
   :alt: Final layout of runs/23: M6 buses across the bank columns, frame banks in two groups around the spine

What was not done
-----------------

- The 235 router markers of the ECO route were looked at in 30 boxes and
  in the tiled check, not each on its own.
- DRC ran on sampled windows in the sign-off run.
- The gate's setup drift from global route to the first route was -23.6 ps
  at the worst of its 200 endpoints, more than its margin of 10 ps; the ECO
  round brought setup to +7.0 ps.
- DRT-1231 stopped the first incremental ECO attempt, as in runs/16 to
  runs/22.
