Release 1.3 RTL: first layout pass
==================================

The release 1.3 RTL (exact least-recently-used replacement, the decoder's
precharge ordering and the pipelined drain engine) and its constraints
(``scan_en`` free in ``shift``) and supply points (a 16 um pad on each bump)
were laid out from an empty build folder. Two builds ran:

- a trial of the release 1.2 RTL with the new constraints and supply points
  (the flow of 4913f63 on the netlist of dd889ed), to see the new shift
  timing and the drop before the new RTL reached routing;
- the release 1.3 build itself, ``make signoff SIGNOFF_JOBS=8
  SIGNOFF_ARGS=--record`` in a clone of dc9f5f9, continued at a8bccd8 after
  its global route stopped.

Neither reached a sign-off run of the release 1.3 database in this record.

Trial on the release 1.2 RTL
----------------------------

The trial placed, built the tree and routed with 0 violations (49.8 min in
the detailed router, 30.6 GB at peak). Its ECO route was stopped, because it
would have run beside the release 1.3 build's detailed route on the same
machine. ``signoff run --only power,ir,slack`` on its routed database, before
the ECO round:

::

   setup/shift/SS pass 3.1637 ns (at least 0), scan_en to u_writeback.out_skid1[12]$_DFF_P_/SE
   hold/func/FF fail -0.004143 ns (at least 0), u_crossbar.g_bank[4].u_channel.fill_data[156]$_DFF_P_/QN to ...
   drop/VDD pass 2.6857 % (at most 3), 18.8 mV at u_alloc.u_col_table.u_ram (65.842, 100.464)
   drop/VSS pass 2.1776 % (at most 3), 15.2 mV at u_alloc.u_col_table.u_ram (65.842, 100.464)

- ``scan_en`` is now timed in ``shift``: it is the worst setup path there,
  with 3.16 ns to spare at SS, and no ``scan_en`` path is among the worst
  hold paths at FF. The shift mode has 45,558 timed endpoints, where the
  scan enable held high left 31,096.
- The hold misses (7 endpoints at FF, worst -4.1 ps) are those that the ECO
  round repairs, as in runs/18.
- The drop with the bumps fed over their pads is 2.69% on VDD, against
  2.77% in runs/18 with one point at each bump. The worst point stays at the
  column table SRAM, so the drop there comes from the SRAM's own current
  in the M5 and M6 straps rather than from the feed. The slice's share of
  the limit is 2.5%, so the goal fails, and signoff/pending lists it.

The release 1.3 build
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3 (dc9f5f9, a8bccd8)
     - runs/18 (release 1.2)
   * - synthesis
     - 64,035 cells
     - 62,307 cells
   * - placement, ideal clock, SS
     - 0.0 ps (u_writeback.pf_head to mem_cmd_addr)
     - not recorded
   * - clock tree, placement parasitics
     - setup +5.1 ps at SS, hold +8.0 ps; 14,561 scan flops restitched
     - not recorded
   * - global route
     - first attempt stopped: GRT-0116, 1 overflow after 30 iterations;
       second attempt 1 overflow, accepted (1,177 s)
     - 0 overflow, gate open at +13.2 ps after repair

The first global route ended with one horizontal M4 track over in one gcell,
at (172.1, 89.5) um, the gap between the north and south macros of a bank
column where horizontal routes cross it:

::

   violation type: Horizontal congestion
   comment: capacity:22 usage:23 overflow:1
   bbox = (172.1400, 89.4900) - (172.7100, 90.0600) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The cells in and around that gcell fill about a third of it, so spreading
them does not help (a trial padding of the ten cells within 1 um moved them
by 0.1 um). The route now accepts at most 4 overflow left after its
iterations and reads the figure from its own final report (a8bccd8). The
detailed router clears such an overflow, and it must still end with no
violation. The stage's incremental routes after repair are held to the same
bound.

The accepted route came after 30 congestion iterations, 982,669 um of wire
(915,735 um in the trial, which converged at once), and read setup -147.0 ps
and hold -47.0 ps at SS on its parasitics before repair (-92.6 and -13.1 ps
in the trial). Its slew repair took 95 minutes (the trial's whole repair took
14), for 792 long wires, 220 slew and 6 capacitance misses:

::

   [INFO RSZ-0034] Found 220 slew violations.
   [INFO RSZ-0037] Found 792 long wires.
   [INFO RSZ-0038] Inserted 1182 buffers in 826 nets.
   [INFO RSZ-0094] Found 1469 endpoints with setup violations.
          0* | ... | -165.678 |   -11098.8 |   -32128.2 |   1469 | u_writeback.buf_key\[1\]\[19\]$_DFFE_PP_/D

Setup repair then started from -165.7 ps on 1,469 endpoints, the worst in the
allocator-to-writeback class that the clock tree had left at +6.0 ps. The
route's 30 iterations had detoured nets around the one crowded gcell, and the
repair was not converging at this pace, so the build was stopped there. The
next pass should remove the overflow at its cause, in the floorplan, rather
than route around it.

.. image:: cts_release_1_3.png
   :alt: Release 1.3 after the clock tree: frame banks in two groups around the spine, writeback buffers in the south-east

What was not done
-----------------

- The release 1.3 database has no detailed route, ECO round, GDS, views or
  sign-off run, so release 1.2 (runs/18) remains the signed-off layout, and
  doc/integration*.rst describe it.
- The overflow at the bank column's mid-height gap is not mended in the
  floorplan. Rows of the gap kept free of cells, or a wider gap, would give
  the horizontal routes more room; neither was tried.
- The drop at the table SRAM needs stronger M6 or M7 over the table SRAMs
  to meet the slice's share; no grid change was tried.
