First routed pass
=================

``make signoff`` was started again on commit 516ead4, with the frozen RTL,
the macros on track and the reworked clock-tree stage, and reused the placed
database of that RTL (synthesis 50,723 cells, placement 51,368). The ECO
and fill scripts were changed while it ran, and the chain was restarted from
the stage that each change touched: from detailed routing on commit b0cefa6,
whose ECO round repairs hold only. The sign-off run and the figures below
are for that database.

Clock tree
----------

The reworked stage gave a tree whose register arrivals spread over 40 ps at
SS, where the tree of runs/04 spread over 116 ps:

::

   [INFO FLW-0304] register clock arrival at ss: 450.8 to 490.3 ps, mean 466.4
   [INFO FLW-0304] register clock arrival at ff: 280.1 to 314.9 ps, mean 295.4
   [INFO RSZ-0032] Inserted 8604 hold buffers.
   worst slack max -21.4
   worst slack min 8.0

Clock-pin slew at TT was at most 50.0 ps (limit 60), at 13,084 pins.

Global route
------------

Global routing converged with no overflow at 18.4% use (M2 30.7%, M6 27.0%)
and 804 mm of wire. Setup was -178.6 ps before repair (44 slew misses) and
-29.1 ps after it, hold +7.6 ps after 598 more hold buffers.

Detailed route and fill
-----------------------

Detailed routing converged in five iterations and 87 minutes on 8 threads,
with no violation left and no antenna violation:

::

   [INFO DRT-0199]   Number of violations = 17803.
   [INFO DRT-0199]   Number of violations = 1893.
   [INFO DRT-0199]   Number of violations = 1135.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0402] 0 violations left by the router
   [INFO FLW-0403] 0 nets without wires

The first attempt of this pass reached the same result and then stopped in
filler placement, before the database was written:

::

   [ERROR DPL-0050] No fillers found for RVTN.

The placer fills each gap with fillers of its neighbours' implant layer, and
only the LVT fillers and decaps were offered. The route and ECO stages now
offer all three flavours (122,525 fillers placed), and the route stage
writes its database before fill.

Timing of the routed database
-----------------------------

From the routed database's SPEF, before the ECO round:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - -77.0
     - -5.8
   * - FF
     - +190.6
     - -7.2
   * - TT
     - +119.3
     - -4.2

Setup TNS was -1,846.6 ps. The worst paths end at the writeback buffers' key
registers (``u_writeback.buf_key``) and start in the allocator. They cross
two high-fanout nets (39 and 100 loads), whose routed wires add 132 and
235 ps at single gate inputs:

::

   39   37.2   43.5   39.3  533.6 v place12513/Y (BUFx10_ASAP7_75t_L)
    1    0.6   22.5  132.0  665.6 v _49688_/Y (OA211x2_ASAP7_75t_R)
  100   90.2   48.7   33.4  966.8 v place9793/Y (BUFx10_ASAP7_75t_SL)
    1    0.6   27.0  235.1 1202.0 v _72254_/Y (AND2x2_ASAP7_75t_R)

The misses at the south command register that runs/04 showed are gone on
the routed wires. The ECO round moved the input buffer of every input that
starts a setup miss back to its pin, found none, and repaired hold only, so
the setup misses went on to sign-off. The ECO round now repairs setup as
well when nothing moves.

Sign-off run
------------

The GDS (95 MB) and the views were written from the ECO round's database,
and ``signoff run signoff/ostuni_dmc.toml`` ran on it in both modes at every
corner, by hand beside the final reports, since the chain had stopped at
the GDS (the file in progress had a name that KLayout could not read as
GDS). Verdict ``SIGNOFF FAIL``: 22 checks passed, among them routing, drc,
lvs, clocks, gatesim, equiv, crossings, sdc and constrained; frozen,
antenna, rebuilt, levels and faults had nothing to judge.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -76.9 ps at SS in ``func``, 44 endpoints, TNS -1.84 ns; hold
       +2.4 ps (FF) and every other item met
     - the high-fanout nets above; the ECO round did not repair setup
   * - electrical
     - 159 pins over the 320 ps slew limit at SS, worst 420.8 ps
     - the same nets
   * - parasitics
     - 32 of 64,904 nets without parasitics
     - the 16 scan-out buffers were named ``scan_out[2]_buffer``, which the
       SPEF reader does not find (STA-1648)
   * - power, ir
     - not run
     - the same names
   * - rtl
     - 346 RTL registers without partner
     - synthesis widened the arrays before mapping them
   * - record
     - no row in runs/signoff.csv
     - first run

::

   FAIL  slack        35 of 36 items passed, 216 s
           fail setup/func/SS: -0.076897 ns (at least 0), u_alloc.k2_bank[1]$_DFFE_PP_/QN to u_writeback.buf_key[0][5]$_DFFE_PP_/D; 44 of 29430 endpoints miss, by 1.844 ns in all
   [WARNING STA-1648] 6_final.spef line 332510, instance scan_out\[2\]_buffer:A not found.
   SIGNOFF FAIL ostuni_dmc (not signed off): 22 passed; failed: rtl, power, ir, parasitics, slack, electrical, record

The project's own checks passed on the final database: all 13,593 scan
flops shifted through the 16 chains, no control output was unknown after
reset, density 29.3% of the free core (utilization 18.2% of the core with
the macros counted out of the cells), and SLVT 4.5% of the cells.

Fixes that followed, each for the next run: the scan-out buffers are named
without brackets, synthesis maps the arrays before they can be widened
(``rtl`` then passed 7 of 7 on the synthesized netlist, 50,808 cells), and
the ECO round repairs slew and setup when no port buffer moves. Setup and
slew repair on the routed database, and power and IR drop, have not been
measured yet. Figures that involve the SRAMs are estimates, since their
timing views are typical only.

The picture ``route_first.png`` beside this record is the routed layout.
