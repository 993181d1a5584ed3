Ostuni-DMC specification
========================

Ostuni-DMC is one slice of the emulator's DRAM model cache. It models one
LPDDR5 x16 channel of up to two ranks of 16 banks with 2 KB rows, whose
contents live in board memory. Recently activated rows are kept in a pool of
on-chip row frames of 2 KB, so that column accesses are served at a fixed
latency while the modeled channel runs. The chip carries eight slices, one per
board-memory channel.

The slice is one flat ASAP7 block clocked at 1.1 GHz. The released slice
(``ostuni_dmc``) has six frame banks, 16 SRAM macros and about 48,000 standard
cells, and a derivative with eight frame banks (``ostuni_dmc_b8``) is built
from the same RTL. What is seen at the ports and registers is
specified in the interface note, which the testbench is built from. This note
covers the units, pipelines, memories, clocking, constraints and floorplan,
and derives the main sizes and margins.

Normal operation
----------------

Requests arrive on the west edge as a valid/ready stream of a 64-bit command
and 256 bits of write data. The command decoder splits them into two
pipelines. Activates, precharges and configuration commands go down the
command pipeline, and reads and writes down the column pipeline.

An activate compares its modeled row (rank, bank, row) with the 32-entry frame
directory. A hit reopens the frame that still holds the row, and no data
moves. A miss claims a closed frame, writes the directory and both open-row
tables, and sends a prefetch command to board memory on the south edge. The
fill sequencer writes the 64 returning beats into the frame at one beat per
cycle. A precharge closes the modeled bank, and its frame stays resident
until a later miss reclaims it.

A read or write addresses one 256-bit beat of the open row, which is one BL16
burst of the x16 channel. The column pipeline looks up the frame in its
open-row table, checks that the activate-to-column window has passed and that
the beat has arrived, and accesses the frame bank through the crossbar. Read
data leaves on the east edge through the response formatter. A write marks
its frame dirty.

The writeback sequencer drains dirty closed frames into one of two writeback
buffers, then sends each row to board memory as one writeback command and 64
data beats. Drains run ahead of need, so that a miss normally finds a clean
frame at once. A miss whose closed frames are all dirty claims one just as
quickly, and the drain of its old row is queued.

The two ideas taken from "Arquitectura de memoria para explotar la localidad y
el paralelismo a nivel de banco" are the pool of row buffers shared by all
modeled banks and allocated on demand with least-recently-used replacement
(Section 4.2), and the two address-mapping orders of Section 2.2. A frame that
holds an open row is never reclaimed, which plays the part of that section's
rule against evicting an application's last row buffer.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - command decoder
     - ``dmc_cmd_decoder``
     - west skid buffer, write data queue, dispatch, parking for two
       activates or precharges, column queue, table read and check stages,
       configuration registers, 32 window timers, ``HOLDS``, request throttle
   * - frame allocator
     - ``dmc_frame_alloc``
     - command pipeline (compare and decision stages), 32-entry directory
       (valid, key, open, dirty, fill count, recency rank), open flags of
       the 32 modeled banks, ready victims, background drain choice, both
       open-row tables
   * - fill sequencer
     - ``dmc_fill_seq``
     - south skid buffer with the drain check of its head beat, queue of 64
       outstanding prefetches with discard marks, beat routing
   * - writeback sequencer
     - ``dmc_wb_seq``
     - prefetch queue, drain queue (one entry per frame), two row slots over
       the two writeback buffers, south command register, writeback beat
       output (port register and two skid entries)
   * - crossbar
     - ``dmc_crossbar``, ``dmc_bank_channel``
     - one channel per frame bank (column input registers, fill register,
       drain pointer and armed drain, write select, output register), column
       read lane and drain lane with their merge registers; with
       ``BANK_STAGE``, the bank stage in front of the channels (in the slice
       body)
   * - response formatter
     - ``dmc_rsp_format``
     - 12 ordering slots (tag, status, 16-bit value, read flag) taken at
       dispatch, so that both pipelines can finish out of order and the east
       port still answers in acceptance order; six 256-bit read data words
       (seven with the bank stage) used in read order; the east output
       register with one skid entry

The number of frame banks is the parameter ``FRAME_BANKS``. Each frame bank is
a pair of 256x128 macros written and read together as one 256-bit word, and
holds four frames. The word address is the frame within the bank (2 bits)
followed by the beat (6 bits).

The plan had eight frame banks, and the specification accepts six to eight,
set by the first synthesis to the value that comes nearest 48,000 cells. That
was six (the first-synthesis record in runs/ has the counts), so the slice
holds 24 frames in 12 frame macros. At most 24 modeled banks can be open at
once, and an activate beyond that is answered with ``NO_FRAME``.

The two levels differ in two parameters of the top level:

