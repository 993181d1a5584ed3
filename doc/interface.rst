Ostuni-DMC interface
====================

The slice models one LPDDR5 x16 channel of up to two ranks of 16 banks with
2 KB rows. The fabric sends it decoded modeled commands on the west port, the
slice answers on the east port, and it reads and writes the modeled rows in
board memory on the south port. This note gives what is seen at the ports and
in the configuration registers, in enough detail to build a testbench from.

Every port is synchronous to the rising edge of ``clk`` and uses a valid/ready
handshake. A transfer takes place at an edge where valid and ready are both
high. A valid, once raised, stays high with its payload unchanged until the
transfer. The slice never waits for a ready before it raises a valid.

Cycle counts start at the edge where a port transfers the request and end at
the edge where the result is first presented (valid high after that edge).

Two levels share these ports. ``ostuni_dmc`` has six frame banks.
``ostuni_dmc_b8`` has eight, and a bank stage that registers every column
access once more between its check and the frame banks. Where the two
differ, both figures are given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - the only clock, 1.1 GHz in ``func`` and 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - west
     - request handshake
   * - ``req_cmd``
     - in
     - 64
     - west
     - command word
   * - ``req_wdata``
     - in
     - 256
     - west
     - write data of a column write, ignored otherwise
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - east
     - response handshake
   * - ``rsp_tag``
     - out
     - 16
     - east
     - tag of the request answered
   * - ``rsp_status``
     - out
     - 3
     - east
     - outcome, see `Status codes`_
   * - ``rsp_data``
     - out
     - 256
     - east
     - read data, register value or zero
   * - ``mem_cmd_valid``, ``mem_cmd_ready``
     - out, in
     - 1, 1
     - south
     - board-memory command handshake
   * - ``mem_cmd_write``
     - out
     - 1
     - south
     - 1 for a writeback, 0 for a prefetch
   * - ``mem_cmd_addr``
     - out
     - 29
     - south
     - board address of beat 0 of the row, in 32-byte beats
   * - ``mem_cmd_stride``
     - out
     - 5
     - south
     - distance between consecutive beats of the row, in beats
   * - ``mem_fill_valid``, ``mem_fill_ready``
     - in, out
     - 1, 1
     - south
     - fill beat handshake
   * - ``mem_fill_data``
     - in
     - 256
     - south
     - fill beat
   * - ``mem_wdata_valid``, ``mem_wdata_ready``
     - out, in
     - 1, 1
     - south
     - writeback beat handshake
   * - ``mem_wdata_data``
     - out
     - 256
     - south
     - writeback beat
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - north
     - scan chain ends; ``scan_out`` is low until scan is inserted

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:60
     - ``opcode``
     - see the table below
   * - 59:44
     - ``tag``
     - returned unchanged in ``rsp_tag``
   * - 43:41
     - reserved
     - ignored
   * - 40
     - ``rank``
     - modeled rank
   * - 39:36
     - ``bank``
     - modeled bank within the rank
   * - 35:18
     - ``row``
     - modeled row
   * - 17:6
     - reserved
     - ignored
   * - 5:0
     - ``beat``
     - 256-bit beat within the 2 KB row (one BL16 burst)

A configuration command uses bits 35:32 as ``register`` and bits 15:0 as
``value`` in place of the fields above, and its other bits are ignored.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - action
   * - 1
     - ``ACT``
     - open ``row`` in modeled bank (``rank``, ``bank``)
   * - 2
     - ``PRE``
     - close modeled bank (``rank``, ``bank``)
   * - 3
     - ``RD``
     - read ``beat`` of the open row of the modeled bank
   * - 4
     - ``WR``
     - write ``req_wdata`` to ``beat`` of the open row of the modeled bank
   * - 8
     - ``CFGW``
     - write ``value`` to ``register``
   * - 9
     - ``CFGR``
     - read ``register`` into ``rsp_data[31:0]``

Every other opcode is answered with ``BAD_COMMAND``. A modeled bank is named
by ``{rank, bank}``, so banks 0 to 15 are rank 0 and 16 to 31 rank 1.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - ``OK``
     - the command took effect
   * - 1
     - ``BAD_COMMAND``
     - unknown opcode or register, ``rank`` 1 with one rank configured,
       ``row`` at or above the configured row count, a value out of range,
       a write to a read-only register
   * - 2
     - ``BANK_OPEN``
     - ``ACT`` to a modeled bank that is open
   * - 3
     - ``BANK_CLOSED``
     - ``RD`` or ``WR`` to a modeled bank that is closed
   * - 4
     - ``NO_FRAME``
     - ``ACT`` that finds no closed frame, which needs fewer frames than
       modeled banks
   * - 5
     - ``CONFIG_BUSY``
     - write of ``GEOMETRY`` or ``MAPPING`` while a modeled bank is open

