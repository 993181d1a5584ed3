Protocol models
===============

We check the frame protocol and the column pipeline with two Murphi models
before the allocator, the sequencers and the crossbar are trusted. Both are
run by ``make model`` with rumur on two threads, and every run must end with
no error. The message model (``model/frames.m``) follows frames, drains,
fills and the south port as atomic steps. The cycle model
(``model/column.m``) follows the column pipeline one clock at a time. A
second configuration of the message model checks the queued drains that a
later RTL change will bring (`Queued drains`_). The RTL does not implement
them yet.

Message model
-------------

Each frame holds a directory tag, an open flag, a dirty flag, a fill count
and a drain state (idle, waiting for a buffer, running). The states of the
plan map onto these fields: invalid, clean closed, open, dirty closed,
draining, and filling while the fill count is short of a full row. The
model also contains the open-row table, two writeback buffers, the queue of
prefetches that wait for the south command port, the fills in flight in
prefetch order, the writeback commands sent with their beats still to come,
and board memory.

Normal operation is an activate that hits a closed frame or claims a
victim, column reads and writes once their beat group is filled, a
precharge, and drains that run ahead into a free buffer. Board memory
answers a prefetch with the latest write to that row that has completed or
was commanded before it. A configuration write of ``GEOMETRY`` or
``MAPPING`` with every bank closed stops the west port, waits for the fills
and drains, writes back every dirty frame and empties the directory.

Every message is checked against the state that receives it. A fill for an
invalid frame, for another row, out of beat order or ahead of its drain is
an error, as is a writeback beat with no command.

Cycle model
-----------

The pipeline registers are those of the read-hit budget: decode and table
read in cycle 1, the activate's claim and the column check in cycle 2, the
bank input register in cycle 3 and the SRAM access in cycle 4. The model
holds both copies of the open-row table, the directory with its fill
counts, the south skid buffer, the fill register at the bank input and the
queue of fills. A column access takes the frame bank first, then the fill
register writes, then the skid buffer moves up, then board memory may
offer the next beat.

Each cycle the environment chooses the west request, whether a fill beat is
offered, the victim the LRU order gives and whether the checked command's
window has passed. The window is thus free to hold a check in any cycle.

Queued drains
-------------

Today a miss whose only closed frame is dirty claims it only when the drain
engine and a writeback buffer are free, and otherwise waits in the decision
stage. The bench runs ``dirty_victim_pair``, ``dirty_victim_three``,
``dirty_victim_stall`` and ``dirty_victim_reopen`` show the cost on 102437d
(``make bench-misses``, every frame open and written, 24 frames):

.. list-table::
   :header-rows: 1

   * - run
     - activates on dirty victims
     - activate to prefetch, each ``ACT``
   * - ``dirty_victim_pair``
     - ``PRE``/``ACT`` of bank 0, then of bank 6, in four consecutive cycles
     - 6, 71
   * - ``dirty_victim_three``
     - as above, and bank 1 16 cycles after the first
     - 6, 71, 126
   * - ``dirty_victim_stall``
     - as ``dirty_victim_three``, ``mem_wdata_ready`` low for 300 cycles from
       the first ``PRE``
     - 6, 71, 346
   * - ``dirty_victim_reopen``
     - as ``dirty_victim_pair``, then bank 6 closed and its old row activated
       again
     - 6, 71 (the old row: 138, after its writeback)

Every run fails only on the limit of 6 cycles. The reads and the board
memory compare after the flush find the right data in each. Banks 0 and 6
place their rows in B0, the farthest frame bank.

The planned rule lets every claim go ahead. It is the configuration
``QUEUED_DRAINS: 1`` of the message model, and changes these steps:

- A dirty closed frame with its fill complete is claimed at once. Its drain
  joins a queue of drains in claim order, and its prefetch joins the
  prefetch queue at the claim.
- One drain engine serves the queue in order. A closed dirty frame may be
  drained ahead of the queue whenever the engine and a buffer are free, so
  every order of the two is covered.
- Fill chunk ``i`` of a frame waits until the frame's drain has read chunk
  ``i`` of the old row. A queued drain holds every chunk. The fill port is
  in order, so the wait holds every later fill too (``mem_fill_ready`` in
  the RTL).
