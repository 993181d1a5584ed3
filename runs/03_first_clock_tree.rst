First clock tree and global route
=================================

``make cts`` and ``make global-route`` on the six-bank placement. The stock
tree builder treated the 37 clock gates like the SRAMs and clocked the gated
registers about 150 ps before the free ones. The free registers now get a
root buffer of their own, the tree is built with ``-clk_nets`` on that net and
the 37 gated nets, and the SRAM clock pins are taken off the tree and hung on
short BUFx12 chains sized from measured arrivals, so that each SRAM is
clocked ahead of its bank registers.

Results after the tree, placement parasitics, 5% OCV:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - -35.1
     - +6.9
   * - func
     - FF
     - +139.4
     - +1.5
   * - func
     - TT
     - +77.0
     - +6.8
   * - shift
     - SS
     - +5390
     - +24.2

Register clock arrival is 434 to 518 ps at SS and 274 to 339 ps at FF. The
SRAMs lead their registers by 66 to 115 ps at FF, against 60 planned, since
the chains are rounded up. Hold repair added 9,350 buffers, mostly on
scan-in paths. No clock pin is over the 60 ps slew limit at TT (worst 50 ps).

The worst setup misses are the enable of the response formatter's output
clock gate (-35.1 ps), the ``ce_in`` of the second writeback buffer (-16.4 ps)
and the decoder's response count (-9.5 ps). The gate enable arrives late
because the gate sits early on the tree, and the writeback SRAM has the
largest lead.

Global route converged with no overflow at 19% use (M2 30%, M3 28%, M6 29%)
and 824 mm of wire. On its parasitics setup was -143.1 ps before repair and
-69.9 ps on 6 endpoints after it, hold -17.4 ps before hold repair. Hold
repair, detailed routing, GDS and the full sign-off run did not finish in
this session.

Next: cap the SRAM lead by dropping a chain buffer where it overshoots, and
give the late gate enables an earlier clock, then route. The 85 ps spread of
register arrivals may fail sign-off's port-register skew bound of 30 ps.
