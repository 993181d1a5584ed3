Release 1.2 build: queued drains
================================

Release 1.2 changes the RTL so that a miss on a dirty closed frame claims it
at once and presents its prefetch within the specification's 6 cycles,
whatever the drain engine and the writeback buffers are doing. The old row's
drain joins a queue in claim order, and each fill beat of the new row waits
at the head of the south skid buffer until the writeback buffer holds that
beat of the old row. A frame closed by a precharge in the last two cycles
can be claimed directly, so a miss right behind the precharge that frees its
frame takes 4 cycles rather than 6.

One clone of 9c6af8e in an empty build folder ran ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from 00:41, with the locked limits
beside it. The commits after 9c6af8e change only the bench, the documents
and this record, none of them an input of a layout stage. The gate before detailed routing closed at +1.1 ps of setup
against its margin of 10 ps, with 14 slew misses, and make stopped there
(01:46). The same build was then continued with ``ROUTE_GATE=report``, which
routes a closed gate and says so in the gate report; no stage was run by
hand and no input changed.

The build had not ended when this record was written. Detailed routing
finished with no violation and +4.4 ps of setup at SS on the routed
parasitics, and the ECO round's edits were made. Its incremental route
stopped on DRT-1231 in its first attempt, the first time that this retry
has been needed, and its second attempt ended with 2,823 routing
violations, which the flow reports and carries into the final database
(FLW-0604). While make was writing the views, ``signoff run`` was started by hand on
the final database (03:44 to 04:20, ``--out build/signoff/byhand -j 6``):

::

   FAIL  slack        34 of 36 items passed, 178 s
           fail hold/func/TT: -0.000915 ns (at least 0), mem_fill_data[10] to u_fill.g_skid_data[0].word[10]$_DFF_P_/D; 1 of 31096 endpoints miss, by 0.000915 ns in all
           fail hold/shift/TT: -0.000915 ns (at least 0), mem_fill_data[10] to u_fill.g_skid_data[0].word[10]$_DFF_P_/D; 1 of 31096 endpoints miss, by 0.000915 ns in all
   PASS  drc          3 of 3 items passed, 1693 s
           note: the deck ran on 118 of the die's 589 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 878 s
   PASS  lvs          7 of 7 items passed, 205 s
   FAIL  record       14 of 21 items passed, 0 s
   SIGNOFF FAIL ostuni_dmc (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +3.8 ps at SS and power 108.5 mW (estimate). Hold misses by
0.9 ps at TT on one fill-data input register. The record check compares
with release 1.1's runs/signoff.csv, which this run did not renew (act to
prefetch 4 against 6, 62,832 synthesized cells against 52,167, and four
new bench figures). DRC and routing passed on this database, but DRC ran
on a sample of 118 windows, so the router's 2,823 markers are not shown to
be absent; the router's own checker was not run. Release 1.2 is not signed
off, and the run was not repeated without the gate override.

::

   [WARNING FLW-0624] ECO route, attempt 1, stopped on u_crossbar.g_bank\[4\].u_channel.out_data\[235\]$_DFF_P_/SE: 5 nets of u_crossbar.g_bank\[4\].u_channel.out_data\[235\]$_DFF_P_ cleared
   [INFO FLW-0603] 2823 violations left by the router
   [WARNING FLW-0604] the ECO left 2823 routing violations

   MODE func, parasitics 6_final.spef
   corner      setup       hold
   ss            3.8        0.6
   ff          194.2        2.7
   tt          134.3        2.9

.. image:: route_release_1_2.png
   :alt: Final layout of runs/16, with the ECO route's violations left in it

Trials before this build
------------------------

Two clones of earlier commits were stopped after placement, because the
placement-stage path classes showed the claim decision behind new logic:

::

   0843860  u_writeback  u_fill       35   -28.1  u_writeback.drain_go_frame[1] -> u_fill.head_discard
            u_writeback  u_writeback 599    -1.6  u_writeback.buf_state[0][1] -> u_writeback.dq_key[18][22]
   4e2b3da  u_alloc      u_writeback  28    -2.4  u_alloc.closed_frame[1][1] -> u_writeback.dq_push_key[22]
            u_alloc      u_fill       23    -1.7  u_alloc.closed_frame[1][1] -> u_fill.head_discard
   9c6af8e  port         u_fill       13    -2.3  mem_fill_valid -> u_fill.queue_count[3]
            u_writeback  u_fill        4    -0.4  u_writeback.pf_count[2] -> u_fill.head_discard

- 0843860: the running drain's frame compare fed the eligibility of every
  frame, and through it the claim. 4e2b3da registers the running-drain flag
  per frame, puts claims into the drain queue a cycle later (672 queue
  enables off the decision) and keeps background drains off cycles with an
  activate at the decision.