- A frame whose drain is queued or running, and that has not been written
  since, can be claimed after the clean frames, as a frame under drain can
  today. The new claim drops the earlier prefetch and keeps the drain.
- A prefetch of a row waits while the row is in a buffer that has not sent
  its command or in a queued drain, as rule 5 below.

The sizes are those of the default run (2 frames, 2 modeled banks of 2 rows,
2 chunks, 2 buffers, 5 activates), which is the smallest at which two dirty
claims, their fills and the third drain that finds both buffers taken all
meet. Each frame also carries a flag per chunk that the old row still owes
its drain, set at the claim or at the start of a drain ahead and cleared as
the drain reads the chunk. It follows from the drain state, so it adds no
state to the default run. The variant checks:

- no fill chunk overwrites a chunk that the drain has not read (the flags,
  at the fill);
- every chunk that a drain reads equals the last write to the old row, and
  board memory never receives an older write than it holds (the drain and
  writeback beats);
- a prefetch returns the latest data of its row, so the old row reaches its
  next frame only through its writeback (the prefetch command);
- no state is stuck, also with both buffers taken while a drain runs and
  another waits (5 activates), and work in flight completes (liveness, 4
  activates in ``make model`` and 5 in a run by hand).

A third run, ``frames_queued_reach``, adds the invariant that no drain is
queued behind a running drain while no buffer is free and the fill at the
head waits for its frame. It must fail, which shows that the checks above
cover that state. In the recorded run its trace has 23 rules. The claim of
frame 1 for a second row queues its drain, and frame 0 is then drained ahead
twice, into both buffers, the second time after it was opened and written
during the first drain. The fill of frame 1 holds the fill port meanwhile.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - frames.m
     - column.m
   * - one frame per open bank, open frame owned by its bank
     - invariant
     - invariant
   * - no row in two frames
     - invariant
     - invariant
   * - a read returns the latest write of its row and beat
     - read step, clean closed frames
     - SRAM access
   * - a column command reaches its own row's frame
     - open-row table invariant
     - SRAM access
   * - board memory receives the writes of a row in order
     - writeback beat
     -
   * - a prefetch returns the latest data of its row
     - prefetch command
     -
   * - work in flight completes
     - liveness
     - liveness
   * - a fill chunk never overwrites a chunk that a drain still owes
     - fill beat
     -
   * - a drain reads the last write of its row
     - drain beat
     -

Data is kept as a version per beat group for one watched row, chosen in
the start state. Rows are symmetric, so every row is watched in some run.
The data of any other row is a single marker, so a read of the watched row
that finds another row's data fails, and so does the reverse. The liveness
property states that from every reachable state the model can reach a
state with no prefetch, fill, drain or writeback outstanding (in the cycle
model, with every pipeline register and the fill path empty). Deadlock
detection (``stuck``) is on as well.

Sizes and run times
-------------------

Frames, banks and rows are scalarsets, so symmetry reduction applies. The
number of activates (message model) or west requests (cycle model) in one
run is bounded, and the liveness property is checked in a second run of
each model at a smaller bound, because rumur's liveness pass is slow on the
full runs. The queued-drain variant has the sizes of ``frames`` and adds a
queue of up to 2 drains.

.. list-table::
   :header-rows: 1

   * - item
     - frames.m
     - column.m
   * - frames
     - 2
     - 2, in one frame bank
   * - modeled banks, rows per bank
     - 2, 2
     - 2, 2
   * - beat groups of a row
     - 2
     - 2 beats
   * - writeback buffers
     - 2
     - none (write-back at claim)
   * - prefetches queued, in flight
     - 2, 2
     - 2 fills
   * - versions per beat
     - 0 to 1
     - 0 to 1
   * - bound per run
     - 5 activates
     - 6 requests

.. list-table::
   :header-rows: 1

   * - run
     - bound
     - states
     - rules fired
     - time (2 threads)
   * - ``frames``
     - 5 activates
     - 7,692,045
     - 34,208,654
     - 75 s
   * - ``frames_live`` (liveness)
     - 3 activates
     - 155,772
     - 579,373
     - 3 s
   * - ``frames_queued``
     - 5 activates
     - 7,432,351
     - 33,065,517
     - 75 s
   * - ``frames_queued_live`` (liveness)
     - 4 activates
     - 1,380,577
     - 5,861,087
     - 33 s
   * - ``frames_queued_reach`` (must fail)
     - 5 activates
     - 322,219 at the error
     - 1,110,208
     - 2 s
   * - ``column``
     - 6 requests
     - 1,825,823
     - 47,323,784
     - 126 s
   * - ``column_live`` (liveness)
     - 4 requests
     - 90,726
     - 1,479,856
     - 12 s

