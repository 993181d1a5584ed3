Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second pass over
the plan and the requirements added cases S1 to S6. Every fault below is
fixed in the plan, and the table names the bench run or layout run that
covers it. The outcome column gives the result of that run on the RTL with
six frame banks (the bench runs of the commit that sets ``FRAME_BANKS`` to 6,
and ``make model`` for the models).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - An activate misses and claims the ready victim in its cycle 2. An
       activate one cycle behind compares against the victim's old tag, hits
       it or takes it as its own victim, and two modeled banks end on one
       frame.
     - serious
     - The activate in cycle 2 forwards its outcome. The next one masks the
       frame just hit or claimed and matches against the tag just written.
       Two ready victims are kept in different frame banks, with a one-cycle
       wait when neither can be used.
     - bench ``act_pairs``, cycle model
     - pass
   * - R2
     - A miss takes a frame in a bank that also holds an open frame. Reads of
       the open frame win the bank every cycle, the fill stalls and the row
       misses its window. A read of a beat in the cycle it is written returns
       the old contents.
     - serious
     - Victims come first from banks with no open frame. A column command
       passes its beat check only once the beat is written to the frame
       memory, so it never reads old contents and needs no bypass (fill to
       readable is still 2 cycles). When the filling bank takes column
       accesses, reads of late beats are held, never wrong.
     - bench ``fill_conflict``, ``latency``
     - pass
   * - R3
     - A writeback queued ahead of a prefetch, or a second miss one cycle
       after the first, delays a fill by 64 cycles, and a read at the
       shortest window waits about 45 cycles.
     - serious
     - Prefetches pass queued writebacks of other rows. A writeback command
       is sent only with its row complete in its buffer. A prefetch of a row
       still held in a writeback buffer waits for that writeback. Misses
       closer than 64 cycles queue on the fill port, and their late reads
       are held.
     - bench ``south_order``, message model
     - pass
   * - R4
     - With reads at one per cycle on a shared readout port and every victim
       dirty, drains get almost no cycles. Clean frames run out and fills
       fall to half rate, or an activate waits without bound.
     - serious
     - A second readout lane carries drains to the writeback buffers, so
       drains compete only for bank cycles. The request port is throttled
       on alternate cycles while a drain waits for cycles that column
       accesses take and fewer than two clean closed frames remain.
     - bench ``workload``, ``drain_pressure``
     - pass; 1000 columns and 1000 fills per kcycle
   * - R5
     - Thirty-one modeled banks are open and a written bank is reactivated.
       The only closed frame is dirty, so the prefetch waits for a full
       drain. With fewer than eight frame banks there are fewer frames than
       modeled banks.
     - serious
     - Every geometry is accepted. An activate that finds no closed frame is
       answered with ``NO_FRAME`` and changes nothing. A dirty-only victim is
       claimed as soon as the drain engine and a writeback buffer are free,
       its prefetch follows its drain's start by one cycle, and its fill
       waits for the end of the drain.
     - bench ``full_banks``, both models
     - pass; dirty-only victim 6 cycles, ``NO_FRAME`` seen at 24 frames
   * - R6
     - A mapping change arrives with a bank open and dirty. The directory is
       emptied, a later activate claims the frame, and the open bank reads
       another row while its write is lost.
     - serious
     - A geometry or mapping change is refused with ``CONFIG_BUSY`` while any
       bank is open. Otherwise it waits for traffic in flight, writes back
       dirty frames under the old setting and empties the directory.
     - bench ``config``
     - pass
   * - R7
     - Reset falls while ``req_ready`` is high. The router counts the request
       as sent while the reset clears the skid buffer, and no response comes.
     - serious
     - Each port's ready and valid are gated by the reset register of the
       logic behind it. The interface states per port when transfers stop
       and start, and that work in flight is abandoned.
     - bench ``reset`` (tests ``reset_alone``, ``reset_traffic`` and
       ``reset_first_cycle``), case ``reset_first_cycle``
     - pass
   * - R8
     - Each bank's read data carried separately to the spine puts about 1,830
       wires across a cut of the bank band, against about 1,950 usable M6
       tracks.
     - serious
     - One column read lane and one drain lane pass along all channels, and
       each channel ORs in its bank's output, held at zero when its bank is
       not selected. About 1,100 tracks are used per cut.
     - global route of the first full pass
     - pass: no overflow, M6 at 26.9% of its capacity

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - S1
     - A fill beat has been accepted into the south skid buffer but not yet
       moved to its bank's fill register. The accepted-beat count lets a
       column command to that beat pass, the bypass finds no match in the
       fill register, and the read returns stale data or the write is later
       overwritten by the fill.
     - serious
     - The fill count counts beats written to the frame memory, not beats
       accepted, so a column command cannot pass its check while its beat
       waits in the skid buffer or the fill register.
     - bench ``fill_conflict``, case file
     - pass
   * - S2
     - A clean closed frame is reclaimed while its old prefetch is still
       outstanding. The old row's beats advance the frame's fill count and
       release reads of the new row with the old data.
     - serious
     - A reclaimed frame discards the beats of a superseded prefetch and
       counts only those of its new one.
     - bench ``full_banks``, message model
     - pass
   * - S3
     - A precharge passes a held column write to its bank, a new activate
       claims the frame, and the write lands in the new row. Stopping both
       pipelines for every hold breaks the activate latency instead.
     - serious
     - A precharge waits until every older column command to its modeled
       bank has passed its check. Activates and precharges to other banks
       pass held column commands.
     - bench ``full_banks``, cycle model
     - pass
   * - S4
     - A column command one cycle behind an activate to the same bank reads
       the open-row table before the activate has written it, and uses the
       old frame or reports a false ``BANK_CLOSED``.
     - serious
     - A column command reads the table only after every older activate and
       precharge to its bank has written it, which the two spare cycles of
       the read-hit budget cover.
     - bench ``act_pairs``, cycle model
     - pass
   * - S5
     - With 31 or 32 modeled banks open and no drain pending, the rule that
       throttles requests while fewer than two clean closed frames remain
       halves column throughput for as long as the banks stay open.
     - serious
     - The throttle applies only while a drain is waiting for bank cycles
       that column accesses take.
     - bench ``drain_pressure``
     - pass; full rate with every frame open
   * - S6
     - A dirty closed frame is claimed while both writeback buffers are
       full. Its row is reactivated before its writeback leaves, misses in
       the directory and is prefetched from stale board memory.
     - serious
     - A dirty frame is claimed only with its drain starting at once, so its
       old row is in a writeback buffer from the claim until its command
       leaves, and a prefetch of that row waits for that command.
     - bench ``south_order``, message model
     - pass