- 4e2b3da: the recently closed frame's eligibility was a 24-way select of
  the live directory on the path to the claim. 9c6af8e registers it at the
  precharge.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - runs/16
     - runs/15
   * - synthesis
     - 62,436 cells
     - 52,183 cells
   * - floorplan
     - utilization 54.3% (cells 8,743 um2, macros 20,102 um2)
     - 52.3%
   * - placement
     - 14,426 scan flops in 16 chains; worst class -2.3 ps (port to the fill
       sequencer)
     - 
   * - clock tree
     - 5,185 registers, 36 clock gates and 16 SRAMs; 50 long leaves cut into
       68 more; +5.1 / +8.0 ps at SS on estimated wires; 1,313 hold buffers
     - +6.3 / +8.0 ps; 1,910 hold buffers
   * - global route
     - no overflow (20.45%); -51.5 / -36.7 ps before repair, repair 20.4 min;
       -52.2 ps after the first incremental route, -17.9 and -16.6 ps after
       rounds 2 and 3
     - no overflow (18.43%); -114.3 ps before repair, +15.6 ps after
   * - gate
     - closed: setup +1.1 ps at SS against 10, 14 slew misses; hold +9.1 /
       +2.3 ps (func), +35.9 / +5.4 ps (shift); clock-pin slew 43.1 ps at TT
     - open: +15.7 ps
   * - detailed route
     - 0 violations in 43.2 min, 30.0 GB at peak; +4.4 ps setup at SS and
       -8.7 ps hold at FF on the routed parasitics; clock-pin slew 38.2 ps
       at TT, none over 60
     - 0 violations in 47.3 min; -1.2 ps setup
   * - ECO edits
     - 73 buffers on 67 slew nets, 1 cell resized for setup, no clock pin
       buffered, 313 hold buffers; 2,935 nets to route
     - 41 buffers, 100 hold buffers; 881 nets
   * - ECO route, incremental
     - attempt 1 stopped on DRT-1231 at
       ``u_crossbar.g_bank[4].u_channel.out_data[235]/SE`` after 24.8 min
       (5,434 violations); 5 nets of that cell cleared; attempt 2 ended
       after 26.3 min with 2,823 violations (31.0 GB at peak)
     - 881 nets, no DRT-1231, 0 violations in 28.0 min
   * - final, flow's own report on 6_final.spef
     - setup +3.8 ps at SS (``u_fill.head_frame``); hold +0.6 (SS), +2.9
       (TT), +2.7 ps (FF) in func; 2,823 routing violations in the layout
     - setup +16.6 ps; hold +8.1 / +10.1 / +4.7 ps; clean

The gate's endpoints timed again on the first route's parasitics:

::

   check  corner  count      mean     worst      best    routed
   setup  ss        200      12.5     -21.5      52.9       4.4
   hold   ff        200      -3.3     -14.5       5.4      -8.7

The gate read +1.1 ps and the route +4.4 ps, so the worst endpoint rose
although single endpoints fell by up to 21.5 ps. The worst class on the
routed parasitics is inside the fill sequencer (``queue_head`` to
``head_frame``, +4.4 ps), and the south command register's address, which
bound the gate, is at +24.0 ps there.

The worst class at global route, read in a new session, is the path from
``mem_cmd_ready`` into the south command register's address (+3.2 ps, 28
endpoints): the input delay of 320 ps, 13 gates of the prefetch and
writeback choice, and the select of 29 address bits.

Cost of the change
------------------

Fill-port stall cycles are cycles with ``mem_fill_valid`` high and
``mem_fill_ready`` low. Bench runs on cbea2fe (release 1.1 RTL) and
4e2b3da:

.. list-table::
   :header-rows: 1

   * - run
     - activate to prefetch, worst
     - fill-port stalls (per kcycle)
     - columns / fills per kcycle
   * - ``workload``
     - 6 before, 4 after (``latency``)
     - 0 (0), both
     - 1000 / 1000, both
   * - ``workload_dirty``
     - 
     - 1,392 (215), both
     - 1000 / 780, both
   * - ``drain_pressure``
     - 
     - 2,302 (126) before, 2,542 (136) after
     - 
   * - ``dirty_victim_pair`` / ``three`` / ``stall`` / ``reopen``
     - 71 / 126 / 346 / 71 before, 4 after
     - 
     - 
   * - ``dirty_victim_burst``
     - 383 before (23 of 24 late), 6 after
     - 1,228 (434) before, 1,646 (499) after
     - 
   * - ``dirty_victim_burst_stall``
     - 1,185 before, 6 after
     - 1,202 (331) before, 2,433 (595) after
     - 

The next step is the routing of the ECO round. Its 2,935 nets are three
times those of runs/14, mostly for 313 hold buffers against -8.7 ps at FF
on the first route, and the retry after DRT-1231 cleared only the 5 nets of
the stopped cell. The flow's last resort, clearing every net and routing
again, was not reached, because the second attempt ended with violations
rather than with DRT-1231. Either that resort should also follow a
second attempt that leaves violations, or the hold repair should move
ahead of detailed routing, where the gate read +2.3 ps at FF.

The fill port now absorbs the wait that the activates took before: in the
burst it stalls for about half the run, because each fill waits for the
drains queued ahead of it. The committed workload and the latencies are
unchanged in every frame bank.
