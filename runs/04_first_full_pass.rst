First full pass
===============

``make signoff`` started on commit 102a159, from synthesis towards the
sign-off run, with the RTL that takes ``rsp_ready`` and ``mem_wdata_ready``
off the internal logic. The east port gained one skid entry and the south write-data port two,
because the first clock tree's worst paths ran from those inputs into a clock
gate's enable, the decoder's response count and the writeback SRAMs' enables.
This RTL is the frozen one.

Synthesis and placement
-----------------------

Synthesis gives 50,723 cells (13,593 flops, 36 clock gates). From 52% of
7,497 um2 of cells and 20,102 um2 of macros, the floorplan makes the core
301.54 x 176.04 um and the die 305.86 x 180.36 um (1.71:1). From the placed
database of the same commit's clean-clone CI run:

::

   cells 51368 (scan flops 13593, clock gates 36, buffers 4693), taps 7921
   L    19075  37.1%
   R    29781  58.0%
   SL    2512   4.9%
   SETUP (ss)
   wns max 0.0
   HOLD (ss, ff)
   worst hold slack -11.0
   [INFO FLW-0202] utilization 0.520, 16 macros as planned, 16 chains of 849 to 850 flops

The picture ``place_frozen.png`` beside this record is the placement of the
frozen RTL with the tables and writeback buffers on track (commit fe63a62).

Clock tree and global route
---------------------------

The first tree showed that the SRAM outputs have far more setup slack than
their inputs, so the SRAM clock chains are now trimmed by slack after the tree
(14 buffers added in four rounds). The writeback buffers' input slack before
repair went from -53.5 and -15.7 ps to +26.8 and +13.8 ps on the earlier
netlist.

::

   [INFO FLW-0304] register clock arrival at ss: 414.7 to 526.8 ps, mean 473.3
   [INFO FLW-0304] register clock arrival at ff: 261.5 to 355.9 ps, mean 304.6
   [INFO RSZ-0032] Inserted 10384 hold buffers.
   worst slack max -10.4
   worst slack min -67.6

Global route converged with no overflow at 18.2% use (M2 30.8%, M6 26.9%) and
798 mm of wire. Setup was -99.9 ps before repair and -19.5 ps after it, hold
+5.0 ps after 893 more hold buffers. The worst setup endpoints are the south
command register's address bits, loaded under ``mem_cmd_ready``, which is the
one ready input still on internal logic.

Clock tree trial after the pass
-------------------------------

Beside the pass, the clock-tree stage was run alone on a copy of its placed
database (the one before the macro step, placement parasitics, 4 threads) to
find where the register arrivals spread. The tree builder pushed branch
buffers that fell on SRAMs out into the channels, tens of microns from their
leaves, the drain tree's levels were unbalanced, and the gates' delay chains
were sized at SS only and from timing taken before the root net was
buffered. One writeback SRAM's clock pin was driven straight over about
170 um of wire. ``flow/scripts/cts.tcl`` now builds the tree without
obstruction awareness and legalizes it, buffers the root net first, sizes
the gate chains at SS and FF together over three rounds (gates side by side
on one net share a chain), moves late leaves to a nearer branch of their own
tree, pads early leaves, and ends every SRAM chain in a buffer beside the
SRAM. Arrivals are taken midway between early and late latency, as sign-off
takes them.

.. list-table::
   :header-rows: 1

   * - figure
     - tree of the pass
     - trial
   * - all registers, SS, from the mean (ps)
     - -56.8 / +50.5
     - -15.7 / +25.6
   * - all registers, FF, from the mean (ps)
     - -42.7 / +44.6
     - -12.6 / +20.9
   * - port registers, SS, from the mean (ps)
     - -10.1 / +48.7 (2 over 45)
     - -15.7 / +17.3
   * - setup after repair (ps)
     - -10.4
     - -12.5
   * - hold buffers, hold after repair (ps)
     - 10,384, -67.6
     - 8,615, +8.0
   * - worst clock-pin slew at TT (ps)
     - 314.2 (3 pins over 60)
     - 50.6

The routed stages of this pass used the earlier tree. The worst setup path
is unchanged, from ``mem_cmd_ready`` to the south command register, and the
input delays that count from the registers' mean arrival get no
reconvergence credit, so the clock port's 100 um wire to the register root
(78 ps at SS) counts against every input path.

Detailed routing
----------------

Detailed routing stopped in its first iteration, after about 20 minutes, with
DRT-0255 (no path) on four nets at the west pins of the two table macros:

::

   [ERROR DRT-0255] Maze Route cannot find path of net u_alloc.cmd_table_rdata\[3\] in worker of routeBox ( 59850 71820 ) ( 63840 75810 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clkpad_180_net in worker of routeBox ( 59850 103740 ) ( 63840 107730 ).
   [WARNING DRT-0419] No routing tracks pass through the center of Term u_alloc.u_cmd_table.u_ram/rd_out[0]

DRT-0419 was given for every signal pin of the two table macros and of the
second writeback buffer (721 pins), and for no other macro. Those three
macros had their y origins snapped to the row height (0.27 um), which is not a
multiple of the M4 pitch (48 nm), so each of their M4 pins lay 6 nm (tables)
or 12 nm (writeback buffer) off its track. A first guess, that the cells 2 um
from the pin edge crowded the pins, was tried by clearing a further 4 um
before routing; the router stopped on the same four routing boxes, so that
change was taken out again.

The floorplan now steps those macros' y origins by 2.16 um, the least common
multiple of the row height and the M4 pitch, and ``check_macros`` refuses a
macro whose signal pins are off their layer's tracks. On the old floorplan
it names exactly the three macros that the router flagged, and the floorplan
checks' fault run moves a table by 6 nm to see it refused.

``make signoff`` was started again on commit fe63a62 with the macros on
track (and the earlier clock tree). Its figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - clock tree, after repair
     - -14.1
     - -36.5
     - 10,014 hold buffers; arrival 403.5 to 519.4 ps at SS
   * - global route, after repair
     - -28.7 (-19.0 before the incremental route)
     - +5.1
     - no overflow, 18.4% use, 805 mm; 945 hold buffers

Its detailed route gave no DRT-0419 and passed 80% of its first iteration
(9,054 markers, to be cleared by the later iterations) without DRT-0255,
where both earlier attempts had stopped by 70%. The run was stopped there,
so the rest of detailed routing, antenna check, fill, the ECO round, the
GDS, the views and the sign-off run have still not run, and no sign-off
misses can be listed yet.