.. list-table::
   :header-rows: 1

   * - level
     - ``FRAME_BANKS``
     - ``BANK_STAGE``
     - frames
     - frame macros
     - read data words
     - read hit
   * - ``ostuni_dmc``
     - 6
     - 0
     - 24
     - 12
     - 6
     - 8 cycles
   * - ``ostuni_dmc_b8``
     - 8
     - 1
     - 32
     - 16
     - 7
     - 9 cycles

The derivative's die is two frame banks longer. Its worst path, from the head
of the decoder's write data queue to a bank channel of the east group, grows
by about 58 um, which we estimate from the added wire to miss setup by 22 to
28 ps after the first route. ``BANK_STAGE`` therefore registers every column
access once more between its check and the bank channels, as given under
`Bank stage`_. With ``BANK_STAGE`` at 0 none of that logic is built.

A read takes one of the data words of the response formatter when it leaves
its check, since the bank pipeline cannot stall, and frees it when its
response leaves for the east register. The check stage holds a read while no
word is free. A read holds its word from cycle 2 to cycle 7, so six words
carry a read stream at full rate, and five gave 836 reads per kcycle in a
trial. The bank stage holds every read's word one cycle longer, to cycle 8, so
six words would carry about 857 reads per kcycle (six in seven cycles) against
the target of 990 column accesses. A scratch testbench with one stream of
reads to an open bank, outside the bench, gave 857 with six words and 1000
with seven at eight frame banks on commit 2d03eb6. The formatter therefore has
``BASE_WORDS + BANK_STAGE`` words, one more for each added stage. The
decoder's write data queue has six words at both sizes, which is the number of
column commands that can lie between acceptance and the check. The bank stage
lies after the check, where the write data has already left the queue.

Pipelines and latency
---------------------

A cycle count starts at the edge where a port transfers the request and ends
at the edge where the result is first presented. The budgets hold for the
farthest frame bank with every output port ready. The six-bank figures below
come from the bench's ``latency`` run on commit 067ffb7, which measures each
of them in every frame bank and finds the same figures in all six. The
figures with the bank stage are given under `Bank stage`_.

Read hit, 8 cycles at six frame banks and 9 with the bank stage, against a
limit of 10:

.. list-table::
   :header-rows: 1

   * - cycle
     - with bank stage
     - stage
     - place
   * - 0
     - 0
     - request registered in the west skid buffer
     - west
   * - 1
     - 1
     - decode, column open-row table read
     - west
   * - 2
     - 2
     - frame and word address, window and fill checks
     - west
   * -
     - 3
     - address, control and write data registered in the bank stage
     - between the decoder and the banks
   * - 3
     - 4
     - address, control and write data registered at the bank
     - bank channel
   * - 4
     - 5
     - SRAM read
     - bank
   * - 5
     - 6
     - read data registered in the bank channel
     - bank channel
   * - 6
     - 7
     - column read lane registered at the spine
     - spine
   * - 7
     - 8
     - response assembled
     - east
   * - 8
     - 9
     - east output register drives ``rsp_*``
     - east

The spare cycles, two at six frame banks and one with the bank stage, are
used when a column command follows an activate to its own modeled bank. The
column command then waits until that activate has written the open-row
table, so that it never reads a stale entry. The table write of an activate
to any other bank also holds a column command's table read, so one behind
two or three activates in a row can exceed the limit (interface note, bench
run ``act_burst_read``, a listed miss). An activate that opens the bank
starts its window, and a read behind it is held for that window and is not a
read hit. Two cases take no spare cycle. The decoder recognises an
activate of an open bank with no precharge of that bank in flight, which is
refused and changes nothing, so no command waits for it. A column command
whose latest older activate or precharge of its bank is a precharge finds
the bank closed, so it reads no table entry and waits for no activate or
precharge.

The decoder takes a response slot at dispatch. The slot's tag is registered at
the decoder and again at the response unit before it is written, so the wire
from the west region to the east has a cycle of its own. A slot is filled at
the third edge after its dispatch at the earliest, which is when its tag is
written.

Activate to prefetch, 4 cycles against a limit of 6. The 32-way key compare
takes cycle 1 and its result is registered in the compare stage. The decision
stage at edge 2 takes the hit or one of two ready victims, which are chosen
ahead of time in different frame banks, so no search is needed there. Edge 3
writes the directory, the open flag, the window timer and the prefetch queue,
and edge 4 loads the south command register with the board address. The
decision stage masks the frame opened at the previous edge from its hit and
checks both ready victims against it, which closes the case where two
activates one cycle apart end on one frame. The victim search keeps the best
and second-best frame of each bank, so that a bank whose best frame was just
opened still offers one. The ready victims sample the directory two cycles
before use. A frame closed in the last two cycles is therefore offered
beside them, with its eligibility taken at the precharge, so an activate
one cycle behind the precharge that frees its only closed frame still
presents its prefetch after 4. A victim whose drain started in those two
cycles counts as clean. The bench measures 4 cycles for a burst of misses
and for that case, in every frame bank (``latency``). The
budget holds for every miss that finds a claimable closed frame, clean or
dirty, whatever the drain engine and the writeback buffers are doing. The
cases in which a miss still waits are given under `Arbitration, allocation
and ordering`_.