A command answered with a status other than ``OK`` changes no state, other
than the held-command count. ``PRE`` to a closed bank is ``OK`` and changes
nothing. Where several codes apply, ``BAD_COMMAND`` wins over the others. The
``row`` field is checked for ``ACT`` only, since ``RD`` and ``WR`` address the
open row.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - register
     - name
     - access
     - reset
     - fields
   * - 0
     - ``GEOMETRY``
     - read, write
     - ``0x1001``
     - bit 0: two ranks when set; bits 12:8: row bits, 12 to 18
   * - 1
     - ``MAPPING``
     - read, write
     - 0
     - bit 0: 0 for ``rcb``, 1 for ``brc``
   * - 2
     - ``WINDOW``
     - read, write
     - 112
     - bits 9:0: activate-to-column window in cycles, 112 to 1023
   * - 3
     - ``HOLDS``
     - read
     - 0
     - bits 15:0: column commands held so far (see `Timing at the ports`_),
       saturating at 65535
   * - 4
     - ``FRAMES``
     - read
     - ``4 * FRAME_BANKS``
     - bits 5:0: number of row frames

Bits of ``value`` outside the fields must be zero, or the write is answered
with ``BAD_COMMAND``. A read returns zero in the bits outside the fields.

A write of ``WINDOW`` applies to activates accepted after it. A write of
``GEOMETRY`` or ``MAPPING``, even of the value already held, is refused with
``CONFIG_BUSY`` while any modeled bank is open. Otherwise the slice stops
accepting requests behind it, waits until every fill, drain and column
command in flight has ended, writes every dirty frame back to board memory
at the addresses of the old setting, empties the directory and then takes
the new value. Its ``OK`` response follows the last writeback command.

Board addresses
---------------

Board memory is addressed in 32-byte beats. With ``R`` row bits, ``k`` rank
bits (0 or 1), modeled bank ``b`` (4 bits), rank ``r``, row ``w`` and beat
``c`` (6 bits), the two mapping orders of "Arquitectura de memoria para
explotar la localidad y el paralelismo a nivel de banco", Section 2.2, give:

.. list-table::
   :header-rows: 1

   * - order
     - address of beat ``c``
     - ``mem_cmd_stride``
   * - ``rcb``
     - ``((r * 2^R + w) * 64 + c) * 16 + b``
     - 16
   * - ``brc``
     - ``((r * 16 + b) * 2^R + w) * 64 + c``
     - 1

``mem_cmd_addr`` is the address of beat 0, and beat ``c`` lies at
``mem_cmd_addr + c * mem_cmd_stride``. With one rank ``r`` is always 0.

Modeled behaviour
-----------------

Commands to one modeled bank take effect in the order in which they are
accepted. A column command sees the state left by every older ``ACT`` and
``PRE`` to its bank, and a ``PRE`` takes effect only after every older column
command to its bank has been served. Commands to different modeled banks may
take effect out of order.

A ``RD`` returns the data of the latest older ``WR`` to the same modeled
address (rank, bank, row, beat), from whichever ``ACT`` of that row it was
written under, or, if there is none, the contents of board memory at the
mapped address. This holds across evictions and reactivations. A change of
``GEOMETRY`` or ``MAPPING`` writes every dirty row back at its old address,
and from then on the modeled contents are those of board memory under the
new setting.

Responses
---------

Every accepted request gets exactly one response, and responses leave in the
order in which their requests were accepted. ``rsp_data`` carries the beat of
an ``OK`` read, the register value of an ``OK`` ``CFGR`` (upper bits zero), and
zero for every other response.

Timing at the ports
-------------------

The figures hold with ``rsp_ready``, ``mem_cmd_ready`` and ``mem_wdata_ready``
high, for every frame bank.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - from
     - to
   * - read hit
     - 8 (9 with the bank stage), at most 10
     - ``RD`` accepted
     - its response presented
   * - activate to prefetch
     - 4, at most 6
     - ``ACT`` accepted that misses
     - its prefetch command presented
   * - fill to readable
     - at most 4
     - fill beat accepted
     - a ``RD`` waiting for it leaves its check (its response follows
       6 cycles later, 7 with the bank stage)

In ``ostuni_dmc_b8`` every frame bank's column path has one more register
stage after the check, so a read hit takes 9 cycles there and a response
follows its check 7 cycles later.

