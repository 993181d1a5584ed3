Protocol models
===============

We check the frame protocol and the column pipeline with two Murphi models
before the allocator, the sequencers and the crossbar are trusted. Both are
run by ``make model`` with rumur on two threads, followed by the planted
faults (`Planted faults`_). Every model run must end with no error, and
every fault must be found. The message model (``model/frames.m``) follows
frames, drains, fills and the south port as atomic steps. The cycle model
(``model/column.m``) follows the column pipeline one clock at a time. The
message model follows the queued drains and the drain engine of the
release 1.3 RTL (`Queued drains`_, `Drain engine`_).

Message model
-------------

Each frame holds a directory tag, an open flag, a dirty flag and a fill
count. The states of the plan map onto these fields and onto the drains
that name the frame: invalid, clean closed, open, dirty closed, draining,
and filling while the fill count is short of a full row. The model also
contains the open-row table, the drain queue, the drains in flight, two row
slots, the queue of prefetches that wait for the south command port, the
fills in flight in prefetch order, the writeback commands sent with their
beats still to be read out, and board memory.

Normal operation is an activate that hits a closed frame or claims a
victim, column reads and writes once their beat group is filled, a
precharge, drains of claimed frames in claim order, and drains that run
ahead into the next free slot. Board memory answers a prefetch with the
latest write to that row that has completed or was commanded before it. A
configuration write of ``GEOMETRY`` or ``MAPPING`` with every bank closed
stops the west port, waits for the fills and drains, writes back every
dirty frame and empties the directory.

Every message is checked against the state that receives it. A fill for an
invalid frame, for another row, out of beat order or over a chunk that a
drain has not read is an error. So is a drain chunk written over a chunk of
the slot's old row that has not been read out, and a writeback command
whose slot holds another row than its drain.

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

A miss claims a dirty frame at once, and the drain of the old row is
queued. The model takes these steps:

- A dirty closed frame with its fill complete is claimed like a clean one.
  Its old row joins the drain queue in claim order, and its prefetch joins
  the prefetch queue at the claim.
- The drain engine serves the queue in order (`Drain engine`_). A closed
  dirty frame with its fill complete, and with no drain of its own taking
  beats, may be drained ahead whenever the next slot is ready. The RTL
  drains ahead only while the queue is empty, so the model covers that
  order and every other. A drain ahead and a claim of the same frame in one
  cycle appear as the drain start and then the claim of a frame under
  drain, which queues nothing, as in the RTL.
- Fill chunk ``i`` of a frame waits while the frame's drain is queued or
  waits in its slot, and until the drain taking beats has written chunk
  ``i`` of the old row to its slot. The fill port is in order, so the wait
  holds every later fill too (``mem_fill_ready`` in the RTL).
- A frame whose drain is queued or in flight, and that has not been written
  since, can be claimed. The new claim drops the earlier prefetch and
  keeps the drain. A frame written since its drain started is claimed, and
  its row queued again, only while that drain waits in its slot. A frame
  written during the drain taking beats, or dirty with its fill not
  complete, is not claimed.
- A prefetch of a row waits while the row is in a slot that has not sent
  its command or in the drain queue, and the prefetch queue is served in
  order.
- A miss may take any claimable frame, clean or not. This covers the victim
  order and the ready victims, which are sampled two cycles before use.

Board memory takes writeback commands and beats whatever the fill port is
doing. The rules that send a writeback command and accept a writeback beat
have no condition on the fills, which is the requirement that the interface
sets on board memory. A copy in which board memory takes no writeback beat
while the head fill waits for a drain deadlocks (``fault_wdata_held``).

Drain engine
------------

The release 1.3 engine (``dmc_wb_seq``, with the drain lane of
``dmc_bank_channel`` and the holds of ``dmc_fill_seq``) works as follows,
stated in the model's terms. Beats of the RTL are chunks in the model.

- The two buffer macros hold two row slots, even beats in one macro and odd
  beats in the other. Drains take the slots alternately (``alloc_ptr``).
  A slot is filling from its drain's start, complete after the drain's
  last beat, and free again once board memory has accepted its writeback
  command. Its row is then read out in command order (``read_buf``), while
  the slot may already take the next drain.
- At most two drains are in flight. The first takes beats
  (``fill_buf``), and the second holds its slot and waits. The second
  takes beats from the cycle after the first's last beat
  (``next_begins``), and its bank takes the drain lane in the cycle after
  the lane's last read of the first.