Fill to readable, 2 cycles against a limit of 4:

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - south skid buffer, beat tagged with its frame and beat number
     - fill sequencer
   * - 1
     - bank fill register
     - bank channel
   * - 2
     - frame memory write and fill count, and the check flag of a waiting
       command, which then leaves its check as a read hit does in its cycle 2
       (its response follows at edge 8, or 9 with the bank stage)
     - bank channel, allocator, decoder

A prefetch enters the fill sequencer's queue one cycle after board memory
accepts it, from a register of its own, so ``mem_cmd_ready`` does not drive
the queue's write enables. Its first beat comes back 24 cycles after the
command, long after the entry is in place. The queue's space count includes
that register.

The fill sequencer keeps the frame and discard flag of the prefetch queue's
head in registers of their own, loaded with the entry that is the head after
each edge, so a beat entering the skid buffer is tagged without a 64-way read.

A column command passes its beat check only once the beat has been written
to the frame memory. A beat waiting in the skid buffer or the fill register
is therefore never read or overwritten by a column command, and no bypass is
needed. The fill loses a bank cycle only to a column access to the same
frame bank, so the 2 cycles hold while the filling bank takes no column
access, and a waiting command is held, never wrong, when it does.

These fit the shortest activate-to-column window of 112 cycles with 16 cycles
to spare: 4 to the south port, 24 for board memory, 64 beats and the limit
of 4 to readable. The sum holds for a miss that finds the fill port idle. The
fill port carries one row every 64 cycles, so a miss within 64 cycles of the
previous one waits for its fill, and reads of its late beats are held.

Bank stage
~~~~~~~~~~

With ``BANK_STAGE`` set, every column command that leaves its check is
registered once more before it reaches the crossbar. One stage serves all
frame banks, which keeps the accesses of different banks in check order. A
stage in the far banks alone would let an access to a near bank pass an
older one to a far bank. The crossbar's response tokens start behind the
stage, so every column response, ``BANK_CLOSED`` and ``BAD_COMMAND`` included,
comes one cycle later. The command pipeline has no such stage.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - load
   * - ``stage_issue``
     - 1
     - every cycle, reset by the stage's own reset register
   * - ``stage_access``, ``stage_we``
     - 1, 1
     - every cycle
   * - ``stage_frame``, ``stage_beat``
     - 5, 6
     - every cycle
   * - ``stage_slot``, ``stage_status``
     - 4, 3
     - every cycle
   * - ``stage_wdata``
     - 256
     - clock gated, on a column write that accesses its bank

We went through every rule that counted on a column access reaching its bank
in cycle 3, which is cycle 4 with the stage. Below, ``c`` is the cycle in which
the access leaves its check.

- Bank arbitration. A bank channel orders its column access, fill beat and
  drain read from its own input registers, so the order holds whenever the
  access arrives. A fill beat still loses a cycle only to a column access to
  its own frame bank.
- Fill to readable and the check flag. A command passes its beat check only
  once the beat is in the frame memory, and the stage only moves its access
  further behind that write. The check flag is set at edge 2 as before.
- Drains against column writes in flight. A drain reads only a closed frame,
  and a precharge waits until every older column command to its bank has
  left its check. It enters the command pipeline in cycle ``c + 1`` at the
  earliest and closes the frame at edge ``c + 4``. A drain of the frame then
  starts in cycle ``c + 4`` at the earliest and reads its first beat at edge
  ``c + 7``, while the write reached the frame memory at edge ``c + 3`` (``c
  + 2`` without the stage). A write to a frame whose drain is running marks
  it dirty at its check, so the frame is drained again whatever the running
  drain read.
- Reclaim and discard. A claim also needs a closed frame, so it is decided
  in cycle ``c + 4`` at the earliest, after the access. The discard of the
  fill register's beat and the new row's beats come later still.
- Dirty marks and victim eligibility. A write marks its frame dirty at its
  check, which the stage does not move, so the eligibility of a frame taken
  at its precharge stays exact.
- Read data words. A word is counted from the check to the response's
  release, so the count covers the stage, and reads still reach the merge
  register in check order. Only the time a read holds its word grows, which
  the seventh word pays for.
- Configuration changes. The stage has no busy flag. A change of geometry or
  mapping is refused while any modeled bank is open, and the bank of an
  access in the stage stays open until edge ``c + 4`` at least. From edge ``c
  + 2`` the access is among the crossbar's tokens, which the change waits
  for. A command in the stage without a bank access only carries its
  response.
- Request throttle. The drain's starved flag follows a column access one
  cycle later, which shifts the throttle by a cycle.
- Reset. The stage's reset register is loaded from the pin register at the
  same edge as the crossbar's, so the stage is cleared with the bank
  channels and tokens, and an access in it is abandoned with the rest of the
  work in flight.