Protocol models
---------------

The message model found one more case, which the plan left open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - M1
     - A row is drained into one writeback buffer while its command waits,
       then reopened by a hit, written, closed and drained into the other
       buffer. If the second buffer's command leaves first, board memory
       ends with the older data.
     - serious
     - Writeback commands leave in the order in which their drains ended.
       The RTL drains into the buffers in turn and sends their commands in
       the same turn.
     - message model, case ``model_writeback_order``
     - pass

Registered slot tag and fill queue head
---------------------------------------

Two timing changes were reviewed in the same way. The response slot's tag
now passes a register in the decoder and another in the response unit before
it is written. The fill sequencer keeps the frame and discard flag of its
queue head in registers, loaded at every edge with the entry that heads the
queue after that edge. We worked the earliest completion of each command
kind, resets and the queue's corner cases through both, and ran the bench on
the RTL, on its parent and on copies of the RTL with one fault each (with
``tb/run.sh`` and ``DMC_RTL_FILES``). None of these copies is kept.

A command that the command pipeline answers at once (``ACT``, ``PRE``,
``CFGR``, ``CFGW``, an unknown opcode and every error found there) is
dispatched in the cycle after acceptance and fills its slot at the third edge
after dispatch. That is the edge at which its tag is written, and the
response is presented at acceptance + 4. A parked ``ACT`` or ``PRE`` fills
its slot at the fourth edge at the earliest, and one that waits in the
decision stage later still. Every column command, ``BANK_CLOSED`` and rank
errors included, passes the crossbar's result pipeline and fills at the
seventh edge. The claim holds, with no margin for the command pipeline.

