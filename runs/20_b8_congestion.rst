Eight-bank derivative: read data congestion west of the spine
=============================================================

The global route of runs/19 did not converge because the west group's
bank output registers had been placed at the spine. We rebuilt the
derivative to global placement at cfe9dde (the first-pass netlist, 74,035
cells, with the layout stages on 4 threads) and found the same placement,
then fixed the banks' data registers beside their macro pins before global
placement (c29fa6e) and took that through the clock tree. The congestion
trial on global placement fell from 5,505 to 1,501 overflow, but what is
left still lies between x = 140 and 180 um, and setup is worse at every
stage so far (-44.4 ps at placement, -56.8 ps after the tree).

Cause
-----

On the rebuilt global placement the output registers (``out_data``) of
the four west banks sat in the spine, while their macros stand 20 to
100 um further west:

.. list-table::
   :header-rows: 1

   * - bank
     - macros, x (um)
     - out_data x, min / median / max (um)
     - col_wdata, median x (um)
   * - 0
     - 68.3 to 85.0
     - 107.2 / 184.9 / 227.1
     - 88.9
   * - 1
     - 103.0 to 119.7
     - 123.9 / 185.0 / 225.5
     - 96.1
   * - 2
     - 119.7 to 136.4
     - 136.6 / 187.3 / 227.4
     - 141.9
   * - 3
     - 154.4 to 171.2
     - 152.1 / 190.2 / 227.2
     - 174.2
   * - 4 to 7
     - 203.1 to 306.0
     - medians 219.8, 237.3, 276.9, 284.1, each in its own channel
     - in their channels

Bank 3's column write and fill registers had also drifted into the spine
(median 174.2 um, up to 199 um), so its write data crossed its own macro
column back to the pins in channel 2.

The read data cannot be moved off the group by placement alone. Synthesis
merges the eight banks' lanes in pairs of OAI22 cells that mostly pair a
west bank with an east one (banks 2 and 4 on 129 bits, 0 and 5 on 128, 0
and 4 on 120), so every west bank's 256 read bits must reach the spine
whether the wire starts at the macro pin or at the register. What placement
can remove is the excess. At the cut x = 170 um (bank 3's macros, where
only M6 runs over the macros and M2 and M4 only in the 18.84 um middle
band) 2,863 nets crossed, against roughly 2,400 horizontal tracks after
the estimate's derating. Of the nets crossing x = 165 um once the west
output registers were fixed, 1,025 are the west banks' read data, 264 and 256 the column
write and fill broadcasts, and most of the rest allocator and writeback
logic spread over both sides of the column.

Fix
---

