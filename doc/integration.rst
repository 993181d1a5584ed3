Ostuni-DMC integration notes
============================

Ostuni-DMC is one slice of the DRAM model cache, and the chip places eight of
them, one for each board-memory channel. Each slice is a flat ASAP7 block
clocked at 1.1 GHz, with its requests on the west edge, its responses on the
east edge, board memory on the south edge and clock, reset and scan on the
north edge. These notes give what the chip team needs to place, connect, time
and test a slice. Every figure comes from the final database of runs/23, the
build of release 1.4, which is signed off.

Views
-----

``make views`` writes the views from the final database into
``build/views``. Each one is read back in a fresh tool session before it
takes its place there, and a view that does not read back stops make.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
     - read back by
   * - layout
     - ``ostuni_dmc.gds``
     - the final layout with filler and decap cells, streamed with the
       kit's layer map
     - KLayout: one top cell, the outline, M1 to M9 and V1 to V8 on the
       kit's numbers, a label for every pin, fill present
   * - abstract
     - ``ostuni_dmc.lef``
     - outline, every pin on its edge and layer, obstructions over the
       whole outline, VDD and VSS on M9
     - OpenROAD: every pin against the database, obstructions on M1 to M7
   * - timing model
     - ``ostuni_dmc_ss_late.lib`` and ``ostuni_dmc_ss_early.lib``, the
       same for ``tt`` and ``ff``
     - the ``func`` mode at sign-off, with its derates, a late and an early
       library for each corner
     - OpenSTA: each library links the functional netlist, every port with
       its arcs to ``clk``; compared with sign-off timing at every port at
       SS and FF
   * - functional netlist
     - ``ostuni_dmc.v``
     - the final Verilog with scan stitched into 16 chains, without fill,
       decap and tap cells, for simulation and timing
     - OpenSTA: links with the Liberty views alone, with the layout's cell
       count less those cells
   * - physical netlist
     - ``ostuni_dmc_physical.v``
     - the same with fill, decap and tap cells and every cell's supply
       pins, for LVS
     - OpenSTA: the layout's cell count
   * - parasitics
     - ``ostuni_dmc.spef``
     - the routed parasitics of the final database
     -
   * - constraints
     - ``ostuni_dmc.func.sdc``, ``ostuni_dmc.shift.sdc``
     - one for each mode, as signed off
     -
   * - scan
     - ``ostuni_dmc.scan``
     - for each chain its ports, length, inversion and flop order, traced
       on the final database
     - the trace itself, which stops on a fork, a loop, an open chain or a
       flop left out

The SRAM cells in the GDS are empty, because the kit has no layout for its
SRAMs, so they stay abstract in the chip's GDS as well. In runs/23 the
functional netlist holds 70,440 cells and the physical one 204,277.

Outline and pins
----------------

The die is a rectangle of 306.072 x 180.36 um, long side west to east. Pins
sit on the die edge, on M4 on the west and east edges and on M5 on the north
and south edges. The table gives the order along each edge, with a row for
each run of neighbouring bits of one bus. Each group of pins is spread
over its span with every pin on a routing track, so the step between two pins
varies by a track, and each pin's exact place is taken from the LEF.

.. include:: integration_pins.rst

Clocks and modes
----------------

``clk`` is the only clock, and the slice has two modes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``scan_en``
     - setup and hold uncertainty
   * - ``func``
     - 909 ps (1.1 GHz)
     - held low
     - 27 ps and 8 ps
   * - ``shift``
     - 10 ns (100 MHz), from the tester
     - held high
     - 27 ps and 8 ps

Both modes derate cells and nets by 5% early and late, and the SRAMs by 10%,
since their views are typical only. Setup is signed off at SS (0.63 V,
100 C) and hold at SS, TT and FF.

Every port is registered next to its pins. The port budgets are the delays
outside the block that the slice accepts, and they count from the mean clock
arrival at the block's registers, not from the ``clk`` pin. In the SDC,
``at_mean_arrival`` sets this reference.

.. list-table::
   :header-rows: 1

   * - ports
     - input budget
     - output budget
   * - west (``req_*``) and east (``rsp_*``)
     - 400 ps
     - 360 ps
   * - south (``mem_*``)
     - 320 ps
     - 450 ps
   * - north (``rst_n``, ``scan_*``) in ``func``
     - 400 ps
     - 360 ps
   * - every port in ``shift``
     - 4 ns
     - 4 ns

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving every input and 5 fF on
every output. The minimum delay outside the block is 0 ps on every port in
both modes.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at the pins and
then by one register for each unit, and each port's ready and valid are gated
by the reset register of the logic behind that port. No port accepts a
transfer while the logic behind it is in reset.