The bench passes every run at both sizes on commit 2d03eb6. The six-bank
figures are from ``bash tb/run.sh``. The eight-bank figures are from the same
bench built with the top's defaults set to eight frame banks and
``BANK_STAGE`` 1 in the working tree, a change that is not committed.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - six frame banks
     - eight, bank stage
   * - ``latency``
     - ``read_hit_cycles``
     - 8
     - 9
   * - ``latency``
     - ``act_prefetch_cycles``
     - 4
     - 4
   * - ``latency``
     - ``fill_readable_cycles``
     - 2
     - 4
   * - ``workload``
     - ``column_per_kcycle``
     - 1000
     - 1000
   * - ``workload``
     - ``column_per_kcycle_overall``
     - 965
     - 965
   * - ``workload``
     - ``fill_per_kcycle``
     - 1000
     - 1000
   * - ``pipeline_edges``
     - ``act_prefetch_cycles``
     - 6
     - 6

The bench takes fill to readable as the response edge less 6 cycles from
the check, which is 7 with the stage, so its eight-bank figures are one
cycle high. Corrected, seven of the eight frame banks give 2 cycles and one
(B5) gives 3 for one of its eight reads. We have not traced that read. One
possible cause is a column access to the filling bank, which now takes the
bank's cycle one cycle later than before.

Arbitration, allocation and ordering
------------------------------------

- Each frame bank does one access per cycle. The column access goes first,
  then the fill, then a drain read. A fill beat that loses waits in the fill
  register, and ``mem_fill_ready`` falls while the fill path is full.
- One column access and one fill beat per cycle are sustained when they go to
  different frame banks. The victim of a miss is the least recently used
  clean closed frame, taken first from banks with no open frame and no fill
  in progress. A precharge gives its frame recency rank 0 and moves every
  frame below the old rank up by one, so the ranks stay a permutation and
  the order is exact over all frames. When every bank holds an open frame,
  column accesses to the filling bank delay its fill. At the shortest window
  the fill absorbs 16 of them before a read of a late beat is held.
- The column pipeline is served in order. It holds a read or write until its
  bank's window has passed and its beat has been written to the frame
  memory, and a held command holds the ones behind it. There is room for
  four more column commands behind it, in the table read stage, the column
  queue and the head of the west skid buffer. One more request then waits
  in the skid buffer, even an activate to another bank, and ``req_ready`` is
  low until two cycles after the held command leaves its check.
- Commands to one modeled bank take effect in acceptance order. A column
  command reads its table entry only when no older activate or precharge to
  its bank is in the command pipeline or parked, and waits for that in the
  table read stage. An activate or precharge with an older column command to
  its bank still before the check waits in a two-entry parking buffer, and
  commands to other banks pass it. An activate at the head of the skid buffer
  goes ahead of a parked precharge even when the precharge is ready to leave,
  but waits for a parked activate that is.
  The open-row tables are written by every activate that opens a bank. A
  precharge only clears the open flag, which lives in a register.
- A precharge reads its frame from the command table as it enters the
  command pipeline, once every older activate of its bank has decided. Its
  read goes ahead of an activate's table write, which waits in a pending
  register meanwhile, and a read of a bank whose write is pending or under
  way takes the frame from that write. A precharge therefore waits for a
  table write only when two are due at once.
- An activate decides two cycles after it enters the command pipeline, and
  up to three activates ahead of it can open frames in that time. While
  fewer than four frames are closed, an activate therefore does not pass a
  parked precharge, which may free the only frame it can take. It passes one
  that waits behind a column command held at its check, or bound to be held
  because the precharge's bank is in its window, and may then be answered
  ``NO_FRAME``. With 32 frames this never applies.
- A reclaimed frame counts only the beats of its own prefetch. Beats of a
  superseded prefetch that is still outstanding are discarded.
- A miss whose victim is a dirty closed frame with its fill complete claims
  it at once, whatever the drain engine and the writeback buffers are
  doing. Its prefetch joins the prefetch queue in the same cycle as for a
  clean victim, so it is presented after 4 cycles, at most 6. The frame
  number and the old rank, bank and row join the drain queue in the
  writeback sequencer, in claim order, one cycle after the claim.
- A frame closed by a precharge in the last two cycles is not yet among the
  ready victims. A miss takes it, as the most recently used frame, when
  neither ready victim can be taken, so a miss right behind the precharge
  that frees its frame is not held by the victim pipeline.
- One drain engine reads one row at a time over the drain lane into one of
  two row slots. The two writeback buffers hold the even and the odd beats
  of both slots, so a row is drained into one slot while the other slot's
  row is read out, and the two share a buffer's port only when their beats
  fall on the same buffer, which costs the readout a cycle. The next drain
  starts while the one before is still taking beats. It waits in its bank
  and takes the drain lane in the cycle after the last read of the drain
  before, so the lane carries one row every 64 cycles when no bank access
  takes the draining bank.
- A slot takes a new row once its writeback command has been accepted and
  the old row's reads lead by 8 beats. A new beat may only overwrite an old
  beat that has been read, so the banks hold their drain reads while the
  lead is under 5 beats, which covers the four beats in flight and the
  pause register in each bank channel.
