Final database from the ECO route, and two nets laid again
=========================================================

The build folder of runs/09 stayed in place, and its clone was
fast-forwarded three more times. Each time ``make signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` ran again. The content stamps kept every stage up to
the ECO route, so no pass changed the placement, the tree, the routes or the
ECO round of runs/09.

First pass: c6fb0e4, 00:06 to 00:37
-----------------------------------

c6fb0e4 removes the flavour round, so the final database comes from the ECO
route again. ``6_final.odb`` was deleted by hand first: its stamp had not
changed, so make would have kept it.

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 23 passed; failed: routing, clocks; open: slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS check-scan: 16 chains of 848 to 849 flops, 13570 of 13570 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 30.0% of the free core (limit 65%), utilization 18.7% of the core
   PASS check-vt: SLVT 5.7% of cells (limit 32%)

``clocks`` failed on port skew and on the pending clock-slew row, under
which nothing failed any more; that row is removed.

.. list-table::
   :header-rows: 1

   * - check
     - runs/08
     - this pass
   * - setup, SS
     - -109.9 ps, 210 endpoints, TNS -12.45 ns
     - -97.0 ps, 209 endpoints, TNS -10.03 ns
   * - hold, FF
     - -5.1 ps, 3 endpoints
     - -6.0 ps, 5 endpoints (``out_data[112]`` to
       ``u_response.g_word[4].word[15]/SI`` again); TT and SS pass
   * - clock-pin slew, TT
     - 70.3 ps at the reset flop
     - 48.8 ps worst, passes
   * - port skew, SS
     - 50.4 ps at ``u_fill.beat_count[2]``
     - 50.2 ps there (48.1 at TT, 45.8 at FF), limit 45.5
   * - data slew, SS
     - 14 pins, worst 392.5 ps
     - 11 pins, worst 385.8 ps at ``u_crossbar.g_bank[5].u_channel.col_wdata[187]/D``
   * - routing
     - pass
     - one M4 corner spacing, ``net10575`` and ``net13226`` at
       (97.497, 38.388) um
   * - parasitics, lvs, drc, rtl, gatesim, equiv
     - pass
     - pass
   * - power (TT, workload)
     - 107.0 mW
     - 107.0 mW, of which macros 78.1 mW (estimate)
   * - IR drop
     - 2.74% VDD
     - 2.74% VDD, 19.2 mV (estimate)

The power and IR figures rest on the typical-only SRAM views, so they are
estimates.

Nets laid again: fafaf69 and 6055269, 00:38 to 01:08
----------------------------------------------------

The router had reported no violation, and the sign-off routing check found
the corner spacing above. fafaf69 added a last ECO stage that cleared the
wires of ``net10575`` and ``net13226`` on the ECO route's database and ran
the detailed router with every other wire kept. Its first pass over the die
found 102 violations in the kept wires by 30%. At 50% it stopped:

::

   [ERROR DRT-1231] Pin u_decoder.window_left\[11\]\[0\]$_DFFE_PP_/SE does not have access point
   Error: eco_nets.tcl, 37 DRT-1231

6055269 took the fill out for the route, as the ECO route does. The same
102 violations and the same error came at the same points. A third try,
outside make, first ran ``pin_access`` over the whole block and then the
route. It stopped the same way, so a stale access point kept in the
database is not the cause. That flop's
nets had not been touched. The incremental mode thus failed here on two
nets as it had on the ECO round's 2,863 (runs/06, runs/07). The stage was
removed in c71a453, whose flow is again that of c6fb0e4, and the corner
spacing stays open in signoff/pending. Neither make reached the final
database, so the figures of this record are those of the first pass, and
runs/signoff.csv holds them.

The layout picture ``route_release_pass.png`` beside this record is the
final database of the first pass.