The figures are those of one ``make model`` on the commit that adds the
queued-drain variant, 6 min 11 s in all. The default runs reach the same
state counts as before the variant was added. The state count of a failing
run depends on how the two threads share the search. The liveness property
of the variant also holds at the full bound of 5 activates (7,432,351
states, 209 s), in a run by hand with ``MODEL_TIMEOUT=900``. That is too
close to the limit below for ``make model``.

Each run has a limit of 300 s, and a run that reaches it fails.

Findings
--------

The message model found one fault in the plan's rules. Two writeback
buffers can hold the same row. The row is drained from a closed frame, its
writeback command waits, the row is reactivated by a hit, written, closed
and drained again into the second buffer. The plan orders writeback beats
by their commands but leaves the order of the commands open, so a buffer
arbiter that prefers the second buffer writes the newer data first and the
older data over it. The trace ended with::

    Rule "writeback command" fired.    (second buffer)
    Rule "writeback command" fired.    (first buffer)
    Rule "writeback beat" fired. ...
    Assertion failed: board memory receives an older write

The models now send writeback commands in the order in which their drains
ended (rule 1 below). The case is kept as the planted fault
``fault_writeback_order`` and as the bench case
``model_writeback_order.case``.

The other hazards that the models were built around (activates one cycle
apart, a beat in the skid buffer, a column command right behind an
activate, a precharge behind a held command, a prefetch of a row still in
or waiting for a writeback buffer) hold with the rules below, and each
shows up as a failure when its rule is removed.

The queued-drain variant found no error in the planned rule. It needs two
things that the plan leaves unsaid, and each fails when it is left out:

- A prefetch must also wait while its row is held by a queued drain. Today
  only a drain that waits for a buffer holds the row, and the RTL compares
  the prefetch only with the buffers being filled or complete. In the
  variant that leaves the old row of a claimed frame free to be fetched
  from board memory before its writeback (``fault_queued_own_row``). The
  bench run ``dirty_victim_reopen`` activates that row again at once.
- A fill beat waits for the drain read of its own chunk, and for a queued
  drain as a whole (``fault_queued_fill``).

With the wait for drain read ``i`` removed, the variant failed within 14
rules. Row 0 of bank 0 is opened in frame 1, filled, written and closed, a
new row of bank 0 claims frame 1 and queues its drain, the drain starts,
and the first fill beat of the new row arrives before the drain has read
chunk 0::

    Rule "activate miss", f: frame_t_1, b: bank_t_0, r: row_t_1 fired.
    Rule "drain start", f: frame_t_1, i: buffer_t_0 fired.
    Rule "prefetch command" fired.
    Rule "fill beat" fired. ...
    Assertion failed: ...: fill overwrites a chunk that the drain has not read

The run ``frames_queued_reach`` also shows that a drain ahead can pass a
queued drain while the fill of the queued frame holds the fill port, so the
RTL should serve queued drains first.

Planted faults
--------------

``make model-faults`` copies a model to ``build/model``, removes one rule
with ``sed`` and expects rumur to report an error. A fault that is not
found, or a copy that cannot be built, fails the target.