If ``R`` is the first edge at which ``rst_n`` is sampled low, transfers can
still take place up to edge ``R + 1``. From ``R + 2`` until reset ends,
``req_ready``, ``rsp_valid``, ``mem_cmd_valid``, ``mem_fill_ready`` and
``mem_wdata_valid`` are low, and work accepted before ``R + 2`` is abandoned.
If ``E`` is the first edge at which ``rst_n`` is sampled high again, the slice
accepts requests and fill beats from ``E + 2`` on. The chip's reset plan must
reset the board-memory channel with the slice, because prefetches and
writebacks in flight are dropped.

Timing model
------------

Each corner has a pair of libraries with one cell ``ostuni_dmc``. The late
library (``ostuni_dmc_ss_late``) gives each output its latest clock to
output, and the early one (``ostuni_dmc_ss_early``) its earliest. Both hold
the same setup and hold checks at the inputs. Read them as a pair for one
corner, for example ``read_liberty -max ostuni_dmc_ff_late.lib`` and
``read_liberty -min ostuni_dmc_ff_early.lib``. Each corner was written in a
session of its own, because with several corners loaded the fast view takes
the slow clock to output and hides hold misses at the top. Load one corner
into each analysis as well.

``write_timing_model`` leaves the derates out of its arcs and gives each
output only its latest change, so the libraries are written by the views
stage from sign-off timing of the final database: OpenSTA with the routed
parasitics and the ``func`` SDC, one corner loaded. The arcs therefore
contain the sign-off derates, 5% on cells and nets and 10% on the SRAMs. A
cell derate also applies to a model's arcs, so the top must derate the slice
by 1.0, early and late:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_lib_cells */ostuni_dmc]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells */ostuni_dmc]

The arcs count from the clock at the ``clk`` pin and leave out the clock
uncertainty, which the top applies. Setup is taken against the block's
earliest capture clock and hold against its latest. Behind a
``BUFx2_ASAP7_75t_L``, the clock reaches the block's first buffer 5.4 to
7.8 ps after the edge at SS. Each arc takes this arrival from the other end
of its range (the early one for hold and the latest clock to output), so the
model stays pessimistic whatever load the top times its clock driver with.
This costs at most the width of that range.

- An input has a setup and a hold check for each data edge, taken with the
  ``BUFx2_ASAP7_75t_L`` drive that the port budgets assume. They do not
  depend on the input slew.
- An output has its clock to output and its transition for loads of 1.25 to
  80 fF, the 5 fF of sign-off among them, and a maximum capacitance of
  80 fF. Each load was timed with the routed parasitics read again, because
  OpenSTA keeps a net's reduced parasitics with the load of the time.
- The ``clk`` pin carries the block's clock tree as minimum and maximum
  clock-tree-path arcs, which the top's clock balancing reads. They are the
  earliest and latest arrival at a register or SRAM clock pin, derated.

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree, min (ps)
     - clock tree, max (ps)
   * - SS
     - 189.9
     - 415.3
   * - TT
     - 148.3
     - 339.6
   * - FF
     - 124.8
     - 298.3

Nine ports have no arcs in ``func``, and the read-back checks each of them
against the netlist:

- ``scan_en``, which is held low;
- ``req_cmd[43:41]`` and ``req_cmd[17:16]``, reserved bits with no load;
- ``mem_cmd_stride[3:1]``, which are tied low since the stride is 1 or 16.

The models hold only the paths through the ports, in ``func``. The ``shift``
mode is not modeled, so hold at the scan ports in ``shift`` must be timed at
the top with the port budgets above or flat on the netlist and parasitics.

The views stage compares both corners that sign-off times, SS and FF, with
sign-off timing of the same final database at every port. The model pair is
timed in a top of its own, with a ``BUFx2_ASAP7_75t_L`` on every input, 5 fF
on every output, the SDC's uncertainties and derates and the slice derated
by 1.0. Each input gives its setup and hold for a rising and a falling data
edge, and each output its latest and earliest clock to output for both
edges, 4,708 figures at each corner. Every figure counts from the clock
edge ahead of the ``clk`` driver, in both sessions. A model figure that is
optimistic by more than 0.01 ps fails the views stage. In runs/23 the model
is pessimistic at every port, by the amounts in the table.

.. include:: integration_timing.rst