``placement_constraints`` in flow/ostuni_dmc_b8.tcl runs just before
global placement (the shared global placement script calls it when the
level's settings define it, so the six-bank level is unaffected). For every
frame macro it takes the registers that serve one data pin alone (the
output register of each read data pin, and the column write and fill
registers two and three cells behind each write data pin), places them in
the row of their pin against the macro's halo, clear of the tap and end
cells, and fixes them (FIRM). That is 768 registers a bank, 6,144 in all.
A select register found behind more than one pin (``col_valid``) is left
free.

A fenced region for each macro's output registers was tried first. Global
placement honoured the regions, but it counts every placement blockage of
the block in each region's own density: each region reported 891.6 um2 of
dummy cells, which are the floorplan's two soft pocket blockages, against
its 270 um2, and the placement diverged (GPL-0307). Fixing the registers
avoids that and needs no region for detailed placement either.

With the output registers fixed in the west group only, bank 4's output
registers moved into the spine (median 197.5 um) and the estimate gave
10,502; with all eight banks fixed but the input registers free, bank 3's
input registers stayed in the spine and it gave 10,881. Fixing all three
register kinds in every bank gave 8,365.

Results
-------

The estimates below are global routes of the placement with
``-allow_congestion``. "Estimate" is flow/scripts/global_route.tcl (all
layers derated by 0.25, 5 iterations); "trial" uses the global route
stage's own layer adjustments from flow/backend_settings.tcl and 10
iterations, in a session of its own on 4 threads (about 7 min).

.. list-table::
   :header-rows: 1

   * - figure
     - before (cfe9dde)
     - after (c29fa6e)
   * - west out_data registers
     - spine, median x 184.9 to 190.2 um
     - in rows beside their pins, x 87.8, 100.1, 139.2 and 151.6 um
   * - signal nets across x = 170 um
     - 2,863
     - 2,674
   * - estimate on global placement (M2 / M4 / M6)
     - 16,239 (1,773 / 7,898 / 6,537)
     - 8,365 (698 / 5,463 / 2,189)
   * - trial on global placement (M2 / M4 / M6)
     - 5,505 (230 / 1,644 / 3,624)
     - 1,501 (106 / 316 / 1,078)
   * - trial on the detailed placement
     - not run
     - 1,791 (130 / 552 / 1,107)
   * - trial on the clock tree database, 10 + 10 iterations
     - 7,379 after 3 iterations (runs/19)
     - 1,161 (125 / 163 / 867)
   * - setup at SS after placement, ideal clock (classes_place.rpt)
     - -8.3 ps, TNS -74.5 ps (runs/19, 8 threads)
     - -44.4 ps, TNS -1,265.9 ps
   * - hold after placement
     - -11.0 ps (runs/19)
     - -10.6 ps
   * - setup and FF hold after the tree (timing_cts_func.rpt)
     - -21.5 ps, +4.4 ps (runs/19)
     - -56.8 ps, +2.8 ps

Overflow of the trial on the detailed placement, by 20 um of x:

::

   x (um)     140-160   160-180   others
   overflow       732     1,057        2

The overflow that is left is horizontal, on M6 over bank 3's macros and on
M4 at the west edge of the spine, and is spread over the whole height. The
nets named in it are mostly anonymous logic, then the fill data broadcast
(378 mentions).

Timing at placement
-------------------

The worst class is now u_writeback internal, -44.4 ps on 39 endpoints,
from the prefetch queue head (``u_writeback.pf_head``) to the south command
address (``u_writeback.mem_cmd_addr``). The path runs from the spine west
to channel 1 (x = 92 to 95 um), back to the spine (x = 176 to 183 um) and
west again to the command registers beside their pins (x = 55 to 59 um).
The same class was the worst after the clock tree in runs/19 (-21.5 ps).
The allocator's internal class is -20.8 ps (876 endpoints) and u_alloc to
u_response -12.0 ps.

::

   SETUP PATH CLASSES at ss, endpoints under 30 ps, parasitics: placement
   1344 endpoints in 10 classes
   u_writeback  u_writeback      39    -44.4   11.4  u_writeback.pf_head[0] -> u_writeback.mem_cmd_addr[26]/D
   u_alloc      u_alloc         876    -20.8   15.3  u_alloc.dir_valid[24] -> u_alloc.bank_next_sort[6][6]/D
   u_alloc      u_response      249    -12.0   20.8  u_alloc.dir_valid[7] -> u_response.slot_small[1][6]/D

Clock tree
----------

``make LEVEL=ostuni_dmc_b8 cts`` on the placement of c29fa6e took 58.6 min,
of which 2,709 s were setup repair (4 threads, while another level's
detailed route held most of the machine). Setup repair started at -120.7 ps
and ended at -55.2 ps. From timing_cts_func.rpt on placement parasitics:

::

   corner      setup       hold
   ss          -56.8        6.5
   ff          174.5        2.8
   tt          108.1        8.5
   tns max -16461.8
   clock pins 17225, worst slew 49.1 ps at u_response.g_word[2].word[92]$_DFF_P_/CLK, 0 over the 60 ps limit at TT

Against runs/19 (-21.5 ps, TNS -263.4 ps, FF hold +4.4 ps) setup is
35.3 ps worse. The worst classes after the tree (classes_cts.rpt) are the
cross-die and allocator paths, not the bank registers:

::

   u_alloc      u_response      252    -56.8   19.9  u_alloc.dir_valid[8] -> u_response.slot_small[1][2]/D
   u_writeback  u_writeback      69    -55.5   13.0  u_writeback.pf_head[0] -> u_writeback.mem_cmd_addr[5]/D
   u_alloc      u_alloc        1202    -34.0   14.6  u_alloc.dir_valid[8] -> u_alloc.dir_age[28][1]/D
   u_alloc      u_writeback     148    -21.2   12.2  u_alloc.dir_valid[8] -> u_writeback.pf_q_frame[1][3]/D

The fixed registers take the channels' pin rows, and the allocator,
writeback and response logic that crosses the die now runs longer around
them. We have not traced this further.

The same 10-iteration trial on the clock tree database did not clear the
overflow, dropped the routing rule of the clock root net (GRT-0273) as in
runs/19, ran 10 iterations more and ended at 1,161 overflow (M2 125, M4
163, M6 867), all horizontal, between x = 140 and 180 um except 6, in 13
min. runs/19's trial on its own clock tree database had 7,379 after 3
iterations.

Not run or left open
--------------------

- The global route stage (30 iterations and its repairs) was not run, since
  the trials still leave overflow. Whether 30 iterations remove it is not
  known.
- The placement of cfe9dde was taken to global placement only. Its setup
  figure is the one of runs/19, measured at 8 threads on the same netlist.
- The six-bank level was not rebuilt. Its global placement calls no
  constraint because flow/settings.tcl defines none; this was not measured.
- The registers stay fixed in every later stage. After the tree all 6,144
  are still SDFHx1 in their rows, so repair neither moved nor resized them,
  which may itself cost setup on the read lanes.
- e11effe orders the two registers of a write data row by name and counts a
  register's pins over all macros. It fixes the same 6,144 registers, but
  1,446 of them trade places within their rows, and it was not placed.
- A further cut needs the RTL. Merging each group's four lanes before the
  spine would take the west read data across bank 3's column from 1,024
  wires to 512 (the column and drain lanes).

runs/place_b8_pinned.png is the detailed placement of c29fa6e (``make
LEVEL=ostuni_dmc_b8 flow-image``). The columns of fixed registers show
along the pin edges of the macros in every channel.
