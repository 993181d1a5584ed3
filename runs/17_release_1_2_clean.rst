Release 1.2 candidate from a clean checkout: setup misses by 0.17 ps
====================================================================

One clone of 2b09c7a in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 04:45 to 08:08, with no pull,
no override and no stage run by hand, and with the locked limits beside it.
The gate before detailed routing was open, detailed routing and the ECO
route ended with no violation, and the sign-off run gave:

::

   FAIL  slack        35 of 36 items passed, 162 s
           fail setup/func/SS: -0.000169 ns (at least 0), u_alloc.dir_dirty[9]$_SDFFE_PP0P_/QN to u_writeback.buf_key[1][13]$_DFFE_PP_/D; 1 of 31096 endpoints miss, by 0.000169 ns in all
   PASS  drc          3 of 3 items passed, 1041 s
           note: the deck ran on 118 of the die's 589 windows; --seed draws others
   SIGNOFF FAIL ostuni_dmc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, hold among them (+10.0 ps at SS, +11.4 ps at TT,
+6.5 ps at FF). The project's own checks passed too (scan, xprop, util, and
vt with SLVT at 4.6% of cells). Since the recorded run failed, ``signoff run
--release`` was not started on this build, and its runs/signoff.csv was not
committed. Release 1.2 is not signed off.

The one endpoint misses after the ECO route. The first route read +0.3 ps
of setup at SS at its worst, on this path class (``u_alloc`` to
``u_writeback``, 33 endpoints under 30 ps). The ECO's setup repair, with
its 5 ps margin, resized 2 cells and swapped pins on 3, and after the ECO
route had laid new wires around its 138 buffers the endpoint read -0.2 ps.

What changed since runs/16
--------------------------

runs/16 closed its gate at +1.1 ps against the 10 ps margin and was routed
past it. Its ECO route then ended with 2,823 routing violations, and a
sign-off run by hand missed hold by 0.9 ps at TT. We read the paths and
sessions of its databases and fixed each cause in 2b09c7a.

- The binding path ran from ``mem_cmd_ready`` through twelve cells into the
  south command register's address. The choice between the prefetch at the
  queue's head and a complete writeback buffer waited on the ready, and so
  did the address mux behind it. The choice and the next address now come
  from registered state, and ``mem_cmd_ready`` only gates the register's
  load. Yosys proves the new writeback sequencer equivalent to the old one
  (``equiv_make``, ``equiv_simple`` and ``equiv_induct``, 4,219 points
  proven), and the same proof leaves 58 points unproven on a copy whose
  address select was changed. The port no longer starts any path class.
- The global route read its SDC on the placement's estimates, while the gate
  reads it on the global route's parasitics. The port budgets count from the
  register clock pin nearest the mean clock arrival, chosen when the SDC is
  read, so the two sessions timed the ports against different pins. On the
  runs/16 global route, the pin chosen on the placement's estimates gives
  setup -8.4 ps and hold +7.6 ps at the ports where the gate reads +1.1 ps
  and +2.3 ps, and the repair session itself saw -15.7 ps and +12.0 ps. Its
  hold repair therefore left the fill-data inputs short. The global route
  now reads the SDC once its own parasitics are estimated.
- The repair rounds after the incremental route left 14 pins over the slew
  limit behind the bank-3 drain lane select. Each round now repairs slew and
  capacitance first, and a round runs while any pin breaks a limit.
- The ECO route carried its violations into the final database when its
  incremental attempts ended with some. It now clears every signal net and
  routes again along the guides.

