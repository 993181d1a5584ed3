Release 1.1 build from a clean checkout: SIGNOFF PASS
=====================================================

One clone of 8074e83 in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 18:53 to 21:30, with no pull, no
override and no stage run by hand. The locked limits stood beside the
clone, so the lock check ran too. The recorded sign-off run and a
``signoff run --release`` on the same build (21:32 to 21:51) gave:

::

   SIGNOFF PASS ostuni_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ostuni_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded run writes runs/signoff.csv and so leaves the record check
out; the release run compared its figures with the file and passed.

The project's own checks passed (scan, xprop, util, and vt: SLVT 6.2% of
cells).

What changed since runs/14
--------------------------

No input of a stage before the views changed, and every stage from
synthesis to the final database repeated runs/14: the clock-tree table, the
gate, the drift report, the timing reports and the final DEF are the same,
and the final DEF compares equal to that of runs/14 byte for byte after its
header. The layout picture is the same as ``route_closure.png``.

- The timing model is a late and an early library for each corner, written
  from sign-off timing of the final database with the derates in its arcs
  (views.tcl), in place of ``write_timing_model``.
- The views stage compares the SS and FF models with sign-off timing at
  every port and fails on an optimistic figure, and on two damaged models
  it must fail.
- The netlist view leaves out fill, decap and tap cells, and a physical
  netlist with them is added for LVS.
- The sign-off bench runs ``claim_at_accept`` inside ``pipeline_edges``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/15
   * - synthesis to the gate
     - as runs/14: 52,183 cells; gate open with setup +15.7 ps at SS against
       10, hold +12.6 / +12.0 ps (func) and +31.8 / +12.0 ps (shift), clock-pin
       slew 38.5 ps
   * - detailed route
     - 0 violations in 47.3 min (44.1 min in the router, 28.4 GB at peak),
       slower than runs/14's 35.8 min because other jobs shared the cores
   * - ECO
     - 881 nets, incremental, no DRT-1231, 0 violations in 28.0 min (25.5 min
       in the router, 29.5 GB at peak); no clock pin buffered
   * - final, on the final parasitics
     - setup +16.6 ps at SS; hold +8.1 (SS), +10.1 (TT), +4.7 ps (FF) in func
   * - views
     - the figures below

The gate's endpoints timed again on the first route's parasitics:

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200      15.5     -23.7      54.9      -1.2
   hold   ff        200      -1.9     -12.6       5.0       1.3

The drift of the worst setup endpoint is 23.7 ps again, over the gate's
margin of 10 ps. The margin stays at 10 ps for release 1.1; this run was
not used to set it.

Timing model
------------

Each corner's models were written in a session of their own (about
3.5 minutes a corner), read back with the functional netlist, and the SS
and FF models compared with sign-off timing of the same database at all
4,708 figures of each corner:

::

   PASS views-compare: 4708 model figures at ss match sign-off or exceed it, at most by 2.19 ps and at least by 0.88 ps
   PASS views-compare: 4708 model figures at ff match sign-off or exceed it, at most by 1.04 ps and at least by 0.58 ps

A copy of each model without the setup arc of ``mem_cmd_ready``, and one
whose rise setup figure there is 5 ps short, both failed the comparison,
and the read-back failed on the first:

::

   FAIL views-compare: 2 figures at ss, such as the model times no rise setup at mem_cmd_ready; ...
   FAIL views-compare: 1 figures at ss, such as the model is optimistic by 4.124 ps in rise setup at mem_cmd_ready
   FAIL views-lib: ostuni_dmc_ss_late.no_arc.lib against ostuni_dmc.v: mem_cmd_ready has no setup arc to clk
   FAIL views-compare: 2 figures at ff, such as the model times no rise setup at mem_cmd_ready; ...
   FAIL views-compare: 1 figures at ff, such as the model is optimistic by 4.417 ps in rise setup at mem_cmd_ready
   FAIL views-lib: ostuni_dmc_ff_late.no_arc.lib against ostuni_dmc.v: mem_cmd_ready has no setup arc to clk

The pessimism is the clock pin's arrival behind the top's ``BUFx2``, which
each arc takes from the other end of its range (5.4 to 7.7 ps at SS), and
nothing else: every figure of a corner and kind is pessimistic by the same
amount to 0.01 ps. The comparison times sign-off with the flow's own
extraction (``6_final.spef``), not with the sign-off command's.

Netlists
--------

::

   PASS views-netlist: ostuni_dmc_physical.new.v has the layout's 186237 cells
   PASS views-lib: ostuni_dmc_ss_late.new.lib links with ostuni_dmc.v (57980 cells, as in the layout), 1187 ports of which 1177 have their arcs to clk, ...

Sign-off
--------

Every figure of the sign-off report equals that of runs/14, the bench's
run time aside.

.. list-table::
   :header-rows: 1

   * - check
     - runs/14 and runs/15
   * - setup, SS
     - +16.6 ps
   * - hold
     - +4.7 ps at FF, +10.9 ps at TT, +9.1 ps at SS, both modes
   * - clock-pin slew, TT
     - 35.5 ps
   * - port skew
     - 32.2 ps (limit 45.5)
   * - clock latency, skew
     - 325.2 ps at SS, 81.2 ps skew
   * - die area
     - 55,203 um2, utilization 56.2%
   * - power (TT, workload)
     - 105.8 mW, of which 78.1 mW in the SRAMs and 7.3 mW in the clock
       (estimate)
   * - IR drop
     - 2.74% VDD (19.1 mV), 2.26% VSS (estimate)
   * - SLVT share
     - 6.2%
   * - bench
     - read hit 8, activate to prefetch 6, fill to readable 2 cycles; 1000
       columns and 1000 fills per kcycle

The recorded run wrote the same 19 figures to runs/signoff.csv as runs/14
did, so the file is unchanged.

The power and IR figures rest on the typical-only SRAM views, so they are
estimates, as are the paths that touch the SRAMs.

Router's check
--------------

``make route-check``'s script ran over the final database of runs/14 at 4
threads, whose DEF is the same as that of runs/15:

::

   [INFO FLW-0412] router's check over 40 tiles: 675 markers, 0 confirmed in 184 boxes

Not run
-------

- The retry of the incremental ECO route after DRT-1231 was not needed, so
  it has still not run.
- The mutant proof (``make mutant-proof``) is not part of ``make signoff``.
  It ran once on 102437d in the project's checkout: PROVED in 764 s.