The fill-to-readable figure holds for a beat accepted while its frame bank
takes no column access and no earlier beat is held for a drain. A column
access to the filling frame bank takes the bank first, and a beat held for a
drain holds the beats behind it.

The activate-to-prefetch figure holds for every ``ACT`` that misses and finds
a closed frame, clean or dirty, whatever the writebacks in the slice are
doing. An ``ACT`` that finds a closed frame still waits in these cases only:

.. list-table::
   :header-rows: 1

   * - case
     - its prefetch is presented
   * - ``ACT`` of a row whose writeback command has not yet been sent (the
       row is in a writeback buffer, or its drain is queued)
     - after that writeback command has been accepted
   * - ``ACT`` whose prefetch is queued behind such a prefetch
     - after the prefetches ahead of it, in order
   * - every closed frame is dirty with its fill not complete, or is being
       drained and has been written since the drain started (this needs
       every other frame open)
     - after one of them can be claimed, when its fill is complete or its
       drain has ended
   * - 62 prefetches are outstanding, because misses have come faster than
       one row of fill beats can return (64 cycles a row) or fills are held
     - after the fill of the oldest outstanding row has ended

An ``ACT`` that waits in the west skid buffer behind held column commands is
covered in `Behind held column commands`_.

A read hit is a ``RD`` that is accepted at least ``WINDOW`` cycles after its
bank's ``ACT``, whose beat has been accepted from board memory at least 4
cycles earlier, and that is not behind a held column command or a
configuration write.

An ``ACT`` to an open modeled bank is refused (``BANK_OPEN``, or
``BAD_COMMAND`` for its row) without holding the commands behind it, so a
read hit that directly follows it takes the usual 8 cycles, 9 with the bank
stage. The same holds for a read hit behind a column command to a bank that
an older ``PRE`` closes.

Every ``ACT`` that succeeds writes the open-row table in the cycle after its
decision, and that write holds the table read of a column command to any
bank. A read hit accepted two edges after a pair of activates in a row is
presented after 10 cycles (11 with the bank stage), and one accepted one edge
after three or more activates after 11 (12), against the limit of 10. A read
hit accepted three edges after a single activate takes 9 (10). In an unbroken
stream of requests the wait carries to the column commands behind, within
the same figures. The bench run ``act_burst_read``, a listed miss, measures
these figures, and they were read on commit 6e773d6.

Column commands are served in acceptance order. A column command accepted
fewer than ``WINDOW`` cycles after its bank's ``ACT`` is held, and its
response is presented no earlier than ``WINDOW + 8`` cycles after that
``ACT``, or ``WINDOW + 9`` with the bank stage. A column command whose beat
has not yet been accepted from board memory is held until it has. A held
command holds every column command behind it. ``HOLDS`` counts each ``RD``
or ``WR`` to an open bank that was accepted fewer than ``WINDOW`` cycles after
its bank's ``ACT``, or whose beat has not been accepted when it first reaches
its check. A command that only waits behind another is not counted. Activates and precharges to other modeled banks pass held column
commands within the limits of `Behind held column commands`_. A ``CFGR`` of
``HOLDS`` is answered after every older column command has passed its check.

Because commands to different banks may take effect out of order, an ``ACT``
can be answered with ``NO_FRAME`` while an older ``PRE`` to another bank that
would free a frame is still waiting behind a held column command to its own
bank. This needs fewer frames than modeled banks. In every other case an
``ACT`` that needs the frame freed by an older ``PRE`` takes effect after
that ``PRE``, and an ``ACT`` always takes effect after an older ``PRE`` to its
own bank.

Throughput is one column access and one fill beat per cycle, when they are
to different frame banks and the east and south ports are ready. The request
port accepts one request per cycle, so ``ACT`` and ``PRE`` take request slots
from column commands.

Behind held column commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice has room for a fixed number of requests behind a column command
that is held at its check. When a limit below is reached, the request next in
line waits at the head of the west skid buffer, the second entry of the
buffer accepts one more request of any kind, and ``req_ready`` is low from the
next cycle. Requests leave the skid buffer in order, so an ``ACT`` in it waits
although it is to another modeled bank.

