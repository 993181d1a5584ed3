Clean-checkout pass
===================

``make signoff SIGNOFF_JOBS=10`` ran once, without a stop, in a fresh clone
of commit 4d33f33 with an empty build folder: synthesis, floorplan, scan,
placement, clock tree, global and detailed routing, the ECO round, fill, the
GDS, the hand-off views, the sign-off run in both modes at every corner and
the project's own checks. It started at 04:47 and stopped at 08:44, ten
minutes into the ECO round's detailed route, so no GDS, view or sign-off run
came from it. This is the first pass built from the synthesis that maps
arrays before Yosys widens them, and with the scan-out buffers named without
brackets.

Synthesis and placement
-----------------------

Synthesis gave 50,808 cells (7,519 um2 of standard cells, 20,102 um2 of
macros), and the floorplan the same 301.75 x 176.04 um core at 52.0% as
runs/05. 13,570 flops became scan flops in 16 chains.

Placement repair stopped at -30.3 ps (ideal clock), at the skid buffer's
discard flag in the fill sequencer, where runs/05's netlist had met timing
(+1.1 ps). The path runs from the queue's head pointer through a buffer tree
(fanout 71), the multiplexer that picks the head entry among the 64 queue
entries, and the frame compare. We have not compared the structure of the
two netlists on this path.

::

   71   52.9   39.9   63.1  727.7 v wire13737/Y (BUFx16f_ASAP7_75t_SL)
    8   29.9   22.6   72.3  800.0 v load_slew13736/Y (BUFx16f_ASAP7_75t_SL)
    1   22.8  102.1  178.0  978.0 v _78953_/Y (OA211x2_ASAP7_75t_SL)
    1    3.0   29.1  116.3 1094.3 v _78956_/Y (OR3x2_ASAP7_75t_SL)
   ...
                19.5    0.0 1353.9 ^ u_fill.skid_discard[1]$_SDFFE_PP1P_/D
                             -94.3   slack (VIOLATED)

(global-route database, parasitics estimated from placement, SS.)

Clock tree and global route
---------------------------

::

   [INFO FLW-0304] register clock arrival at ss: 436.2 to 485.5 ps, mean 451.8
   [INFO FLW-0304] register clock arrival at ff: 269.8 to 317.7 ps, mean 285.4
   [INFO RSZ-0032] Inserted 9012 hold buffers.
   worst slack max -74.5
   worst slack min 8.0

Global routing converged with no overflow at 19.2% use and 836 mm of wire.
Setup was -157.3 ps before repair and -72.0 ps after it (268 endpoints, the
worst again at ``u_fill.skid_discard``), hold +6.1 ps after 771 more hold
buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/05 setup (ps)
     - this pass setup (ps)
     - hold (ps)
   * - placement, ideal clock
     - +1.1
     - -30.3
     - 
   * - clock tree
     - -21.4
     - -74.5
     - +8.0
   * - global route, after repair
     - -29.1
     - -72.0
     - +6.1

Detailed route
--------------

Detailed routing converged in seven iterations and 120 minutes on 8 threads
(peak 29.9 GB), with no violation and no antenna violation, and 122,261
fillers were placed. It took longer than runs/05 (87 minutes), mostly in the
first two iterations:

::

   [INFO DRT-0199]   Number of violations = 18264.
   [INFO DRT-0199]   Number of violations = 2037.
   [INFO DRT-0199]   Number of violations = 1246.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0402] 0 violations left by the router
   [INFO ANT-0002] Found 0 net violations.

On the routed SPEF the ECO round read -105.2 ps of setup and -15.2 ps of
hold at SS and FF.

ECO round
---------

No input started a setup miss, so no port buffer moved, and the round
repaired slew (35 nets), setup and hold. Setup repair, timed on the routed
parasitics, reached -25.9 ps at the skid buffer's discard flag, with 2
endpoints left of 215; hold repair added 572 buffers and met +8.0 ps.
1,531 nets were to be routed again. Ten minutes into that route the router
stopped:

::

   [ERROR DRT-1231] Pin u_writeback.mem_wdata_data\[207\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 69 DRT-1231
   make: *** [flow/backend.mk:71: build/flow/pnr/5_3_eco.odb] Error 1

The pin belongs to a flop that the edits did not change. We tried the
round again with the wires of every net around the 817 changed cells
destroyed too (cells within 1 um in the same and adjacent rows, 4,448 cells
and 8,195 nets), and the router stopped at the same pin, so that change was
dropped. The cause is not known yet. Next steps are to find what sits at
that flop after the edits' legalisation (a moved neighbour, a hold buffer or
a grid via over SE), and to keep unchanged cells locked during the round's
detailed placement so that only new and resized cells move.

Not run
-------

Because the chain stopped at the ECO round, this pass has no final
database, GDS, views, sign-off run or own checks on the final database.
The last sign-off run is still that of runs/05, and signoff/pending keeps
its rows. The layout picture ``route_clean_checkout.png`` beside this record
is the routed database before the ECO round.

Measured beside the pass
------------------------

- Power and IR drop on the runs/05 routed database, with its 16 scan-out
  buffers renamed in a copy so that the parasitics fit (``signoff run
  --only parasitics,power,ir``): parasitics 100% of pins annotated, power
  105.9 mW at TT on the workload (macros 78.1 mW), IR drop 3.76% on VDD and
  3.04% on VSS, both at the table SRAMs, so IR fails its 3% limit. The same
  run with a macro grid of M5 straps every 0.54 um over the table SRAMs gave
  2.76% and 2.26%. That grid is now in the floorplan (see the power grid
  section of the plan). These figures rest on the SRAMs' typical views and
  are estimates.
- Placement of this pass's floorplan with the input buffers put back beside
  their pins after global placement: inputs with a buffer over 20 um from the
  pin went from 507 of 594 to 14, and setup from inputs at placement from
  -9.7 to -4.5 ps. Now in the flow.
- ``make ci`` in a clean clone with an empty HOME on commit b2c2441, which
  holds both changes and the new bench cases: exit 0 in 24 min 31 s.
