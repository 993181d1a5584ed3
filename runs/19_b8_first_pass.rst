Eight-bank derivative: first pass to global route
=================================================

The derivative ``ostuni_dmc_b8`` was synthesized, placed on its own 2:1
outline and taken through the clock tree in the working build of commit
eeb548e (``make LEVEL=ostuni_dmc_b8 ROUTE_GATE=report final``, 8 threads,
started 17:25). Its global route did not converge: it ran from 18:05 to
20:17 through 66 congestion iterations, dropping the routing rule of one
clock net after each round of 30 (GRT-0273), and was stopped then.
No detailed route, GDS or sign-off run of the derivative exists yet, so it
has no sign-off verdict and signoff/pending has no row for it.

Synthesis and cell count
------------------------

The first synthesis of the derivative (75b27bc, before ``BANK_STAGE``) had
72,702 cells. The frozen netlist of eeb548e has 74,035 (``signoff run
--only size``: 74,015 without buffers and ties, ceiling 96,000). By unit,
from ``make LEVEL=ostuni_dmc_b8 synth-count`` (a hierarchical synthesis of
its own, so the totals are above the flat ones):

.. list-table::
   :header-rows: 1

   * - unit
     - first synthesis (75b27bc)
     - frozen (eeb548e)
   * - u_alloc
     - 18,935
     - 18,644
   * - u_crossbar
     - 19,224
     - 19,224
   * - u_decoder
     - 10,231
     - 10,231
   * - u_fill
     - 5,194
     - 4,986
   * - u_response
     - 8,971
     - 9,770
   * - u_writeback
     - 13,072
     - 13,128
   * - top level and bank stage
     - 17
     - 575
   * - total
     - 75,644
     - 76,558

The six-bank netlist built from eeb548e equals that of ae3c206 (release
1.2) line for line apart from one source-line attribute (the reset pin
register now comes from the shared body file). The flow compares netlists
without those attributes, so none of the six-bank layout stages runs again.

Placements and the RTL changes they called for
----------------------------------------------

The outline was fixed from the first synthesis at 52% (Eight-bank outline
in the specification): die 374.166 x 191.16 um, core 1.98:1. Four
placements were made on it. Each row is the placement's path class report
(classes_place.rpt, SS, ideal clock).

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - worst class
     - WNS (ps)
   * - 75b27bc
     - first synthesis
     - u_alloc to u_writeback (drain search to buffer key); u_decoder to
       u_crossbar +8.5 ps on 8 endpoints, with none under 30 ps at six banks
     - -50.7
   * - a91da17
     - drain search registered
     - u_decoder to u_fill, u_fill to u_alloc (claim decision)
     - -78.4
   * - c672ef3
     - bank stage and seventh word
     - u_alloc to u_fill (dir_dirty to head_discard, 54 endpoints)
     - -93.4
   * - eeb548e
     - late claim compared with the selected head entry
     - u_alloc internal (602 endpoints), u_writeback internal
     - -8.3

The bank stage was turned on from the first report: the column write data
path was positive at placement by only 8.5 ps, against a fall of 12 to 25 ps
from global route to routing at six banks. With it, the class has no
endpoint under 30 ps. The other two changes cut paths that the longer die
exposed between the allocator and units near the spine. All three are
behind ``BANK_STAGE``, and the six-bank netlist is unchanged.

::

   SETUP (ss)
   wns max -8.3
   tns max -74.5
   HOLD (ss, ff)
   worst hold slack -11.0

Clock tree
----------

After the tree and its repair (setup repair 1,218 s), from
timing_cts_func.rpt on placement parasitics:

::

   corner      setup       hold
   ss          -21.5        8.9
   ff          165.9        4.4
   tt          111.5       10.1
   clock pins 17225, worst slew 32.8 ps at u_response.g_word[4].word[4]$_DFF_P_/CLK, 0 over the 60 ps limit at TT

The worst class after the tree is u_writeback internal (-21.5 ps, the
south command address from the prefetch queue head).

Global route
------------

The global route of the flow ran 30 congestion iterations without removing
the overflow, dropped the routing rule of a clock net (GRT-0273) and started
again, twice, and was stopped after 66 iterations in 2 h 12 min. To see
where, a session of its own routed the clock tree
database with 3 iterations and ``-allow_congestion`` (4 threads, 1 min 41 s):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1101836        337970           30.67%             2 /  0 / 526
   M4             1232688        342055           27.75%             4 /  0 / 3401
   M6             1328711        518246           39.00%             4 /  0 / 3446
   Total          8413451       1941484           23.08%            12 /  0 / 7379

The overflow is horizontal and lies west of the spine, between x = 140 and
180 um and in the south half of the core (overflow summed by 20 um bins
from the congestion report):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 100-140
     - 140-160
     - 160-180
     - 200-220
     - others
   * - overflow
     - 291
     - 2,392
     - 4,131
     - 414
     - 151

The nets named in it are mostly the frame macros' read data
(``u_crossbar.g_bank[k].u_channel.ram_rdata``, 9,152 mentions) of the west
group. The cause is the placement of the banks' output registers. In the
east group each bank's ``out_data`` sits in its channel, beside its macros.
In the west group the placer pulled all four banks' ``out_data`` registers
east to the spine (x = 141 to 223 um, median 184), far from their macros
(bank 0 at x = 68 to 85 um), because they feed the column read lane merged
at the spine and the drain lane to the writeback buffers in the south-east.
About 1,000 read data wires per bank then cross the west group
horizontally. The bank's input registers (``col_wdata``, ``fill_data``)
stay in their channels.

The fix belongs to the derivative's closure: keep each channel's output
register in its channel (a placement region per channel, or the lanes
merged once per group), then place again.

Routing memory
--------------

Global route peaked at 1.3 GB (its pin access). No detailed route of the
derivative ran, so the plan's 35 GB estimate for it is not measured. The
detailed routes and ECO routes of both levels now take one lock
(``flock build/route.lock``).

The derivative's class gate and class drift report exist in the flow but
have not run, since they follow the global route. The gate's class margins
are therefore still the released slice's falls (25 ps on classes that cross
the die, 10 ps on the others).

Placement picture
-----------------

runs/place_b8.png is the placement of eeb548e (``make LEVEL=ostuni_dmc_b8
flow-image``): eight bank columns in two groups of four around the spine,
the decoder, directory and tables in the west, the response unit and the
writeback buffers in the east.

Not run
-------

Detailed routing, the ECO round, the final database, GDS, the sign-off run,
the project's own checks on a final database, IR drop and power of the
derivative. The supply points are its own (signoff/ostuni_dmc_b8.bumps.toml)
but no drop map exists yet, so the grid is the released slice's.