.. list-table::
   :header-rows: 1

   * - fault
     - rule removed
     - rumur result
     - bench case
   * - ``fault_own_row``
     - a prefetch waits for a writeback of its row held in a buffer
     - prefetch passes a writeback of its row
     - ``model_own_row.case``
   * - ``fault_waiting_drain``
     - a prefetch waits for a claimed frame that still has to drain its row
     - prefetch passes a writeback of its row
     - ``model_waiting_drain.case``
   * - ``fault_writeback_order``
     - writeback commands in drain order
     - board memory receives an older write
     - ``model_writeback_order.case``
   * - ``fault_activate_forward``
     - activate forwarding in cycle 2
     - activate takes an open frame
     - ``model_activate_forward.case``
   * - ``fault_skid_bypass``
     - column access matches the skid buffer
     - read returns wrong data
     - ``model_skid_bypass.case``
   * - ``fault_table_read``
     - table read waits for older activates and precharges
     - column command sees its bank closed
     - ``model_table_read.case``
   * - ``fault_precharge_order``
     - precharge waits for older column commands to its bank
     - column command reaches another row's frame
     - ``model_precharge_order.case``
   * - ``fault_queued_fill``
     - with queued drains, fill chunk ``i`` waits for drain read ``i``
     - fill overwrites a chunk that the drain has not read
     - ``dirty_victim_pair`` run
   * - ``fault_queued_own_row``
     - with queued drains, a prefetch waits for a queued drain of its row
     - prefetch passes a writeback of its row
     - ``dirty_victim_reopen`` run

A typical report line is::

    fault_own_row: error, 48349 states, 146602 rules fired in 1s. (1 s)
        Assertion failed: .../fault_own_row.m:434.9-84: prefetch passes a writeback of its row

Rules settled by the models
---------------------------

The plan leaves these open. The models use them, and the RTL must follow
them.

#. Writeback commands are sent in the order in which the drains into their
   buffers ended.
#. A clean closed frame may be claimed while its own prefetch is still
   queued or running. That prefetch keeps its place in the queues and is
   sent, and its beats are accepted from board memory and dropped. Only the
   new prefetch advances the fill count. A dropped prefetch does not wait
   for any writeback.
#. A drain starts only when the frame's fill is complete. A dirty closed
   frame whose fill is not complete is not claimed, and an activate that
   finds only such frames waits.
#. A closed frame whose drain is running is claimed as a dirty victim
   (clean frames go first). Its prefetch is queued at once, and fill beat i
   waits for drain beat i. A frame written since its drain started is not
   claimed until that drain has ended.
#. A claimed dirty frame keeps the old row's address until its drain
   starts, and its prefetch joins the prefetch queue at that time. A
   prefetch of a row waits while that row is in a writeback buffer that has
   not sent its command, or is held by a claimed frame that has not started
   its drain. Prefetches leave in queue order.
#. In cycle 2 an activate drops a hit or victim on the frame that the
   activate one cycle ahead hit or claimed. With no other candidate it
   waits one cycle and compares again.
#. A column command reads the column table one cycle after the last older
   activate or precharge to its bank has left cycle 2. A precharge reads
   the command table in cycle 2.
#. A precharge waits in cycle 2 while an older column command to its bank
   is held at the check.
#. A column access at the bank matches its beat against the fill register
   and then the south skid buffer. A read takes the matching beat, and a
   write replaces its data.
#. A configuration flush ends when no prefetch is queued or running, no
   drain is running or waiting, no frame is dirty and every writeback
   buffer has sent its command. Writeback beats may still be in flight,
   because board memory orders the operations on one row.

With queued drains, rules 4 and 5 change as `Queued drains`_ gives, and
the other rules stay. The RTL follows the rules above until that change.

What the models leave out
-------------------------

- Reset, status codes and responses, ``NO_FRAME``, the ``HOLDS`` count and
  the order of responses.
- Timing. The window and board-memory latency are free, so every
  interleaving is covered but no latency figure is checked.
- Throughput, fairness and the lowering of ``req_ready`` on alternate
  cycles. The drains may always take bank cycles in the message model.
- Board addresses. Rows keep their names across a configuration flush,
  which is enough because board memory orders the operations on one
  address.
- In the cycle model, drains and superseded fills. A dirty victim is
  written back at once when it is claimed, and a frame is claimed only
  when its fill is complete. The message model covers both at the coarse
  grain.
- More than one frame bank, more than two frames and runs longer than the
  bounds above. Fill beats are grouped in two in the message model.
- The liveness property at the full bounds.
- For queued drains, the depth of the drain queue and the order between
  queued drains and drains ahead, which the RTL must choose. The model
  holds a queued drain for every frame. Two exceptions to the 6-cycle
  figure also remain in the variant, because a frame owes at most one drain
  at a time. A dirty frame whose fill is not complete (rule 3), and a frame
  written since its drain started, are still not claimed.
