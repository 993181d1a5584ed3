Protocol models
===============

We check the frame protocol and the column pipeline with two Murphi models
before the allocator, the sequencers and the crossbar are trusted. Both are
run by ``make model`` with rumur on two threads, and every run must end with
no error. The message model (``model/frames.m``) follows frames, drains,
fills and the south port as atomic steps. The cycle model
(``model/column.m``) follows the column pipeline one clock at a time.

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
     - 126 s
   * - ``frames_live`` (liveness)
     - 3 activates
     - 155,772
     - 579,373
     - 4 s
   * - ``column``
     - 6 requests
     - 1,825,823
     - 47,323,784
     - 191 s
   * - ``column_live`` (liveness)
     - 4 requests
     - 90,726
     - 1,479,856
     - 17 s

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