.. list-table::
   :header-rows: 1

   * - limit
     - room behind the held command
     - an ``ACT`` in the skid buffer presents its prefetch
   * - column queue
     - four column commands: one in the table read stage, two in the column
       queue and one at the head of the skid buffer
     - 5 cycles after the command at the check leaves it
   * - response slots
     - 11 requests of any kind, fewer while older responses are still due,
       because every request holds one of 12 response slots from dispatch
       until its response is presented
     - 4 cycles after the response of the held command is presented
   * - parking
     - two parked activates or precharges, each behind an older column
       command to its own modeled bank
     - after any parked ``ACT`` that is ready to leave, and while fewer than
       four frames are closed after the parked precharges too. With two
       precharges parked, the request at the head of the skid buffer moves on
       3 cycles after the command at the check leaves it, and the prefetch is
       presented 7 cycles after

Activates and precharges between the column commands take no place in the
column queue. A configuration write waits at the head of the skid buffer
while a command is parked, and a ``CFGR`` of ``HOLDS`` while any column
command is before its check, with the same effect on ``req_ready``.

With the column queue full, ``req_ready`` is high again two cycles after the
command at the check leaves it. It falls after one more request while the
column command then at the head of the skid buffer still finds the queue full,
so the port takes one request for each column command that leaves its check. A
command leaves its check 6 cycles before its response is presented, 7 with the
bank stage. A command held by the window leaves it ``WINDOW + 2`` cycles after
the ``ACT`` of its bank, so an ``ACT`` waiting behind it presents its prefetch
``WINDOW + 7`` cycles after that ``ACT``. A command waiting for its beat
leaves its check 2 cycles after the beat is accepted, and the waiting ``ACT``
presents its prefetch 7 cycles after the beat.

Legal traffic reaches the column queue limit. Reads accepted within
``WINDOW`` cycles of the ``ACT`` of their row are held until ``WINDOW + 2``
cycles after it, so a held read with more than four column commands behind
it in that time stops the west port until then. Reads accepted after the
window are held too while their beat has not arrived. That happens when
misses come faster than the fill port's one row per 64 cycles, because the
fill of each row waits for the rows before it, and when board memory leaves
gaps in the fill data.

The wait of an ``ACT`` behind reads held for their beats costs less than it
seems, because its own fill also waits for the fill port. Its prefetch joins
the fill queue behind every row still to be filled. If about 31 beats or
more are still due after the beat that releases the read at the check (7
cycles to the prefetch and about 24 for board memory), the new row is filled
no later than without the wait. If that beat is the last one due, the fill
port stands idle for about 31 cycles and the new row is readable that much
later.

The bench confirms these figures at RTL on commit 6e773d6, with ``WINDOW`` at
112 and six frame banks. ``act_behind_reads`` is a run of the bench, a listed
miss that ``make bench-misses`` runs. The other four cases ran in a copy of
the bench with one added run, which is not part of the bench. Edges count
from the ``ACT`` of the bank whose reads are held. In every case
``req_ready`` was low from the edge after the waiting ``ACT`` was accepted. It
rose two cycles after the read at the check left it (two cycles after its
response, for the response slots), and four cycles after in the case with
parked precharges.

.. list-table::
   :header-rows: 1

   * - case
     - waiting ``ACT`` accepted
     - its prefetch presented
     - released by
   * - five reads one cycle after their ``ACT``, held by the window
     - edge 7
     - edge 119 (``WINDOW + 7``), after 112 cycles
     - the first read leaving its check at edge 114, response at 120
   * - one read held by the window, then 13 activates to other banks
     - edges 13 and 14 (the 12th and 13th)
     - edges 124 and 125, after 111 cycles
     - the response of the read at edge 120
   * - three reads held by the window with a ``PRE`` to each of their banks
     - edge 10
     - edge 121 (``WINDOW + 9``), after 111 cycles
     - the first read leaving its check at edge 114, the skid head moving
       at 117
   * - five reads of beat 63 after the window, fill held until edge 129
     - edge 119
     - edge 200, after 81 cycles
     - beat 63 accepted at edge 193, fill port then idle for 31 cycles
   * - ``act_behind_reads``, the ``ACT`` of bank 17
     - edge 332 of the run
     - edge 401, after 69 cycles
     - beat 63 of bank 0 accepted at edge 394; the row's fill started at
       edge 1545, one cycle after the previous row's last beat

With the bank stage every response comes one cycle later, and so do a
prefetch released by a response and the rise of ``req_ready`` after it (the
response slots case). The other prefetches come at the same edges. With
eight frame banks ``act_behind_reads`` holds the fill longer, and its ``ACT``
of bank 17 is accepted at edge 396 and presents its prefetch at edge 468, 7
cycles after beat 63 of bank 0.

Frames and eviction
-------------------

The slice holds ``4 * FRAME_BANKS`` row frames, the value that ``FRAMES``
reads.