- The drain engine serves the drain queue first, in claim order, and starts
  a background drain of a closed dirty frame with its fill complete only
  while the queue is empty and no activate is at the decision stage. A
  claim therefore never meets a background drain of the same frame in one
  cycle. A claim entered in the last cycle is not yet in the queue, so a
  background drain can start ahead of it.
- The drain queue has one entry per frame, 24 at six frame banks and 32 at
  eight, and it never fills. A frame can have only one drain queued,
  because a frame whose drain is queued takes no fill beat and so cannot be
  written. A frame written while its drain takes beats is neither claimed
  nor drained again until the drain ends. One written while its drain still
  waits for the lane can be claimed, and its old row is then drained again
  from the queue.
- A fill beat of a frame whose drain is queued, or waits for the lane,
  waits. A fill beat of a frame whose drain is taking beats waits until the
  slot holds that beat of the old row, so beat ``b`` may be written once
  the slot holds beats 0 to ``b``. The check is made at the head of the
  south skid buffer from registered state. A held beat stops the skid
  buffer and ``mem_fill_ready`` falls. Fills are in order, so every later
  fill beat waits too, and a fill can be delayed by every drain queued ahead
  of its own. Reads of its late
  beats are then held. The cost at the fill port, and what board memory
  must do meanwhile, are given under South port in the interface note.
- A prefetch of a row waits while that row is in a row slot that has not
  sent its writeback command, or in the drain queue. The prefetch queue
  stays in order, so the prefetches behind it wait as well. The old row of a
  claimed frame therefore reaches board memory before any later prefetch of
  it.
- A closed frame is not claimable while a running drain holds it and it has
  been written since the drain started, or while it is dirty and its fill
  is not complete. These are the only closed frames that a miss cannot
  take, and a miss waits only when every closed frame is of these kinds,
  which needs every other frame open.
- Prefetches take the south command port ahead of queued writebacks of other
  rows. A writeback command is sent only when its row is complete in its
  buffer, and its 64 beats follow at one per cycle.
- The decoder lowers ``req_ready`` on alternate cycles only while fewer than
  two clean closed frames remain and the drain lost a bank cycle to a column
  access in the previous cycle. With every frame open and nothing to drain,
  column commands run at full rate.
- A write to a frame that is being drained marks it dirty again once the
  drain ends.

Configuration, errors and reset
-------------------------------

Configuration packets set the geometry, the mapping order and the window.
A change of geometry or mapping order is refused while any modeled bank is
open. Otherwise it waits for every fill, drain and column command in flight,
counting the drains in the drain queue, writes back every dirty frame under
the old setting and empties the directory before it takes effect. A window change applies to later
activates.

Every open modeled bank needs its own frame, so at most ``4 * FRAME_BANKS``
modeled banks can be open at once. An activate that finds no closed frame is
answered with an error and changes nothing, as are activates to an open bank
and column commands to a closed bank.

``rst_n`` resets the slice and, by the chip's reset plan, the board-memory
channel behind the south port. It is registered at the pins and distributed
by a second stage of registers, one for each unit. Each port's ready and
valid are gated by the reset register of the logic behind that port, so no
port accepts a transfer while that logic is in reset. Work in flight when
reset arrives is abandoned.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - wrapper
     - use
     - size (um)
   * - ``fakeram_256x128``
     - 12, 16 at eight frame banks
     - ``dmc_frame_sram``
     - frame banks, two per bank
     - 16.72 x 84.0
   * - ``fakeram_32x46``
     - 2
     - ``dmc_table_sram``
     - open-row tables of the command and column pipelines
     - 6.08 x 11.2
   * - ``fakeram7_64x256``
     - 2
     - ``dmc_wb_sram``
     - writeback buffers, even and odd beats of two row slots
     - 33.25 x 46.8

The kit's views of these macros are typical only (access 218 ps, setup and
hold 50 ps). Every figure that depends on them is an estimate, and they are
timed with a 10% derate at every corner. Their pins are all on one vertical
edge, on M4. The macros' behavioural models are our own, since the kit's
models OR their writes and the 64x256 model is an empty stub.

Clocks, modes and test
----------------------

``clk`` is the only clock. In ``func`` it runs at 1.1 GHz (909 ps). In
``shift`` the tester drives the same port at 100 MHz with ``scan_en`` high, so
there is no clock mux. Capture runs at speed in ``func``.

``func`` holds ``scan_en`` low. ``shift`` leaves it free, so its buffer tree to
every SE pin and clock gate is timed there for setup and hold at SS and FF,
with the 4 ns input budget of the shift mode and 0 ps at least outside the
block. The tester must change ``scan_en`` only in a shift cycle, with the
clock at 100 MHz.