The head registers give the same beats as the 64-way read in every case we
found: a prefetch into an empty queue, a prefetch into the entry behind the
head as the head pops, and a claim of either entry's frame in that cycle.
After a reset of one cycle, ``head_frame`` holds the old head's frame for one
cycle while the queue is empty, so a beat taken then is discarded. It may be
offered to another frame bank's fill register, which drops it in the next
cycle, and nothing differs at the ports. Because the registers are loaded
again at every edge, a wrong term lasts one cycle and shows only on a beat
taken in the next cycle, which the bench reached for some terms only.

The new flops run on the free clock with no gate, so scan shift and clock
gating are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - C1
     - A command answered at once by the command pipeline fills its slot at
       the edge at which its tag is written. A third tag stage, or a command
       pipeline one stage shorter, returns the previous tag of the slot.
     - none
     - No change. The run requires each of eleven such kinds to be presented
       at acceptance + 4 at least once, so a pipeline change that leaves this
       case untested also fails it.
     - bench ``tag_turnaround``
     - pass; with a third tag stage every run fails (tag 272 returned for
       284)
   * - C2
     - A reset of one cycle with the tags of six dispatched commands in
       flight.
     - none
     - Both valid bits are reset. A stale tag can land only in an empty slot,
       before the first dispatch after reset. The reset of ``alloc_q`` is not
       needed, since a copy without it passes every run.
     - bench ``tag_turnaround``, ``reset``
     - pass
   * - C3
     - Board memory answers a prefetch at the earliest edge that the
       interface allows. Beat 0 is taken one edge after the prefetch reaches
       the queue, into an empty queue or as the row ahead takes its last
       beat. Without the forwarding of the prefetch into the head registers,
       beat 0 is written into another frame.
     - minor
     - The RTL forwards both cases. The board model answered after 24
       cycles only, so copies without either forwarding passed every run.
       The new run answers at the earliest edge and reads beats 0, 1 and 63
       of every row. Since the prefetch register was added, the interface
       asks for two cycles from the command to beat 0, and the run answers
       after two.
     - bench ``fill_queue_head``
     - pass; both copies fail (wrong data on beat 0, then a watchdog on
       beat 63)
   * - C4
     - The frame of the prefetch behind the head is reclaimed in the cycle
       at which the head takes its last beat, or while that prefetch is the
       head. Without the claim term of the head registers, the old row's
       next beat is written into the frame and counted as a beat of the new
       row. Reads of the new row are held by its window until its own beat
       has replaced the stray one, so they return the right data.
     - minor
     - The RTL has both terms. Copies without either passed every run. The
       new run reclaims the frame at both times, writes the new row and
       flushes.
     - bench ``fill_queue_head``
     - pass; both copies stop on the watchdog after the claim
   * - C5
     - ``queue_pop`` selects between two reads of the same queue, and Yosys
       shares them as one 64-way read whose index ``queue_pop`` selects. The
       path from ``mem_fill_valid`` (input delay 320 ps) then runs through
       the read into ``head_discard``.
     - risk
     - Select with an AND-OR of the two reads, so that the reads are not
       shared. A registered copy of the next head index would also remove
       the increment ahead of the read.
     - unit synthesis only
     - estimate: slack from ``mem_fill_valid`` 264 ps before, 21 ps after,
       247 ps with the AND-OR select
   * - C6
     - A claim of a frame in the cycle at which its prefetch command is
       accepted, with beat 0 at the earliest edge.
     - minor
     - The RTL forwards the claim with the prefetch. Since the prefetch
       register was added, the term is the claim compare on that register's
       discard flag (F2). The run takes the claim's edge from a round with no
       hold, lets the held command go at exactly that edge, answers it after
       two edges and holds the new row's prefetch past the window.
       ``prefetch_entry`` reaches the case at one of its eight release edges
       but does not check that it does.
     - bench ``claim_at_accept``, ``prefetch_entry``
     - pass; a copy without the term fails both (reads of the new row are
       served before its prefetch is sent and return the old row's data)

The figures of C5 come from a synthesis of ``dmc_fill_seq`` alone (Yosys
``synth``, ABC with buffering and sizing to the ASAP7 RVT SS library, OpenSTA
at 909 ps with an ideal clock, 320 ps on the fill inputs and none on the
others, no wires). They are estimates for comparison only. The worst path
between registers ends at ``skid_discard`` at 642 ps before the change and at
``head_discard`` at 682 ps after it, so the unit gains nothing without wires.
The gain that was reported rests on wire delay, and the path class report
after placement should show ``head_discard`` and ``head_frame`` from the
south ports.

The sign-off mutant run with its default seed drew none of its 50 mutants
from the new lines. It caught 30 of 30, and 19 of 20 in control logic, where
the survivor is a lost reset of ``seen_valid`` in the decoder, outside this
change.

The sign-off bench takes at most twelve runs, so ``tag_turnaround``,
``prefetch_entry``, ``fill_queue_head`` and ``claim_at_accept`` run one after
another as its twelfth run, ``pipeline_edges``.

Fill sequencer timing changes
-----------------------------

Two timing changes went into the fill sequencer after its head entry was
registered. The claim compare for the head's discard flag is now made for
every queue entry ahead of the 64-way read. A prefetch that board memory
accepts now enters the queue one cycle later, from a register of its own,
and the queue's space count and ``busy`` include that register. We reviewed
both against the interface and the plan, worked the cases below through the
RTL, and checked each one with the new bench run ``prefetch_entry``.

To see which run catches a lost term, we also ran the bench on copies of the
RTL with one term of the fill sequencer removed. These copies are not part of
the repository. Before ``prefetch_entry`` existed, all eleven bench runs
passed with any of the terms in F2, F4, F6 and F7 removed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - F1
     - A claim arrives at the edge that loads the head register. The compare
       made for every entry could differ from the old compare made after the
       read.
     - none
     - No change needed. A Yosys equivalence check of the sequencer before
       and after the change (``equiv_simple`` and ``equiv_induct``, two
       cycles) proves all 1,782 compare points. With ``claim_valid`` left out
       of the per-entry compare, 66 stay unproven.
     - equivalence check, ``prefetch_entry``
     - equivalent
   * - F2
     - The frame of a prefetch is claimed again in the cycle that board
       memory accepts the command, while the prefetch waits in the register,
       or after its queue write. The old row's first beat comes two edges
       after the command.
     - none
     - No change needed. The register's flag, the queue write and the head
       bypass each take the claim of their own cycle. ``prefetch_entry``
       lets the command go 1 to 8 edges after the second ``ACT`` and holds
       the new row's prefetch past the window, so a kept beat of the old row
       would release a read.
     - ``prefetch_entry``
     - pass. Fails with any of the three claim terms removed (a read of the
       new row returns old data).
   * - F3
     - A fill beat is taken one edge after its prefetch command while the
       queue is empty, or while its head pops at that edge. The queue count
       is still 0, so the beat is taken as discarded and beat 0 never reaches
       the frame.
     - none
     - Excluded by the interface, which now requires the first beat at least
       two cycles after the command. Before the change one cycle was enough.
       The bench's board memory always waits 24 edges.
     - ``prefetch_entry``
     - pass with the first beat at exactly two edges and the head popping 0,
       1 or 2 edges after the command. At one edge the run fails (beat 0 is
       read back with old data).
   * - F4
     - The head entry is loaded from the register when the new entry is the
       head after the edge. With a 24-edge round trip no beat ever uses that
       bypass.
     - none
     - No change needed. The bypass is now exercised by the two-edge beats of
       F2 and F3.
     - ``prefetch_entry``
     - pass. Fails with the bypass removed.
   * - F5
     - A one-cycle reset while a prefetch is in the register. The command is
       taken at ``R + 1``, or ``mem_cmd_ready`` is high at ``R + 2`` while the
       sequencer is in reset. In the second case the port shows no transfer,
       but the internal accept is still high, because it is not gated by
       reset.
     - none
     - No change needed. The register's valid bit is reset, so no entry is
       left behind for a prefetch that board memory has dropped. The first
       ``ACT`` after reset is taken at ``E + 2`` and its row is read.
     - ``prefetch_entry``, ``reset``
     - pass. Both runs fail without the valid bit's reset.
   * - F6
     - The queue fills while fills are stopped. The space count is read only
       by the writeback sequencer, which loads one prefetch at a time into
       the south command register. That command is not counted.
     - none
     - No change needed. Counting the register keeps at most 63 prefetches
       in the queue, the register and the command register together, so one
       of the 64 entries stays spare. Without the register term the bound is
       64, which still does not overflow.
     - ``prefetch_entry``
     - pass with 62 prefetches outstanding. With the space count compared
       to the full depth, 64 are outstanding and reads return wrong data.
       Without the register term the run still passes, as expected.
   * - F7
     - A ``GEOMETRY`` write waits behind a prefetch command. In the cycle
       after the command is taken, the south command register is empty and
       the queue has no entry yet.
     - none
     - No change needed. ``busy`` includes the register, so the write waits
       until the row's 64 beats have arrived.
     - ``prefetch_entry``
     - pass. Without the register in ``busy``, the write is answered one
       cycle after the command, while the whole fill is still outstanding.

We found no fault in either change. F3 is the only case in which the
interface changed. It depends on board memory's round trip, which the
interface gives as about 24 cycles.

Queued drains
-------------

The queued-drain change of release 1.2 lets a miss claim a dirty closed
frame at once, queues the old row's drain in claim order, and holds each
fill beat at the head of the south skid buffer until the writeback buffer
holds that beat of the old row. It was reviewed by a reviewer who had no
part in it, from the requirements, the changed specification and interface,
and the RTL diff. Cases were worked through the RTL by hand and, where a
fault was suspected, run as new bench cases on the RTL at 4438100. The
reviewer found no case that loses or corrupts data, lets a prefetch pass
the writeback of its row, overflows the drain queue or deadlocks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - Q1
     - The interface gave at most 62 prefetches outstanding. A prefetch in
       the south command register is not in the space count, so a stream of
       misses reaches 63.
     - low
     - The interface now gives 63, the bound already found in F6. One of
       the 64 queue entries stays spare.
     - ``miss_stream``, ``miss_stream_gap``
     - 63 outstanding, within the interface
   * - Q2
     - Misses faster than one row of fill beats returns, one every 6 cycles
       on clean frames, fill the outstanding prefetches. Later misses wait
       for the oldest fill (32 of 100 over 6 cycles, worst 505; 2,541 with
       fills held for 2,500 cycles). The interface's list of waits did not
       name this case.
     - medium
     - None in the RTL. Fill beats return at one per cycle, so sustained
       misses above one per 64 cycles cannot all be prefetched within 6.
       The interface lists the case.
     - ``miss_stream``, ``miss_stream_gap``
     - listed misses against the 6-cycle limit
   * - Q3
     - ``ACT``, ``PRE`` and ``ACT`` to one modeled bank on consecutive edges.
       The ``PRE`` waits for the open-row table write of the first ``ACT``
       and the second ``ACT`` queues behind it: 7 cycles. An ``ACT`` to
       another bank in that window passes the ``PRE`` and is answered
       ``NO_FRAME`` when the ``PRE`` frees the only closed frame.
     - medium
     - None in release 1.2; the decoder's wait for the table write is
       unchanged since release 1.0. The interface lists the case.
     - ``bank_reopen_burst``, ``dirty_victim_reclaim``
     - listed misses (7 cycles; ``NO_FRAME``)
   * - Q4
     - The specification and the README still gave 6 cycles for an
       activate one cycle behind the precharge that frees its frame, which
       the recently closed frame path now claims at once.
     - low
     - Both now give 4.
     - ``latency``, ``full_banks``
     - 4 in every frame bank

Cases worked through that held:

- The held flag of a queued drain is set one cycle after the claim, long
  before the new row's first fill beat, which follows a round trip of about
  24 cycles. The hand-over from the flag to the buffer's beat count leaves no
  gap, and the registered hold only holds a beat for longer.
- A background drain covers its frame through the running drain's frame and
  beat count from the cycle after it starts. A frame claimed again while its
  drain is queued queues nothing, and its superseded beats wait and are then
  dropped.
- Writeback data equals the last write to the old row, because a write
  marks its frame dirty before the precharge completes, and a frame written
  during its drain is not claimable until the drain ends (``dirty_victim_*``,
  ``drain_pressure``, ``south_order`` and ``random`` at seeds 1 to 17, each
  with the board memory compare after the flush).
- Board memory receives the writes of a row in order, and a prefetch waits
  for a queued drain of its row as well as for a buffer (``south_order``,
  ``dirty_victim_reopen``).
- The drain queue cannot overflow, because a frame whose drain is queued
  takes no fill beat and cannot be written.
- With both buffers full and ``mem_wdata_ready`` low, drains wait only for
  board memory (``dirty_victim_stall``, ``dirty_victim_burst_stall``).
- Configuration changes wait for queued drains (``config``), and reset
  clears the queue, the held flags and the buffers (``reset_alone``,
  ``reset_traffic``, ``reset_first_cycle``).

The review did not cover gate-level timing of the new paths, the
four-state run or the protocol models. After the review, the recently
closed frame's eligibility was registered at its precharge for timing
(9c6af8e); the bench runs above pass on that RTL.

Eight-bank derivative
---------------------

The derivative ``ostuni_dmc_b8`` was planned with four findings from a
reviewer who recomputed the released slice's budgets for eight frame banks
(D1 to D4). Its pipeline changes were then reviewed by another reviewer who
had no part in them. That review read the requirements, the changed sections
of the specification and interface note and the RTL diff, worked cases cycle
by cycle and ran the bench at both sizes with scratch runs of its own. Its
findings are B1 to B4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - D1
     - The released slice's worst routed path runs from the decoder's write
       data head into a bank channel of the east group. Eight banks lengthen
       it by about 58 um, an estimated -22 to -28 ps at the first route. A
       stage in the far banks alone would reorder column accesses between
       banks.
     - serious
     - ``BANK_STAGE`` (off at six banks) registers the column access once
       after its check, in one stage in front of every frame bank, and the
       response tokens start behind it. The read hit becomes 9 cycles.
     - path classes at placement before and after the stage; bench
       ``latency`` at eight banks
     - u_decoder to u_crossbar was +8.5 ps at the first placement (75b27bc)
       and has no endpoint under 30 ps once the stage is in (eeb548e), at
       placement and after the clock tree. Read hit 9 cycles in every frame
       bank.
   * - D2
     - With that stage a read holds its response data word one cycle
       longer, and six words carry about 857 reads per kcycle.
     - serious
     - A seventh word by the same parameter.
     - bench ``workload`` and ``read_stream`` at eight banks
     - 1000 column accesses per kcycle in both
   * - D3
     - The worst setup endpoint fell 12 to 25 ps from global route to
       routing in runs/12 to runs/18. One gate margin from that fall keeps
       the gate shut, and one of 10 ps lets far-bank paths through short.
     - serious
     - The derivative's gate holds each setup path class to a margin of its
       own (route_gate_classes.rpt): 10 ps on local classes and, on classes
       that cross the die, the fall that its drift report by class
       (route_drift_classes.rpt) measures.
     - the derivative's class drift report and class gate, runs/19
     - not reached: the derivative's global route did not converge in its
       first pass (runs/19), so the class gate and the drift report have not
       run, and the margins are still the released slice's falls
   * - D4
     - Detailed routing peaked at 29 to 31 GB at six banks, estimated at
       35 GB at eight. Two detailed routes at once would exceed the
       machine's 48 GB.
     - serious
     - Every detailed route, ECO route and router's check takes one lock
       (``flock build/route.lock``), so the two levels, built by make runs of
       their own, never route at once. CI runs the levels side by side with
       half the sign-off jobs each and places no route.
     - peak memory of each routing stage, runs/19
     - the lock is in place; the derivative's global route peaked at 1.3
       GB, and no detailed route of it ran (runs/19)
   * - B1
     - Every activate that succeeds writes the open-row table in the next
       cycle, which blocks the table read of every column command, whatever
       its bank. A read of an open, filled bank right behind activates to
       other banks takes 9 to 11 cycles at six banks and 10 to 12 at eight
       (two back-to-back activates with the read one cycle behind them: 10
       and 11; three with the read right behind: 11 and 12).
     - serious
     - Not fixed. Proposed: hold the activates' table writes in a two-entry
       write buffer with a bypass on the column read, and write the macro in
       cycles with no column read.
     - bench ``act_burst_read`` (listed miss at both sizes)
     - listed miss: fails at both sizes, worst 11 cycles at six banks and
       12 at eight (``make bench-misses`` on a8bccd8)
   * - B2
     - Nothing committed ran the eight-bank configuration: the bench's dut
       was the six-bank top, the derivative's design file was missing, and
       the eight-bank figures came from an uncommitted edit. The bench's
       fill-to-readable offset of 6 cycles read one cycle high with the
       stage.
     - serious
     - ``design_b8.json`` with the bench define ``DMC_B8``, which makes
       ostuni_dmc_b8 the dut. ``make ci`` runs the function checks of both
       levels. The offset is taken from the fastest read hit.
     - ``make ci``; bench at both sizes
     - pass: ``make ci`` runs lock, design, bench, coverage and mutants for
       both levels (18 min on f608edc); fill to
       readable 2 in every frame bank at six banks and 2 to 3 at eight
   * - B3
     - A read right behind an activate to its own open bank (answered
       ``BANK_OPEN``) waits two cycles for the table: 10 cycles at six banks,
       11 at eight.
     - minor
     - An ``ACT`` to an open bank with no ``PRE`` of that bank in flight is
       refused without holding the commands behind it.
     - bench ``bank_open_read``, in ``pipeline_edges``
     - pass: 8 cycles at six banks and 9 at eight (a8bccd8)
   * - B4
     - At eight banks one read in frame bank 5 is readable 3 cycles after
       its fill beat (2 elsewhere, limit 4), with no traced cause.
     - minor
     - Trace the read.
     - bench ``latency`` at eight banks
     - within the limit (3 cycles, bank 25, beat 63, in B5). Traced: the
       read of beat 58 took the bank's cycle in which beat 61 was to be
       written, columns having priority over fills, and the slip reached
       beat 63 because the run's fill had no gap to absorb it

Cases worked through that held, at both sizes:

- A column check passes only once its beat is in the frame memory, so the
  stage only moves the bank access later. A precharge waits until older
  column commands pass their check, closes the frame at the fourth edge after
  the check at the earliest, and a claim, discard or drain of that frame comes
  later, while the write lands at the third edge.
- A write during a drain marks its frame dirty at its check, and that mark
  wins over the drain's clear. Reads and writes to one frame keep check order
  through the single stage.
- A configuration change cannot meet an access to an open bank in the stage,
  because the bank closes at the fourth edge at the earliest. A
  ``BANK_CLOSED`` answer in the stage is answered in order.
- The stage's reset register loads at the same edge as the crossbar's, so an
  access in the stage at reset is dropped with the banks' inputs and tokens.
- With seven words, reads run at 1000 per kcycle at full rate, 967 with
  stalls of 1 to 12 cycles, and 528 with ``rsp_ready`` high half the time,
  with no data error.
- The registered drain search is checked again against the directory when
  its drain starts. A claim opens its frame at the edge that changes its key,
  so a stale key never passes, and a second drain of one frame is stopped by
  the dirty bit and the engine's state.
- At six banks the RTL builds none of the new logic, and the synthesized
  netlist is that of release 1.2 apart from one source-line attribute.

The review did not run an equivalence proof of the six-bank netlist (the
comparison above is by file contents), gate-level or four-state simulation.