- A drain starts when the next slot is free and its old row has been read
  out, or is the row being read with the read pointer at least 8 beats in
  (``START_LEAD``). The queue head goes first. A drain ahead starts only
  with the queue empty and no activate in cycle 2, from a closed dirty
  frame with its fill complete whose own drain is not taking beats.
- A drain beat waits while the slot's old row is not read out at least 5
  beats ahead of it (``drain_pause``, ``PAUSE_LEAD``). The pause holds
  every bank's drain reads, a cycle later from each channel's own
  register.
- Fill beat ``i`` of a frame waits while the frame's drain is queued
  (``queue_held``), while it waits in its slot behind the drain taking
  beats (``wait_held``, from ``drain_go`` to ``next_begins``), and while
  the drain taking beats is the frame's and has written ``i`` beats or
  fewer to its slot (``drain_busy_beats``).
- A dirty frame whose drain only waits can be claimed, and its row joins
  the queue again. The two holds are kept apart for that case. A dirty
  frame whose drain takes beats is not claimed and not drained ahead
  (``drain_running``, a cycle late).

The model keeps all of this apart from the two leads. A drain may start
once the next slot is free and its old row is read out or being read, and
a drain chunk waits until the slot's old row has read out that chunk.

Checks of the message model
---------------------------

The sizes (2 frames, 2 modeled banks of 2 rows, 2 chunks, 2 row slots, 5
activates) are the smallest at which two drains in flight, a third drain
queued behind them and the fill of its frame all meet. The drain queue
holds one entry per frame, and the claim asserts that it has room. Each
frame also carries a count per chunk of the drains of its old row that
have still to read the chunk. It is raised at a claim that queues a drain
and at the start of a drain ahead, and lowered as a drain reads the chunk.
It follows from the queue and the drains in flight, so it adds no state.
The model checks:

- no fill chunk overwrites a chunk that a drain has not read (the counts,
  at the fill);
- every chunk that a drain reads equals the last write to the old row, and
  board memory never receives an older write than it holds (the drain and
  writeback beats);
- no drain chunk overwrites a chunk of the slot's old row before that chunk
  is read out (the drain beat);
- a row slot holds one drain's row from the drain's start to its writeback
  command, and the two drains in flight use different slots (invariant);
- a writeback command carries the row that its drain took from the queue or
  the directory, with that row's data (the writeback command);
- every chunk of the watched row's latest data is held in board memory, a
  writeback still to be read out, a slot, a frame or a fill (invariant,
  no row is lost);
- a prefetch returns the latest data of its row, so the old row reaches its
  next frame only through its writeback (the prefetch command);
- the drain queue never overflows (the claim);
- no state is stuck, also with both slots taken and a third drain queued,
  and work in flight completes (liveness, at 4 activates).

Three runs must fail on an invariant that excludes a state of the new
engine. They show that the checks above cover that state.
``frames_reach`` and ``frames_reach_queue_first`` must reach a drain queued
behind two drains in flight while the fill at the head waits for its frame.
In ``frames_reach_queue_first`` a drain ahead also waits for an empty
queue, as in the RTL. ``frames_reach_handover`` must reach a drain that has
written chunk 0 into a slot whose old row has not yet read out chunk 1.

In ``make model`` on 907ec32 the trace of ``frames_reach`` has 21 rules.
Frames 1 and 0 are filled, written and closed, and both are drained ahead,
so frame 1's drain takes beats and frame 0's waits in the other slot. Frame
0 is opened again by a hit, written and closed, and then claimed for row 0
of bank 0. Its row is queued a second time behind its own waiting drain and
its prefetch is sent, so its fill waits for the queue::

    Rule "drain ahead", f: frame_t_1 fired.
    ...
    Rule "drain ahead", f: frame_t_0 fired.
    Rule "activate hit", b: bank_t_1, r: row_t_1 fired.
    Rule "write", b: bank_t_1, c: 0 fired.
    Rule "precharge", b: bank_t_1 fired.
    Rule "activate miss", f: frame_t_0, b: bank_t_0, r: row_t_0 fired.
    Rule "prefetch command" fired.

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
   * - a drain chunk never overwrites a chunk of the slot's old row before
       it is read out
     - drain beat
     -
   * - a row slot holds one drain's row at a time
     - invariant
     -
   * - a writeback command carries its drain's row
     - writeback command
     -
   * - no row is lost
     - invariant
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
full runs.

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
   * - row slots, drains in flight
     - 2, 2
     - none (write-back at claim)
   * - drain queue
     - 2, one per frame
     - none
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
     - 10,533,705
     - 47,211,899
     - 172 s
   * - ``frames_live`` (liveness)
     - 4 activates
     - 1,754,536
     - 7,323,590
     - 60 s
   * - ``frames_reach`` (must fail)
     - 5 activates
     - 99,995 at the error
     - 305,146
     - 1 s
   * - ``frames_reach_queue_first`` (must fail)
     - 5 activates
     - 99,974 at the error
     - 304,844
     - 2 s
   * - ``frames_reach_handover`` (must fail)
     - 5 activates
     - 288,139 at the error
     - 969,750
     - 3 s
   * - ``column``
     - 6 requests
     - 1,825,823
     - 47,323,784
     - 133 s
   * - ``column_live`` (liveness)
     - 4 requests
     - 90,726
     - 1,479,856
     - 12 s

