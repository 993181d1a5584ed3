Uninterrupted pass from a clean checkout
========================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran once, without a
stop, in a fresh clone with an empty build folder, from 21:17 to 00:04. The
clone was of b65b848. While make was in its first stages the clone was
fast-forwarded twice, to 16f3908 at 21:33 and to de5ee5c at 22:00. Both
changed only the scripts of stages that make had not reached yet
(``eco_vt.tcl``, and ``eco_port_buffers.tcl`` with plan.rst). Make reads a
stage's script and hashes its inputs only when it reaches that stage, so
every stage ran from de5ee5c's files, and the Makefiles were the same in
all three commits. The run's new stage, a flavour-swap round after the ECO
route, broke the layout (below) and was removed in c6fb0e4. runs/10 reran
from the final database onwards in this build.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - end
   * - synthesis
     - 50,808 cells
     - 21:20
   * - floorplan, placement
     - core 301.75 x 176.04 um at 52%
     - 21:24
   * - clock tree
     - -74.4 / +8.0 ps (placement parasitics), 9,360 hold buffers, register
       clock arrival 463.2 to 515.7 ps at SS
     - 21:34
   * - global route
     - no overflow at 19.21%; -196.3 / +3.0 ps after its repair
     - 22:00
   * - detailed route
     - 0 violations, 6 iterations, 44.5 min, 29.5 GB peak; -159.5 / -8.9 ps
       on its extracted parasitics
     - 22:46
   * - ECO edits
     - 184 slew misses found at the new 20% margin and 183 buffers added;
       setup repair to -23.6 ps; 29 registers skewed; the reset flop's clock
       pin (72.5 ps at SS) buffered; 321 hold buffers; 4,895 nets to route
     - 22:51
   * - ECO route
     - every signal net laid again, 0 violations, 6 iterations, 41 min,
       30.0 GB peak
     - 23:35
   * - flavour round
     - in its own session: setup -97.0 -> -97.2 ps (114 swaps), hold -6.0 ->
       -2.6 ps (5 swaps), then setup -917.6 ps
     - 23:37
   * - final database, GDS, views
     - setup -95.7 ps at SS, hold -20.7 ps at FF (one corner a session)
     - 23:44
   * - sign-off run and own checks
     - SIGNOFF FAIL, 21 passed
     - 00:04

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 21 passed; failed: routing, lvs, parasitics, slack,
   clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS check-scan: 16 chains of 848 to 849 flops, 13570 of 13570 scan flops shifted
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 30.0% of the free core (limit 65%), utilization 18.7% of the core
   PASS check-vt: SLVT 5.9% of cells (limit 32%)

The flavour round broke the layout. ``routing`` and ``lvs`` found 353 open
nets, for example ``_20558_`` (``_50055_/Y`` on M1 does not reach
``_50056_/A``), and ``parasitics`` found the same 353 nets without full
parasitics. The round had swapped 119 cells, and the number of nets on their pins
is of that order. Each of the three open nets that the report names first
joins a swapped cell (``_50055_`` AND3x1 and ``_50056_`` INVx1, both R to
SL). The
round swapped masters inside an incremental global route, which it opened
because a swap outside one crashed the tool (signal 11 in the global
router's callback). The round's own timing also parted from the written
database. Within its session, hold at
``u_crossbar.g_bank[2].u_channel.fill_data[209]/D`` rose to -2.6 ps and
setup fell to -917.6 ps. Read again with the extracted parasitics, the
database gave -20.7 ps and -95.7 ps. Which of the two effects broke the
wires was not traced further, and the stage was removed.

Before the flavour round, on the ECO route's extracted parasitics (both
corners in one session, as the stage read them), setup was -97.0 ps
(-109.9 in runs/08), hold -6.0 ps and 11 pins were over the slew limit
(14 in runs/08). The ECO round's two new edits had these effects:

- clock-pin slew passes: the worst register clock pin is 48.6 ps at TT
  (``clock_slew_final``), and the sign-off run found nothing under the
  pending clock-slew row;
- data slew: 11 pins over the limit at SS, worst 383.2 ps at
  ``u_crossbar.g_bank[5].u_channel.col_wdata[187]/D``, against 14 pins and
  392.5 ps in runs/08.

Port skew is unchanged: ``u_fill.beat_count[2]`` is 50.0 ps after the port
registers' mean at SS. Its leaf buffer ``clkbuf_leaf_275_clk_regs_root``
hangs at the end of a long wire from its level-5 buffer
(``clkbuf_5_18__f_clk_regs_root``, 30.7 fF on four loads). On runs/08's
final database, 103.2 ps passed at SS from that buffer's output to the
leaf's output, against about 31 ps for the other leaves on the same
register's tree.

The layout is that of runs/10 except for the flavour swaps, so the picture
is kept with runs/10 only.