The same comparison is run on a copy of the SS and FF models without the
first setup arc (``mem_cmd_ready``) and on one whose setup figure there is
5 ps short. Both must fail, and the views stage stops if either passes.
The read-back of the libraries must fail on the copy without the arc too.

So the top can time setup and hold into and out of a slice with the model
pair and no margin of its own.

Scan
----

Scan is full. Every flip-flop is an ``SDFH`` scan flop, whose output is QN,
and the flops are stitched into 16 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both ends sit together on the north
edge. In runs/23 chains 5, 10 and 15 have 911 flops and the
others 910, and 14,563 flops are stitched in all. The chains are
stitched after the clock tree, by leaf and then by position.

- The tester shifts at 100 MHz with ``scan_en`` high, so a full load takes
  911 cycles (9.11 us).
- A chain with an odd number of flops inverts, so a bit shifted into
  chain 5, 10 or 15 leaves at ``scan_out`` as its complement. The other
  chains pass it as it is.
- ``scan_en`` must be held low in ``func``. It is the test enable of the
  clock gates too, so a high ``scan_en`` opens every gate.
- ``scan_en`` is timed in ``shift``, for setup and hold at SS and FF, with
  the input budget of that mode (4 ns, and 0 ps at least). It must change
  only while the clock runs at the shift rate.
- Capture runs at speed in ``func``.

The scan view lists each chain as a header line (``chain``, ``scan_in``,
``scan_out``, ``length``, ``inverted``) followed by its flops in shift
order, from ``scan_in`` to ``scan_out``.

Power
-----

The slice has one supply, VDD and VSS, at 0.7 V typical. Both nets are
pins on M9 in the LEF, 14 vertical straps each, 1.6 um wide at a pitch of
21.6 um, from y = 2.151 to 178.209 um.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - vertical straps over cells and macros
     - 0.12 at 5.4, and at 0.54 over the table SRAMs
   * - M6
     - horizontal straps
     - 0.288 at 5.4
   * - M7
     - vertical straps
     - 0.544 at 10.8
   * - M8
     - horizontal straps under the bumps
     - 1.6 at 10.8
   * - M9
     - vertical straps under the bumps, the supply pins
     - 1.6 at 21.6

The block sits directly under the chip's bumps, and the top lands its bumps
on the block's M9 straps. The IR analysis assumes a staggered array in which
each rail's bumps are 43.2 um apart, two strap pitches of M9 and four of M8,
centred on crossings of the rail's own M8 and M9 straps below. Each bump has a
16 um pad that lands on its own rail's M9 strap along the strap, so the
analysis feeds the strap at points 2 um apart over the 16 um, clipped to the
strap's ends:

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - VDD
     - 7.36 + 43.2 k, k = 0 to 6
     - 28.96, 72.16, 115.36, 158.56
   * - VSS
     - 25.76 + 43.2 k, k = 0 to 6
     - 4.16 + 43.2 j, j = 0 to 4

The drop limit is 3% of the supply on each rail (21 mV at 0.7 V) from the
bumps to the cells. The block's share is 2.5% (17.5 mV) and the chip's 0.5%
(3.5 mV). The chip's share covers each bump's pad, its vias to the M9 strap
and any redistribution between them, about 0.6 ohm for each VDD bump at 5.6
mA. A copy placed mirrored must have its bumps mirrored with it, since its
straps move with the copy.

.. list-table::
   :header-rows: 1

   * - figure (runs/23)
     - value
   * - static drop on VDD
     - 2.04% (14.2 mV), estimate
   * - static drop on VSS
     - 1.50% (10.5 mV), estimate
   * - power at TT, at the workload's activity
     - 109.6 mW, of which 78.2 mW in the SRAMs, estimate

These figures rest on the SRAMs' typical-only views, so they are
estimates. Each bump was fed over its pad, and both rails are within the
block's share. The worst points are at the open-row table SRAMs.

Layers and keep-outs
--------------------

The block routes its signals on M2 to M7, with M1 inside the cells, and its
clock on M4 to M7. M8 and M9 carry only VDD and VSS. The LEF obstructs every
metal layer, M1 to M9, over the whole outline.

- The top routes nothing across the slice on any layer, and places no cells
  inside its outline.
- Each pin is reached from outside the outline on its own layer (M4 on the
  west and east edges, M5 on the north and south edges). Keep the top's
  blockages and power straps clear of the tracks in front of the pins.
- The bumps above the slice stand at the feed points above, and the top
  adds no grid of its own between them and the M9 straps.