The fallback was tried on the runs/16 ECO database (2,935 nets, no
incremental attempt): 0 violations after 55 minutes. Timed on its
extraction, that database misses hold by 2.0 ps at FF and 0.2 ps at SS on
the ``req_wdata`` and ``mem_fill_data`` input registers, so a full route
after the ECO costs hold margin; the clock nets are routed again with the
rest. It was not needed in this build.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/17
     - runs/16
   * - synthesis
     - 62,307 cells
     - 62,436 cells
   * - floorplan
     - utilization 54.3% (cells 8,749 um2, macros 20,102 um2)
     - 54.3%
   * - placement
     - worst class -1.0 ps (``u_writeback.read_buf`` to ``buf_state``),
       ideal clock
     - -2.3 ps (port to the fill sequencer)
   * - clock tree
     - 59 long leaves cut into 84 more; +5.1 / +8.0 ps at SS on estimated
       wires; 2,042 hold buffers; port registers -22.5 to +21.3 ps about
       their mean at FF
     - +5.1 / +8.0 ps; 1,313 hold buffers
   * - global route
     - no overflow (20.84%); -92.6 / -13.1 ps before repair, repair 19.5 min;
       -20.9, -13.3, -5.6 and +13.2 ps after the first incremental route and
       rounds 1 to 3
     - no overflow (20.45%); rounds ended at -15.7 ps in that session's view
   * - gate
     - open: setup +13.2 ps at SS against 10, no slew or capacitance miss;
       hold +11.4 / +11.1 ps (func), +35.4 / +10.8 ps (shift); clock-pin slew
       43.8 ps at TT
     - closed: +1.1 ps, 14 slew misses
   * - detailed route
     - 0 violations in 58 min (31.0 GB at peak), while a trial route and
       ``make ci`` shared the cores; +0.3 ps setup at SS and -2.9 ps hold at
       FF on the routed parasitics; clock-pin slew 47.2 ps at TT
     - 0 violations in 43 min; +4.4 / -8.7 ps
   * - ECO edits
     - 60 buffers on 61 slew nets, 2 cells resized and 3 pin swaps for
       setup, 78 hold buffers; 1,513 nets to route
     - 73 slew and 313 hold buffers; 2,935 nets
   * - ECO route, incremental
     - attempt 1 stopped on DRT-1231 at ``u_decoder.c2_mbank[4]/SI`` after
       6.7 min; attempt 2 ended with 0 violations after 26.4 min
     - attempt 2 ended with 2,823 violations
   * - final, flow's own report on 6_final.spef
     - setup -0.2 ps at SS; hold +8.1 (SS), +10.5 (TT), +6.5 ps (FF) in
       func, +32.3 / +18.4 / +7.0 ps in shift; clock-pin slew 47.3 ps
     - +3.8 ps; hold +0.6 / +2.9 / +2.7 ps
   * - sign-off
     - setup -0.169 ps at SS (one endpoint); power 110.0 mW, 78.1 mW in the
       SRAMs; static drop 2.77% (19.4 mV) on VDD; port skew 27.9 ps;
       clock-pin slew 47.3 ps; all estimates where they rest on the SRAM views
     - hold -0.9 ps at TT; 108.5 mW

The gate's endpoints timed again on the first route's parasitics:

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200      11.8     -25.3      48.2       0.3
   hold   ff        200       0.1     -15.9      15.7      -2.9

The worst setup endpoint fell by 25.3 ps from the global route to the
routed parasitics, against the gate's margin of 10 ps, as in runs/12 to
runs/16.

.. image:: route_release_1_2_clean.png
   :alt: Final layout of runs/17, clean after the ECO route

The threshold voltage ECO
-------------------------

c787765 adds a stage after the ECO route that swaps cells to a faster
threshold voltage of the same footprint where setup at SS is under 5 ps on
the routed parasitics. The cells of the three threshold voltages differ only
in their implant layers, so no wire changes. The resizer takes the wires off
the nets of a cell that it swaps, so it only chooses the swaps in a session
of its own, and a second session makes them on the database as routed and
checks that every cell kept its footprint, place and nets and every wired
net kept its wires. ``make eco-vt-fault`` sizes one cell up among the swaps
and must fail (FLW-0631).

On this build's ECO database the stage swapped one cell:

::

   _060292_ NOR2x2_ASAP7_75t_SL
   [INFO FLW-0630] 1 cells swapped, setup -0.2 to 8.7 ps, hold 6.5 to 6.5 ps, on the routed parasitics

The fault run stopped as it must:

::

   [ERROR FLW-0631] 1 edits need new wires: _057653_ changed other than its threshold voltage

Trial of the stage on this build
--------------------------------

To see the rest of the sign-off with the swap made, a copy of this build
folder was checked out at c787765 and ran ``make signoff SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` from 08:29 to 09:17. The stamps left every stage
up to the ECO route in place, so only the new stage, the final database,
the views and the sign-off ran again. The layout picture is the same as
above. This is a trial, not a release build: it is not a clean checkout,
and its commit is not the one whose stages made the rest of the database.

::

   PASS  slack        36 of 36 items passed, 281 s
   PASS  drc          3 of 3 items passed, 1403 s
           note: the deck ran on 118 of the die's 589 windows; --seed draws others
   SIGNOFF PASS ostuni_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +8.7 ps at SS, hold +10.0 ps (SS), +11.4 ps (TT) and +6.5 ps (FF),
port skew 27.9 ps and clock-pin slew 47.3 ps at TT. Power is 110.0 mW and
the static drop on VDD 2.77%, estimates. Every view was written and read
back, and the SS and FF models are pessimistic at every port (0.89 to
2.18 ps at SS, 0.60 to 1.03 ps at FF). The project's own checks passed
(SLVT 4.6% of cells).

What was not done
-----------------

- Release 1.2 still needs one clean-checkout ``make signoff`` of a commit
  with the threshold voltage ECO, then ``signoff run --release`` on the same
  build, the views and integration notes from it, and a renewed
  runs/signoff.csv. The session had no room for the 3.5 hours that the
  build takes after the trial.
- The integration notes and runs/signoff.csv remain those of runs/15.
- DRC ran on a sample of 118 windows in both sign-off runs, and the
  router's own checker (``make route-check``) was not run.
- The fallback route of every signal net loses hold margin on input
  registers (above); a hold check after it is still missing from the flow.