.. list-table::
   :header-rows: 1

   * - top
     - frame banks
     - frames
   * - ``ostuni_dmc``
     - 6
     - 24
   * - ``ostuni_dmc_b8``
     - 8
     - 32

Each open modeled bank holds one frame, so at most ``4 * FRAME_BANKS``
modeled banks can be open at once, and an ``ACT`` beyond that is answered
with ``NO_FRAME``. With 32 frames all 32 modeled banks of two ranks can be
open together, each in a frame of its own, and ``NO_FRAME`` is never
answered. A closed row stays in
its frame until the frame is reclaimed, and an ``ACT`` of it then reopens it
with no prefetch. The frame reclaimed by a miss is chosen in this order of
preference: a clean frame before a dirty one, a frame in a frame bank with no
open frame and no fill in progress before others, and then the least recently
used, in the order of the precharges that closed the frames. While fewer than
two clean closed frames remain and a drain is waiting for bank cycles that
column accesses take, ``req_ready`` is low on alternate cycles. A closed frame counts as clean from the start of its drain.

South port
----------

Prefetch and writeback commands share ``mem_cmd``. A prefetch asks for the 64
beats of one row, which come back on ``mem_fill`` in beat order. Fills come
back in the order of the prefetch commands. A writeback command is followed
by the row's 64 beats on ``mem_wdata`` in beat order, presented after the
command has been accepted. Writebacks' beats follow in the order of their
commands.

Board memory completes the operations on each beat address in command order,
so a prefetch of a row that follows its writeback command returns the written
data. It returns the first beat of a prefetch about 24 cycles after the
command, and one beat a cycle after that while ``mem_fill_ready`` is high. The
slice needs the first beat at least two cycles after the command. It may lower
``mem_cmd_ready`` and ``mem_wdata_ready`` at any time, and may leave gaps
between fill beats.

A miss may claim a frame that still holds a dirty old row, either a dirty
frame or one that is being drained. Its prefetch is queued at once, as for a
clean frame. The old row of a dirty frame joins the drain queue and is
drained into a writeback buffer after the drains queued ahead of it. The
slice holds each fill beat of such a frame until that beat of the old row
has been drained, with ``mem_fill_ready`` low meanwhile. Fills come back in order, so the fills
behind it wait too. With ``mem_wdata_ready`` high, a fill waits up to about
the time to drain one row (64 cycles, more while column accesses take the
frame bank) for each drain queued ahead of its own.

Board memory must keep accepting commands of both kinds and writeback beats
while ``mem_fill_ready`` is low. A held fill beat can wait for a writeback
buffer, and a buffer takes a new row only as its old row's command and beats
leave, so board memory that holds writebacks back behind a fill deadlocks
with the slice. A writeback command can wait in the command register behind a
prefetch, so this holds for prefetch commands too. The slice never has more
than 63 prefetches outstanding, which bounds what board memory must queue.

A prefetch of a row whose writeback is still waiting in the slice, in a
writeback buffer or in the drain queue, is sent only after that writeback
command. Prefetches are sent in order, so the ones behind it wait too.
Prefetches may pass queued writebacks of other rows.

Reset
-----

``rst_n`` is sampled at each rising edge of ``clk`` and passes through two
register stages before it reaches the logic. Let ``R`` be the first edge at
which it is sampled low.

- Transfers on any port can still take place at edges up to ``R + 1``. From
  edge ``R + 2`` until reset ends, ``req_ready``, ``rsp_valid``,
  ``mem_cmd_valid``, ``mem_fill_ready`` and ``mem_wdata_valid`` are low.
- Every request, fill beat and command transferred before ``R + 2`` is
  abandoned. No response, prefetch, writeback or writeback beat follows from
  it.
- The chip's reset plan resets the board-memory channel together with the
  slice, so it drops the prefetches and writebacks in flight. Board memory
  keeps its contents, but a row whose writeback beats had not all been
  transferred is undefined there.
- Dirty frames are lost. After reset, the modeled contents are those of
  board memory, the directory is empty, every modeled bank is closed and the
  registers hold their reset values.

Let ``E`` be the first edge at which ``rst_n`` is sampled high after a reset.
The slice accepts requests and fill beats from edge ``E + 2`` on. A reset of a
single edge (``rst_n`` low at ``R`` alone) is a full reset.

Test mode
---------

In ``shift`` the tester drives ``clk`` at 100 MHz with ``scan_en`` high, and
the scan chains shift from ``scan_in`` to ``scan_out``. ``scan_en`` must be low
in ``func``. The chains invert, so a bit shifted in appears inverted at
``scan_out`` when the chain has an odd number of flops.
