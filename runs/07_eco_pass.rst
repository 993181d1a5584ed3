Full pass with useful skew in the ECO round
===========================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone
with an empty build folder, from synthesis to the sign-off run and the
project's own checks. It started at 16:03 on commit ceb35c3 and
was stopped and started again three times, each time after a fast-forward
that changed only scripts of stages not yet run, so that the finished stages
kept their results through the content stamps:

- twice during detailed placement, for 772395b (the ECO round split into
  edits and route, with a retry on DRT-1231) and e3f0ff9
  (``SIGNOFF_ARGS``);
- during the ECO route, for 6b9647b (the route of every net, see below).

f0aca2a (useful skew) came in before the ECO round without a stop, since it
changed only ECO scripts, which make reads when it reaches them.
Every stage from the ECO round's route on ran on 6b9647b. The make ended at
19:24 with SIGNOFF FAIL and one own check failing. This is the first pass
built with the table SRAMs' own M5 straps and the input buffers beside their
pins.

Synthesis to detailed route
---------------------------

Synthesis gave 50,808 cells, and the floorplan the same 301.75 x 176.04 um
core at 52.0%. Placement met -31.9 ps (ideal clock) at the fill skid
buffer's discard flag, through the 64-entry head multiplexer, as on runs/06.
The clock tree put the registers at 463 to 516 ps at SS and added 9,360
hold buffers (-74.4 ps, +8.0 ps). Global routing had no overflow at 19.2%.
Its repair went from -178.3 to -103.9 ps, and after 849 hold buffers the
global-route parasitics read -196.3 ps and +3.0 ps. Detailed routing
converged in seven iterations and 48 minutes (peak 29.8 GB), with no
violation and no antenna violation, 714.6 mm of wire and 121,302 fillers.

ECO round
---------

On the routed SPEF the round read -159.5 ps and -8.9 ps. Setup repair took
the worst endpoint from the skid buffer's discard flag (-159.5 ps) to the
decoder's ``rob_count[3]`` (-23.6 ps), with 66 endpoints left. Useful skew
then clocked 29 registers later, by one or two ``BUFx2`` each:

::

   [INFO FLW-0612] u_decoder.rob_count[3]$_SDFF_PP0_: 2 clock buffers, setup -23.6 -> 18.0 ps, paths from it 156.5 ps
   [INFO FLW-0612] u_response.slot_tag[8][0]$_DFFE_PP_: 2 clock buffers, setup -18.8 -> 23.0 ps, paths from it 465.8 ps
   [INFO FLW-0612] u_response.slot_tag[10][12]$_DFFE_PP_: 1 clock buffers, setup -1.9 -> 18.8 ps, paths from it 491.2 ps

Hold repair added 300 buffers (+8.0 ps). With the unchanged cells locked,
legalisation moved 463 cells, at most 11.1 um, and 2,863 nets were to be
routed again.

The incremental route of those nets stopped in its third iteration:

::

   [INFO DRT-0199]   Number of violations = 7239.
   [INFO DRT-0199]   Number of violations = 553.
   [ERROR DRT-1231] Pin u_decoder.g_wdata\[3\].word\[54\]$_DFF_P_/SE does not have access point

The flop and every cell within 1 um of it, in its row and the rows beside
it, stood where the first route had left them in the edited database, so
the placement did not cause it. runs/06 stopped the same way on another
untouched flop. The retry planned for this (clearing the wires of the
failing cell's nets) would have cost a whole attempt for each such pin. The
route stage now clears every signal wire and routes the block again along
the guides that the database keeps. That took 44 minutes, in seven
iterations, to no violation.

Sign-off run
------------

::

   SIGNOFF FAIL ostuni_dmc (not signed off): 16 passed; failed: gatesim, equiv, structure,
   crossings, slack, clocks, record; open: rtl, power, ir, parasitics, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - class
     - result
   * - setup, SS
     - -109.9 ps, 210 of 29,384 endpoints, worst ``u_alloc.dir_valid[16]``
       to ``u_response.slot_tag[11][14]``
   * - hold, FF
     - -5.1 ps, 3 endpoints, scan inputs in the response unit
   * - clocks
     - port skew 50.4 ps at ``u_fill.beat_count[2]`` (limit 45.5); clock-pin
       slew 70.3 ps at TT on ``rst_pin$_DFF_P_`` (limit 60)
   * - slew
     - 14 pins at SS, worst 392.5 ps at a crossbar column write-data flop
   * - parasitics, power, ir, rtl, equiv, structure, crossings, gatesim
     - not judged: Yosys stops on the final Verilog
   * - record
     - the figures were written to runs/signoff.csv
   * - lock
     - not applicable in this clone, which has no lock beside it
   * - drc, lvs, routing, placement, grid, macros, bench, coverage, mutants,
       sdc, constrained, exceptions, corners, design, size, goals
     - pass

The checks that did not run all stopped on one fault of the ECO round:
``insert_buffer`` numbers a cell and its output net from one counter, and
both stems were ``useful_skew``, so the buffer ``useful_skew24376`` drives a
net of that name:

::

   final.v:293326: ERROR: Cannot add cell `\useful_skew24376' because a signal with the same name was already created

The SPEF reader likewise left those 37 nets without parasitics. Commit
f42b0cb gives the cells and nets different stems.

Setup is worse than the round's repair left it (-23.6 ps). The repair was
timed on the first route's wires, and the route that followed laid every
net again, so we take the new wires to be the cause, though the two routes
have not been compared on this path. Its worst path has two stages of 100
and 97 ps (``rebuffer23426``, ``_80311_``). Hold repair was timed on the old
wires too.

Own checks
----------

::

   FAIL check-scan: Verilator build failed
   PASS check-xprop: no unknown control output in 700 cycles after reset, 15 requests answered
   PASS check-util: density 30.0% of the free core (limit 65%), utilization 18.6% of the core
   PASS check-vt: SLVT 5.7% of cells (limit 32%)

The scan shift simulation failed on the same names.

The picture ``route_eco_pass.png`` beside this record is the final
database.