Scan is full. Every flip-flop becomes a scan flip-flop (SDFH, whose output is
QN, so chains invert) and is stitched into 16 chains by placement. The scan
ports stand in the RTL, with ``scan_out`` tied low there, and sit on the north
edge. Wide pipeline registers with enables are gated by ICG cells behind the
``dmc_clock_gate`` wrapper, whose test enable is ``scan_en``. Registers whose
load depends on a port's ready (the east output register, the south port
register and its first skid entry) are plain enable flip-flops, because a
gate's enable is checked at the gate's early clock. The reset is
synchronous, because no ASAP7 scan flip-flop has an asynchronous reset.

The macros are clocked about 60 ps ahead of their bank registers at FF. This
meets their 50 ps input hold with few buffers on the 2,300 macro inputs. The
register-to-macro paths are not all short, though: the writeback buffers'
addresses and the command table's inputs come through control logic, while
every macro output had over 200 ps of setup slack after the first clock
tree. So after the tree a macro's clock is delayed one buffer at a time
while its inputs have less setup slack than its outputs and than 40 ps, as
long as its input hold at FF stays above 20 ps.

The ECO round on the routed database uses useful skew where repair falls
short. A register that still misses setup after repair, while the paths that
start at it have time to spare, gets up to eight ``BUFx2`` cells on its clock
pin (about 21 ps each at SS), added one at a time until its inputs meet the
5 ps margin or its own paths come within 30 ps of a miss. Hold repair then
mends the inputs that the later clock brings too close. The fill sequencer's
skid buffer is the case in point: its discard flags and frame take the head
of the 64-entry prefetch queue through a multiplexer and a frame compare in
one cycle, while the paths from them had over 400 ps of slack after the
clock tree.

The same round buffers every register clock pin whose slew is over the
60 ps limit at TT, with a ``BUFx4`` beside the register: the tree can
leave a register on a net of its upper levels, far from that net's buffer,
and the pin then sees the net's wire (the reset flop had 17 ps at the
buffer and 70 ps at its pin, at TT). Its ``repair_design`` works to 80% of
the slew limit, because the nets that it makes are timed on estimated
wires, which come out shorter than the router lays them.

The ECO route lays new wires around the round's buffers and moves the
parasitics of their neighbours, which took the last 0.5 ps of setup from
one endpoint in runs/17. A last stage therefore swaps cells on paths under
5 ps of setup at SS to a faster threshold voltage. The three threshold
voltages share each cell's footprint and pins, so no wire changes, and the
stage checks that every cell kept its place and nets and every net its
wires.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty
   * - hold
     - SS and FF, 5% OCV, 8 ps uncertainty
   * - west and east inputs
     - 400 ps
   * - west and east outputs
     - 360 ps
   * - south inputs (fill data and readies)
     - 320 ps
   * - south outputs
     - 450 ps
   * - north ports in ``func``
     - 400 ps in, 360 ps out
   * - every port in ``shift``
     - 4 ns in and out
   * - driver and load
     - ``BUFx2_ASAP7_75t_L`` on every input, 5 fF on every output
   * - Vt
     - LVT for flip-flops and clock buffers, SLVT at most 32% of cells

The fabric's budgets are given for one direction on each edge, and we apply
them to both, since the fabric router and the return ring are the same kind
of neighbour. Every port is registered next to its pins, and every ready is
driven from a register or used only by a skid buffer. So a west input leaves
509 ps for the pin-to-register path less uncertainty, and an east output
leaves 549 ps for clock-to-output and the port buffer. One exception is
left: ``mem_cmd_ready`` still drives the prefetch queue's pop and the
writeback buffers' states, because the interface lets a buffer's beats start
only after its command has been accepted. Into the south command register it
drives only the load: the choice between the prefetch at the queue's head and
a complete writeback buffer, and the next address, come from registered
state. In runs/16 the choice itself waited on ``mem_cmd_ready``, twelve cells
behind the port, and that path closed the gate before detailed routing.

Floorplan
---------

The outline is a rectangle, long side west to east, fixed at RTL freeze from
a starting utilization of 52%. The synthesized slice of runs/09 has 7,519 um2
of standard cells and 20,102 um2 of macros, which gave a core of 301.75 x
176.04 um and a die of 306.07 x 180.36 um (55,203 um2), with a margin of
2.16 um. The flow settings now hold that die as numbers, so the outline no
longer follows the netlist, and the floorplan reports the utilization that
results. The outline is 1.71:1 rather than the planned 2:1, because the core
height is set by a frame bank and six banks leave the width short.

.. code-block:: text

                  north: clk, rst_n, scan_*
   +---------+----------------+-------+----------------+----------+
   | west    | B0    B1    B2  | spine | B3    B4    B5  | east     |
   | skid    | two macros     | cross | two macros     | response |
   | decoder | high, pins     | bar   | high, pins     | FIFO     |
   | tables  | facing the     | hub   | facing the     | WB0  WB1 |
   | direct. | shared channel |       | shared channel |          |
   +---------+----------------+-------+----------------+----------+
    south: mem_cmd_*              mem_fill_*                mem_wdata_*