The figures are those of one ``make model`` on 907ec32, 10 min 13 s in
all with the planted faults. The state count of a failing run depends on
how the two threads share the search. The message model of one drain at a
time had 8,430,357 states at the same bound and took 96 s on the same
machine, so the new engine adds a quarter to the states, and the new
invariants about as much again to the time. The liveness property also
holds at the full bound of 5 activates (10,533,705 states, 459 s), in a
run by hand of ``model/frames.m`` with its liveness property and 5
activates, built as ``make model`` builds it. That is too close to the
limit below for ``make model``, which keeps 4.

Each run has a limit of 600 s, and a run that reaches it fails.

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

The model of the release 1.3 drain engine found no error in the RTL's
rules. Each of its parts but the start condition on the next slot's old row
fails when it is left out (``fault_fill_early``, ``fault_wait_hold``,
``fault_drain_pause`` and ``fault_slot_unsent`` below). Without the hold of
a frame whose drain waits in its slot (``fault_wait_hold``) the model fails
in 17 rules. Frame 0 is drained ahead and takes beats, frame 1's queued
drain then starts into the other slot, and the first fill beat of frame 1's
new row arrives while that drain still waits::

    Rule "activate miss", f: frame_t_1, b: bank_t_0, r: row_t_0 fired.
    ...
    Rule "drain ahead", f: frame_t_0 fired.
    Rule "drain start" fired.
    Rule "fill beat" fired.
    Assertion failed: ...: fill overwrites a chunk that a drain has not read

The model does not need the start condition on the next slot's old row.
With the condition that this row be read out or being read removed,
``frames`` still passes (10,627,386 states, 170 s), because the pause alone
keeps each chunk of the old row until it is read out. The start lead of 8
beats and the pause lead of 5 beats cover the beats already between the
bank and the buffer and the pause register, which the model does not have,
so they are left to the bench.

The model of queued drains found no error in the rule of the RTL. Before
the RTL took that rule, the model showed two of its parts to be needed, and
each fails when it is left out:

- A prefetch must also wait while its row is held by a queued drain, or the
  old row of a claimed frame can be fetched from board memory before its
  writeback (``fault_waiting_drain``).
- A fill beat waits for the drain read of its own chunk
  (``fault_fill_ahead``), and for a queued drain as a whole.

With the wait for drain read ``i`` removed, the model fails in 10
rules in ``make model`` on 907ec32. Row 0 of bank 0 is filled into frame
1, written and closed. A second claim of frame 1 queues its drain, the
drain starts, and the first fill beat of the new row arrives before the
drain has read chunk 0::

    Rule "activate miss", f: frame_t_1, b: bank_t_0, r: row_t_1 fired.
    Rule "drain start" fired.
    Rule "prefetch command" fired.
    Rule "fill beat" fired.
    Assertion failed: ...: fill overwrites a chunk that a drain has not read

An earlier reach run, with drains ahead free to pass the queue, showed that
they could hold the writeback buffers while the fill of a queued frame held
the fill port. The RTL serves the queue first. ``frames_reach_queue_first``
shows that the state with both slots taken and the head fill waiting is
reached with that order as well, so the fills keep moving only because
board memory takes writebacks while they wait (``fault_wdata_held``).

Planted faults
--------------

