Ostuni-DMC integration notes
============================

Ostuni-DMC is one slice of the DRAM model cache, and the chip places eight of
them, one for each board-memory channel. Each slice is a flat ASAP7 block
clocked at 1.1 GHz, with its requests on the west edge, its responses on the
east edge, board memory on the south edge and clock, reset and scan on the
north edge. These notes give what the chip team needs to place, connect, time
and test a slice. Every figure comes from the final database of runs/12, release 1.0.
The slice is not signed off. Inside the block setup passes at SS (+0.6 ps),
hold misses by 12.5 ps at FF and 2.8 ps at TT, and 22 clock pins are over the
60 ps slew limit at TT on that database.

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
     - ``ostuni_dmc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the ``func`` mode on the routed parasitics, one corner a file
     - OpenSTA: links the netlist, every port with its arcs to ``clk``
   * - netlist
     - ``ostuni_dmc.v``
     - the final Verilog with scan stitched into 16 chains
     - OpenSTA, with the timing model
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
SRAMs, so they stay abstract in the chip's GDS as well. The netlist holds the
filler, decap and tap cells too, and a timing tool links them as black boxes.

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

Each Liberty file holds one library (``ostuni_dmc_ss``, ``ostuni_dmc_tt``
and ``ostuni_dmc_ff``) with one cell ``ostuni_dmc``. Each corner was written
in a session of its own, because with several corners loaded the fast view
takes the slow clock-to-output and hides hold misses at the top. Load one
corner into each analysis as well.

The model was written from the ``func`` SDC without its ``set_driving_cell``,
because the driving cell of the ``clk`` port would otherwise be counted into
every arc. The top's own clock tree and the driver of each input are timed
by the top. The ``clk`` pin carries the block's clock tree as minimum and
maximum clock-tree-path arcs, which the top's clock balancing reads.

.. list-table::
   :header-rows: 1

   * - corner
     - clock tree, min (ps)
     - clock tree, max (ps)
   * - SS
     - 195
     - 416
   * - TT
     - 154
     - 333
   * - FF
     - 129
     - 287

The figures are for a rising edge at the ``clk`` pin, with no driver on
it.

Each input has a setup and a hold arc to ``clk``, and each output a
clock-to-output arc. Nine ports have no arcs in ``func``, and the read-back
checks each of them against the netlist:

- ``scan_en``, which is held low;
- ``req_cmd[43:41]`` and ``req_cmd[17:16]``, reserved bits with no load;
- ``mem_cmd_stride[3:1]``, which are tied low since the stride is 1 or 16.

The model holds only the paths through the ports, so the block's own setup
and hold misses of runs/12 do not appear in it.

The table compares the SS model with sign-off timing of the same ports
(OpenSTA on the final netlist with the routed parasitics and the ``func``
SDC, at SS). For each edge it takes the two inputs and the two outputs with
the least setup slack at sign-off. The model is timed in a top of its own,
with a ``BUFx2_ASAP7_75t_L`` on every input, 5 fF on every output and the
same uncertainties as the SDC.

- Setup is how long before the next clock edge the data must reach the pin,
  and a negative figure means that it may arrive after the edge.
- Hold is how long after the edge the data must stay at the pin.
- Clock to output is the latest arrival at the pin, and its minimum the
  earliest.

All figures count from the clock edge ahead of the ``clk`` driver, and
the setup and hold figures contain the uncertainties. The derated columns
time the model again with 5% cell derates, as the top applies to its own
cells. ``make views-notes`` renews the table from the final database.

.. include:: integration_timing.rst

The model is optimistic at every port of the sample, in two ways.

- ``write_timing_model`` leaves the 5% derates out of its arcs. That makes
  the setup figures short by 17.9 ps to 39.4 ps, the hold figures by
  25.5 ps to 28.2 ps and the clock-to-output figures by 18.9 ps to 35.2 ps.
  With the top's own derate on the slice, clock to output comes within
  9.7 ps of sign-off, on the pessimistic side at six of the seven outputs
  and 1.9 ps optimistic at the seventh. Setup and hold are timing
  checks, which a cell derate does not change.
- Each output has a single clock-to-output arc, which is its latest path.
  The earliest change at the pin comes sooner, by 52.1 ps to 226.1 ps in
  the sample before derates, and the model does not show it.

So the model serves setup at the top with a margin, and it cannot serve
hold. The top must time paths into a slice with at least 40 ps of setup
margin on top of the model, which covers the largest shortfall of the
sample, or hold them to the port budgets above. Hold at the top, into and out
of a slice, must be timed flat on the slice's netlist and parasitics, which
are among the views.

Scan
----

Scan is full. Every flip-flop is an ``SDFH`` scan flop, whose output is QN,
and the flops are stitched into 16 chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, and both ends sit together on the north
edge. In runs/12 chains 0, 2, 4, 6, 9, 11 and 13 have 851 flops and the
other nine have 852, and 13,625 flops are stitched in all. The chains are
stitched after the clock tree, by leaf and then by position.

- The tester shifts at 100 MHz with ``scan_en`` high, so a full load takes
  852 cycles (8.52 us).
- A chain with an odd number of flops inverts, so a bit shifted into
  chains 0, 2, 4, 6, 9, 11 and 13 leaves at ``scan_out`` as its complement. The other
  chains pass it as it is.
- ``scan_en`` must be held low in ``func``. It is the test enable of the
  clock gates too, so a high ``scan_en`` opens every gate.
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
   * - M8, M9
     - mesh under the bumps, M9 as the supply pins
     - 1.6 at 21.6

The block sits directly under the chip's bumps, with no chip-level grid
between them, so the top connects its bumps straight to the block's M9
straps. For the IR analysis we assumed a staggered array in which each
rail's bumps are 43.2 um apart, two strap pitches of M8 and M9. Each bump
feeds its rail on M9 where its own M8 and M9 straps cross, which gives 28 VDD
and 35 VSS feed points:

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

The drop limit is 3% of the supply on each rail (21 mV at 0.7 V), and the
block takes all of it. The top must feed every point above from its bumps
with no drop of its own. A copy placed mirrored must have its bumps mirrored
with it, since its straps move with the copy.

.. list-table::
   :header-rows: 1

   * - figure (runs/12)
     - value
   * - static drop on VDD
     - 2.73% (19.1 mV), estimate
   * - static drop on VSS
     - 2.26% (15.8 mV), estimate
   * - power at TT, at the workload's activity
     - 105.1 mW, of which 78.1 mW in the SRAMs, estimate

These figures rest on the SRAMs' typical-only views, so they are
estimates. VDD has 0.27% (1.9 mV) left.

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