- Requests enter on the west edge, responses leave on the east edge and board
  memory is on the south edge. Data flows west to east, so every bank's read
  path crosses the die once.
- The core height is set by a frame bank, two 84 um macros and an 8 um gap
  between them: 176.04 um, which is 652 rows of 0.27 um. The width is 1,397
  sites of 0.216 um.
- The six frame banks form two groups of three around the crossbar spine. The
  south macro of each bank is flush with the core's south edge, and the north
  one is mirrored about X and flush with the north edge, so both present their
  address pins at the gap in the middle.
- Banks face each other in pairs (MY then R0) across a channel of about 18 um
  that holds both banks' input registers, output registers and write select.
  The third bank of each group faces the spine on its own.
- The directory, its compare and the allocator sit in the west region beside
  the decoder and the prefetch port, so they do not compete with the
  crossbar for the middle of the die.
- Long buses cross the bank groups on M6 over the macros, which block only M1
  to M4. The column write data, the fill data, the two readout lanes and
  about 40 control wires make about 1,070 wires across a north-south cut of
  the band. M6 has a pitch of 64 nm, so the core height gives 2,750 tracks,
  about 2,600 once the power straps are taken out.
- The writeback buffers sit in the south-east corner with their pins facing
  west, and the open-row tables in the west region. Their y origins step by
  2.16 um, the least common multiple of the row height and the M4 pitch, so
  that their M4 pins, 96 nm apart, lie on tracks.
- The power grid has M1 and M2 rails, M5 and M6 straps over cells and macros
  (reaching the macros' M4 pins), M7 straps and an M8 and M9 mesh fed at the
  chip's bumps. Signals use M1 to M7 only.

Eight-bank outline
~~~~~~~~~~~~~~~~~~

The derivative's outline was fixed after its first synthesis (commit
75b27bc, before ``BANK_STAGE``), which the floorplan reads as 10,213 um2 of
standard cells and 25,720 um2 of macros (16 frame macros, two tables and two
writeback buffers). At 52% these need a core of 69,103 um2, and a 2:1 core of
that area is 185.9 um high. The height is rounded to 186.84 um, the released
core height plus five steps of 2.16 um, so that the north frame macros stand
on rows with their pins on M4 tracks as before. The width follows from the
area: 369.85 um, on the 0.054 um site grid. With the 2.16 um margin the die is
374.166 x 191.16 um (71,526 um2, 1.96:1), and the core is 1.98:1. The frozen
netlist with ``BANK_STAGE`` (commit eeb548e) starts at 52.3%.

- The eight frame banks form two groups of four, each two facing pairs back
  to back, around a 32 um spine. The pin order on every edge is that of the
  six-bank slice, placed by the same rules: the south command pins west of the
  first group, the fill pins between the groups and the write data pins east
  of the second.
- The bank columns are 10.84 um shorter than the core, so the middle band
  between the south and north macros is 18.84 um high instead of 8 um. The
  extra band takes the bank stage and the channels' registers.
- The directory, the compare and the allocator stay in the west region. The
  first placements put u_alloc to u_writeback at -50.7 ps and u_alloc to
  u_fill at -93.4 ps, on paths from the victim and drain choice to registers
  near the spine. Both were cut in the RTL behind ``BANK_STAGE`` (the drain
  search is registered, and the fill sequencer compares a late claim with the
  selected head entry), and the placement of commit eeb548e meets setup at
  SS within 8.3 ps with ideal clocks.
- The supply points are the derivative's own, written from its floorplan at
  every second strap crossing of each rail as for the six-bank slice.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width and pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - vertical straps over cells and macros, reaching the SRAMs' M4 pins
     - 0.12 at 5.4
   * - M5 over the table SRAMs
     - vertical straps of a macro grid, on each table SRAM's M4 pins
     - 0.12 at 0.54
   * - M6
     - horizontal straps
     - 0.288 at 5.4
   * - M7
     - vertical straps
     - 0.544 at 10.8
   * - M8
     - horizontal straps under the bumps
     - 1.6 at 10.8
   * - M9
     - vertical straps under the bumps, the supply pins
     - 1.6 at 21.6

The drop limit is 3% of the supply on each rail, 21 mV at the typical
corner's 0.7 V, from the chip's bumps to the cells, and the chip's drop adds
to the slice's. The slice sits directly under the chip's bumps. The chip's
part of the path is each bump's pad, the vias from the pad to the slice's M9
straps and any redistribution that the top needs to land its bumps on them.
Each VDD bump carries about 5.6 mA (110 mW at 0.7 V over 28 bumps). We give
the chip 0.5% (3.5 mV), which allows that path 0.6 ohm for each bump, and
the slice 2.5% (17.5 mV). The sign-off holds the slice to its share with a
goal on the drop. The specification sets the SRAMs' power at 2.0 mW for each
frame macro and 1.0 mW for each other macro, 28 mW in all.

