ECO round again with distinct names
===================================

The pass of runs/07 was taken again from its ECO round on commit f42b0cb,
which gives the useful-skew buffers and their nets different name stems.
The build folder of runs/07 was copied up to the extracted routed database
into a fresh clone of f42b0cb, and ``make signoff SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` ran from 19:20 to 20:41. The content stamps kept
every stage up to the routed database and reran the ECO round, the final
database, the GDS, the views, the sign-off run and the own checks. No
sign-off run has yet come from a single uninterrupted make on f42b0cb.

The ECO round repeated runs/07 exactly (the same 29 registers skewed, 300
hold buffers, 2,863 nets, seven route iterations to no violation), and the
timing figures are the same. This time every check read the final netlist:

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 20 passed; failed: rtl, power, ir, parasitics,
   slack, clocks, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults
   PASS check-scan: 16 chains of 848 to 849 flops, 13570 of 13570 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 30.0% of the free core (limit 65%), utilization 18.6% of the core
   PASS check-vt: SLVT 5.7% of cells (limit 32%)

rtl, power, ir, parasitics and record failed only on their own pending rows
from runs/05, under which nothing failed any more. Those rows are removed,
and runs/signoff.csv holds this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - runs/07
     - this run
   * - parasitics
     - 37 nets without parasitics
     - 100% of 228,265 pins annotated
   * - power (TT, workload)
     - not run
     - 107.0 mW, of which macros 78.1 mW (estimate)
   * - IR drop
     - not run
     - 2.74% VDD at the command table SRAM, 2.25% VSS at the column table
       SRAM (estimate)
   * - rtl
     - not run
     - 571 of 571 outputs and 13,599 of 13,603 next states proved; 4 compare
       points rest on 64 random runs of 20,000 cycles
   * - equiv, structure, crossings, gatesim
     - not run
     - pass
   * - scan shift simulation
     - did not build
     - pass

The power and IR figures rest on the typical-only SRAM views, so they are
estimates. The table SRAMs' own M5 straps brought the drop at them under the
3% limit on a full pass for the first time.

What still fails, as signoff/pending lists it:

- setup -109.9 ps at SS, 210 endpoints, and hold -5.1 ps at FF, 3 scan
  inputs, both after the ECO round's full route (runs/07);
- port skew 50.4 ps at ``u_fill.beat_count[2]`` against 45.5 ps;
- clock-pin slew 70.3 ps at TT on ``rst_pin$_DFF_P_`` against 60 ps;
- data slew on 14 pins at SS, worst 392.5 ps against 320 ps.

The reset flop ``rst_pin$_DFF_P_`` stands at the north edge beside its port
and hangs on a level-5 clock net (``clkbuf_5_15__f_clk_regs_root``), about
100 um of wire from that buffer, which explains its slew. The other two
have not been traced yet. The layout is that of
runs/07, so no new picture is kept.