``make model`` runs these after the models, and ``make model-faults``
runs them alone. Each copies a model to ``build/model``, removes or
changes one rule with ``sed`` and expects rumur to report an error. A fault
that is not found, or a copy that cannot be built, fails the target. In
``make model`` on 907ec32 every fault below was found, the slowest being
``fault_skid_bypass`` (54 s).

.. list-table::
   :header-rows: 1

   * - fault
     - rule removed
     - rumur result
     - bench case
   * - ``fault_own_row``
     - a prefetch waits for a writeback of its row held in a slot
     - prefetch passes a writeback of its row
     - ``model_own_row.case``
   * - ``fault_waiting_drain``
     - a prefetch waits for a queued drain of its row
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
   * - ``fault_fill_ahead``
     - fill chunk ``i`` waits for drain read ``i``
     - fill overwrites a chunk that a drain has not read
     - ``dirty_victim_pair`` run
   * - ``fault_wdata_held``
     - board memory takes writeback beats while the head fill waits
     - deadlock
     - none
   * - ``fault_fill_early``
     - fill chunk ``i`` waits for drain chunk ``i``, not ``i - 1``
     - fill overwrites a chunk that a drain has not read
     - none
   * - ``fault_wait_hold``
     - a fill waits while its frame's drain waits in its slot
     - fill overwrites a chunk that a drain has not read
     - none
   * - ``fault_drain_pause``
     - a drain chunk waits for the slot's old row to read it out
     - drain overwrites a chunk that has not been read out
     - none
   * - ``fault_slot_unsent``
     - a drain starts only into a slot whose command has been accepted
     - a row slot holds one drain's row at a time
     - none
   * - ``fault_drain_key``
     - a slot takes its row from the drain queue, not the directory
     - writeback command carries another row than its drain
     - none
   * - ``fault_dirty_claim``
     - a dirty claim queues a drain of the old row
     - no row is lost
     - none

A typical report line is::

    fault_own_row: error, 20877 states, 56282 rules fired in 0s. (0 s)
        Assertion failed: .../fault_own_row.m:560.9-84: prefetch passes a writeback of its row

Rules settled by the models
---------------------------

The plan leaves these open. The models use them, and the RTL must follow
them.

#. Writeback commands are sent in the order in which the drains into their
   slots ended, and each slot's row is read out in that order.
#. A clean closed frame may be claimed while its own prefetch is still
   queued or running. If that prefetch is still in the prefetch queue, it
   is dropped there and never sent. If it is already in the south command
   register, it is sent, and its beats are accepted from board memory and
   dropped. Only the new prefetch advances the fill count. A dropped prefetch does not wait
   for any writeback.
#. A drain starts only when the frame's fill is complete. A dirty closed
   frame whose fill is not complete is not claimed, and an activate that
   finds only such frames waits.
#. A closed frame whose drain is queued or in flight, and that has not been
   written since, may be claimed. Its prefetch is queued at once, and fill
   beat ``i`` waits for drain beat ``i``. A frame written since its drain
   started is claimed only while that drain waits in its slot, and its row
   is then queued again. Otherwise it is not claimed until that drain has
   ended.
#. A claimed dirty frame keeps the old row's address in the drain queue
   until its drain starts, and its prefetch joins the prefetch queue at the
   claim. A prefetch of a row waits while that row is in a slot that has
   not sent its command, or in the drain queue. Prefetches leave in queue
   order.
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
   drain is in flight or queued, no frame is dirty and every slot has sent
   its command. Writeback beats may still be read out,
   because board memory completes the operations on each beat address in
   command order.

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
- The liveness property at the full bounds in ``make model``. The message
  model's was checked once by hand, as above.
- The fill check of the RTL, made at the head of the south skid buffer from
  registered state one cycle old. The model checks the rule on the present
  state, so a check that lags the drain pointer wrongly is left to the
  bench.
- The shared south command port. Prefetch and writeback commands are
  separate steps in the model, so a writeback command never waits behind a
  prefetch command that board memory has not accepted.
- The drain order of the RTL as such. The model lets a drain ahead pass the
  queue, which covers the RTL's order and others.
- The start and pause leads of the row slots (8 and 5 beats), the beats
  between a bank read and the buffer write, and the drain lane's hand-over
  from one bank to the next. The model checks the slot hand-over chunk by
  chunk on the present state.
- The striping of a slot over the two buffer macros, and the port conflict
  between a drain write and a read-out read on one macro.
