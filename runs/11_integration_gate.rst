Integration build to the routing gate, and clock tree trials
============================================================

This record covers the runs that chose what went into runs/12: one build
of the integration commits from synthesis to the gate before detailed
routing, and four runs of the clock tree stage alone. None was routed.

Integration build: 0991a51 and fd4a3a2, 03:03 to 03:59
------------------------------------------------------

A clone of 0991a51 (the slot tag and fill head registers of d1393a6, the
frozen outline, repair with a 100 um wire limit) ran ``make place`` with an
empty build folder. The clone was then pulled to fd4a3a2, which adds the
path class report, the gate and its margins and changes no placement
stage, and ran ``make cts`` and ``make global-route``.

.. list-table::
   :header-rows: 1

   * - stage
     - runs/09
     - this build
   * - synthesis
     - 50,808 cells
     - 51,871 cells
   * - floorplan
     - core 301.75 x 176.04 um at 52.0%
     - the same core, frozen, at 52.2%
   * - placement, ideal clock, SS
     - 0 ps
     - -4.5 ps (``mem_fill_valid`` to ``u_fill.queue_head``)
   * - clock tree, after repair
     - -74.4 / +8.0 ps, 9,360 hold buffers
     - -18.0 / +8.0 ps, 5,429 hold buffers
   * - global route, before repair
     - not recorded
     - -56.0 / -12.1 ps
   * - global route, after repair and incremental route
     - -196.3 ps
     - -30.8 ps; no overflow, 18.87% used
   * - gate, func at SS
     - -197.2 ps, 11 slew misses (measured afterwards on its database)
     - -26.7 ps against a margin of 10, no slew or capacitance miss;
       hold +12.1 (SS) and +5.9 ps (FF); shift hold +33.3 and +12.0 ps

The gate stopped make. The path classes at global route:

::

   port         u_fill          330    -30.2   23.2  mem_cmd_ready -> u_fill.queue_frame[49][0]/D
   u_crossbar   u_crossbar        5    -15.9   11.8  ...g_bank[5].u_channel.col_valid -> ...u_sram.u_low/wd_in[1]
   u_fill       u_fill            5     -9.1   13.1  u_fill.queue_head[2] -> u_fill.head_frame[3]/D
   u_writeback  u_writeback      10     -5.8   13.6  u_writeback.read_buf -> u_writeback.buf_state[0][2]/D

The directory-to-slot-tag class of runs/10 (192 endpoints at -97.0 ps) is
gone. The head registers moved the fill unit's 64-way read off the skid
buffer's discard flag, but the first form compared the claim after the read
(-70.2 ps on ``head_discard`` before repair), so a9d198a compares every
entry first. The worst class was now ``mem_cmd_ready`` into the queue's
64 write enables: an input at 320 ps whose capture clock arrives 67 ps
before the launch of the port budget (5% derate on each side), so 476c9bb
puts a register between the port and the queue.

The slew misses of runs/09 came from 128 um crossbar nets. With the wire
limit, repair at global route inserted 645 buffers on 535 nets, and the
gate found no slew miss.

Clock tree trials on this build's placement, 04:11 to 04:24
-------------------------------------------------------------

The scan chains, stitched by position after global placement, joined flops
on different leaves in 10,045 of 13,618 links, and the unshared part of
each pair of clock paths then took hold buffers. The re-stitch by leaf
(branch restitch) and the tree from the north pin with larger leaves and
stronger gates (branch tree) were run on this build's ``3_place.odb``, each
as one run of ``cts.tcl`` followed by ``timing.tcl`` on estimated wires.

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - hold buffers
     - setup after repair
     - register clock arrival, SS
     - links across leaves
   * - as in runs/09 (this build)
     - 5,429
     - -18.0 ps
     - 479 to 538 ps
     - 
   * - re-stitch only
     - 325
     - -18.2 ps
     - 479 to 538 ps
     - 886 of 13,618
   * - re-stitch and tree
     - 2,195
     - -10.8 ps (timing.tcl: -11.0 at SS; hold +7.8, +6.0 and +7.0 ps at SS,
       FF and TT)
     - 370 to 426 ps
     - 390

On runs/09's placement the tree alone had missed hold at FF by 22.0 ps
after repair, on scan inputs of registers behind the gates farthest from
the die's centre. With the re-stitch it closed, so both went into runs/12.
Port registers lay within -16.6 to +17.6 ps of their mean at SS and -21.8 to
+27.7 ps at FF, on estimated wires.

Global route to routing, on runs/09's build
-------------------------------------------

The gate's margins come from ``route_drift.tcl`` on the global route and the
first detailed route of runs/09: the worst 200 endpoints at global route,
timed again on the routed parasitics.

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200       7.3      -8.6      60.7    -159.5
   hold   ff        200       1.4     -11.2      13.7      -4.9

So the gate asks for 10 ps of setup, and repair at global route aims at 15 ps
of setup and 12 ps of hold.

Not run
-------

Neither the integration build nor the trials were routed. The incremental
ECO route of eco_route.tcl was tried once on runs/09's ECO database (4,895
nets): it passed the point where earlier tries had stopped with DRT-1231,
but the machine ran out of memory 17 minutes in, with another job beside it,
so the result is unknown.