The chip's bump plan is outside this block. We assume a staggered array in
which each rail's bumps are 43.2 um apart (two strap pitches of M9 and four
of M8), centred on crossings of the rail's own M8 and M9 straps, with pads
16 um long. The other rail's M9 strap passes 3.2 um away, so a pad lands on its own
rail's strap only, over the pad's length. Each bump therefore feeds its M9
strap at points 2 um apart over 16 um, clipped to the strap's ends. That
gives 28 VDD and 35 VSS bumps, with 252 and 266 feed points, over the
305.9 x 180.4 um die. ``flow/scripts/bumps.tcl`` derives them from the
floorplan's straps and writes the sign-off's ``[power]`` sources.

The sign-off's power run puts about 4.1 mW on each table SRAM at the
workload's activity, against 105.9 mW for the whole slice. A table SRAM is
only 6.1 um wide, so one core M5 strap of each net crosses its M4 pins, and
all of that current went through it and the M6 straps next to it. On the
routed database of the first routed pass, with its scan-out buffers renamed
so that the parasitics fit, the drop was 26.3 mV (3.76%) on VDD and 21.3 mV
(3.04%) on VSS, both at the table SRAMs. The table SRAMs therefore get a
macro grid of their own, with M5 straps every 0.54 um. The same database with
that grid in place of the old one gave 19.3 mV (2.76%) on VDD and 15.9 mV
(2.26%) on VSS, still at a table SRAM. Straps every 1.08 um gave 2.88%, so
most of what is left lies above M5. With each bump fed over its pad, a
routed trial still dropped 2.69% on VDD, and its drop map showed the whole
west logic region at 10 to 16 mV, with the table SRAMs 5 mV worse than the
cells beside them. The current there reaches the bumps through M7 and M8,
whose straps stood 10.8 and 21.6 um apart. Halving the M8 pitch cut the drop
of that trial's placement from 18.0 to 13.9 mV in OpenROAD's solver, more
than extra M7 straps over the tables (17.2 mV) or wider M8 and M9 straps
(17.3 mV), and M8 carries no signal. The released layout drops 2.03%
(14.2 mV) on VDD and 1.49% on VSS. These figures rest on the SRAMs' typical
views and are estimates.

Verification
------------

The self-checking testbench drives the west and south ports, models board
memory with its 24-cycle round trip, and compares every response with a
reference model written from the interface note. Its runs are listed in the
README with their results. Two Murphi models, run by ``make model``, check the
frame states and south ordering, and the column pipeline against the tables
and fill counts. What they contain, what they found, the rules their writer
had to settle and what they leave out are part of this specification, in
the note on the protocol models. Each of their counterexamples
is a bench case in tests/cases/.

One mutant of the sign-off's draw survives every bench run: the decoder's
third seen flag (``seen_valid[2]``) without its reset. The flag then copies
the second flag through the reset, so the hold flag (``early``) of a command
accepted just before the reset is written once more after the reset has been
applied. The hold flags feed only the ``HOLDS`` count. No command in flight
outlives a reset, and every command accepted after it writes its own hold
flag three edges after acceptance, before the check stage can first read that
flag. The stray write is therefore overwritten before it is read, and no
output changes.

We proved this with a sequential equivalence check (``make mutant-proof``).
The mutant is made from the committed decoder by a scripted edit, which must
match exactly one line, and it is the one the sign-off reports (``rst`` stuck
at 0 in the logic of ``seen_valid[2]``). The scope is the decoder alone,
because the hold flags are written and read inside it and ``holds`` is one of
its outputs. Yosys builds a miter of design and mutant in which both copies
share every input, and every output of the decoder is compared in every
cycle. ABC's ``dprove`` reduces the miter and its PDR engine proves the
reduced miter. On the release 1.4 decoder the proof ended in PROVED after
1,451 s on one thread: ``dprove`` left the reduced miter (762 latches)
undecided after 74 s, and PDR proved the property in 1,376 s, within its
limit of 2,900 s.

The proof covers any input sequence at the decoder's ports, so it holds for
whatever the rest of the slice drives. It rests on these assumptions:

- Every flip-flop of both copies starts at zero, as in the sign-off's own
  analysis. A power-up state with arbitrary contents is not covered.
- The decoder's reset pin is asserted in the first cycle and free
  afterwards, so resets of any length at any time are covered.
- The write data clock gates are modeled by the ICG cell's behavioral model
  and turned into clock enables, which is exact for that model.
- An out-of-range read, such as the fill count of a frame of 24 or more
  from the table, returns zero in both copies.

No SRAM lies inside the scope, and no module is cut. Pointed at a mutant
that the bench catches (the check stage's window flag inverted), the same
script finds a counterexample in frame 5 within 13 s (``make
mutant-proof-fault``). The sign-off still lists the mutant as a survivor,
because its own analysis gives up after about a minute.

The project's own checks cover what the sign-off command does not measure:
a scan shift through every chain of the placed netlist, a four-state run of
the RTL in which no control output may be unknown after reset, and the core
utilization and SLVT share of a database (``make checks``).
