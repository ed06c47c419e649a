Interface
=========

The block takes one match word per core cycle on the match bus and sends
records to the host on one AXI4-Stream. Configuration and read-and-clear
commands arrive in band on the match bus, and every answer, status included,
leaves as a record on the stream. A core cycle is one cycle of ``clk_core``,
which runs on ``clk_hi`` or ``clk_lo`` as ``rate_select`` chooses.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Default
     - Meaning
   * - ``NUM_BANKS``
     - 10
     - counter banks of 128 flows, legal 6 to 10 (8 in the derivative of release 1.4 and
       in release 1.5, which behaves at every port cycle for cycle as release 1.4)
   * - ``SCAN_CHAINS``
     - 9
     - scan chains, eight for the core and one for the DMA domain

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 14 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_hi``
     - in
     - 1
     -
     - core clock at the high rate, 888.9 ps
   * - ``clk_lo``
     - in
     - 1
     -
     - core clock at the low rate, 1333.3 ps
   * - ``clk_dma``
     - in
     - 1
     -
     - stream clock, 2000 ps
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``rate_select``
     - in
     - 1
     - async
     - 1 selects ``clk_lo``, 0 selects ``clk_hi``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_dma_n``
     - in
     - 1
     - async
     - DMA reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 puts ``scan_clk`` on both clock trees
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, in the RTL only on the clock gates' test enables
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - chain outputs, 0 in the RTL
   * - ``match_valid``
     - in
     - 1
     - ``clk_core``
     - a match word is present
   * - ``match_type``
     - in
     - 2
     - ``clk_core``
     - kind of match word
   * - ``match_data``
     - in
     - 64
     - ``clk_core``
     - match word
   * - ``record_tdata``
     - out
     - 64
     - ``clk_dma``
     - stream word
   * - ``record_tvalid``
     - out
     - 1
     - ``clk_dma``
     - stream word valid
   * - ``record_tready``
     - in
     - 1
     - ``clk_dma``
     - sink ready

The scan chains are stitched in layout. In the netlist after layout,
``scan_out`` carries the last flop of each chain and is not compared with the
RTL.

Match words
-----------

The match bus has no back pressure. While the port is open, every word with
``match_valid`` high at a rising ``clk_core`` edge is taken. ``match_type``
and ``match_data`` are ignored while ``match_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Type
     - Command
     - Fields of ``match_data``
   * - 0
     - update
     - [9:0] flow index, [23:10] packet length in bytes
   * - 1
     - configuration write
     - [39:32] address, [31:0] value
   * - 2
     - read-and-clear
     - [9:0] flow index
   * - 3
     - reserved
     - none, the word is dropped and counted

Bits not listed are ignored. A packet length of 0 is legal and counts a packet
of no bytes.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 10 48

   * - Address
     - Register
     - Width
     - Reset
     - Behaviour
   * - 0
     - ``STAGE_ID``
     - 6
     - 0
     - stage identifier in the header of each stream word
   * - 1
     - ``SWEEP_PERIOD``
     - 16
     - 2200
     - core cycles between the starts of sweep passes, a value below 2200 is
       taken as 2200
   * - 2
     - ``AGE_LIMIT``
     - 3
     - 0
     - sweep passes without traffic before a timeout, 0 disables timeouts
   * - 3
     - ``STATUS_REQUEST``
     -
     -
     - a write queues a status record, the value is ignored

A register takes as many low bits of the value as it is wide, and the higher
bits are ignored. ``SWEEP_PERIOD`` applies its floor of 2200 to bits 15:0. A
write to any other address changes nothing and is not counted. Registers
cannot be read back.

The first configuration write after a core reset also queues a status record,
whatever its address, so a write to an ignored address counts as that first
write. When the first write is itself a write of ``STATUS_REQUEST``, it queues
one status record, not two.

Entry
-----

Each flow has one entry of 57 data bits. It is stored with seven check bits,
and any one flipped bit of the stored word is corrected while any two are
detected. Three or more flipped bits are outside this specification.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - bytes
     - byte count since the last read-and-clear
   * - [51:32]
     - packets
     - packet count since the last read-and-clear
   * - [54:52]
     - age
     - sweep passes since the last update
   * - [55]
     - valid
     - set by an update, cleared by a timeout or when the entry is zeroed
   * - [56]
     - saturate
     - a record was not queued for lack of credits and the host's totals
       are short

After the table clear that follows a core reset, every entry is zero.

Records
-------

A record is 48 bits: kind [47:44], flow index [43:34] and payload [33:0].
Payload bits not listed are 0. Kinds 0 and 8 to 15 never appear.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Kind
     - Name
     - Payload
   * - 1
     - byte overflow
     - 0, the host adds 2\ :sup:`32` to the flow's byte total
   * - 2
     - packet overflow
     - 0, the host adds 2\ :sup:`20` to the flow's packet total
   * - 3
     - idle timeout
     - [2:0] the new age, [3] counts left (from release 1.1): 1 when the
       entry's byte count or packet count is not zero or its saturate flag
       is set, at the visit that queues the record
   * - 4
     - read-and-clear bytes
     - [31:0] byte count
   * - 5
     - read-and-clear packets
     - [19:0] packet count, [20] saturate, [21] valid, [24:22] age, all as
       they were before the clear
   * - 6
     - uncorrectable entry
     - [1:0] finder: 0 update, 1 read-and-clear, 2 sweeper
   * - 7
     - status
     - the four drop counters (see below), flow field 0

Records found by the sweeper carry the flow index of their bank and row (see
*Specification*, section *Hash*).

Stream word
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [63:58]
     - stage identifier
     - ``STAGE_ID`` when the word entered the FIFO
   * - [57:56]
     - source
     - 0 eviction queue, 1 timeout queue
   * - [55:48]
     - sequence
     - counts the block's words from 0, wraps at 256, restarts at 0 after a
       core reset
   * - [47:0]
     - record
     - as above

Timeout records (kind 3) and the sweeper's error records (kind 6, finder 2)
come from the timeout queue. All other records come from the eviction queue.

Drop counters
-------------

A status record carries four 8-bit counts. Each holds at 255 and is cleared
when a status record carrying it is queued.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Payload
     - Counts
   * - [7:0]
     - valid words that arrived while the core reset or the table clear kept
       the port closed
   * - [15:8]
     - words of the reserved type 3
   * - [23:16]
     - updates and read-and-clears with a flow index of 128 × ``NUM_BANKS``
       or more, which only occur for 6 and 7 banks (always 0 at 10 banks)
   * - [31:24]
     - read-and-clears refused for lack of credits

A core reset clears the reserved, out-of-range and refused counts. The count
of words dropped while the port is closed works differently, so that the first
status record after a reset can report them:

* It restarts from 0 at the first core edge that sees the reset, and then
  counts valid words through the reset and the table clear (see Resets for the
  edges).
* It is held at 0 while the FIFO clear runs and the core's reset register is
  still set (see Resets for the edges). A power-up therefore starts it at 0,
  and after both resets overlap in mid-traffic the words dropped up to the end
  of the hold are not counted.

Entry rules
-----------

The eviction queue is guarded by credits, which are its free slots less the
records already on their way to it. There are 32 after a core reset. A sink
that holds ``record_tready`` low uses them up after about 40 records, 8 in the
FIFO and 32 in the queue. A word accepted while the FIFO is full and records
wait in the queue returns one credit, which an operation whose match word is
taken at the last core edge before that ``clk_dma`` edge, or later, can use.
Unless a record says otherwise, an update leaves age 0 and valid 1, and leaves
saturate as it was.

.. list-table:: Update of a good or forwarded entry
   :header-rows: 1
   :widths: 18 12 30 40

   * - Counters that wrap
     - Credits
     - Records
     - Entry
   * - none
     - any
     - none
     - bytes + length, packets + 1
   * - bytes
     - 1 or more
     - byte overflow
     - bytes keep their low 32 bits
   * - bytes
     - 0
     - none
     - bytes all ones, saturate 1
   * - packets
     - 1 or more
     - packet overflow
     - packets keep their low 20 bits
   * - packets
     - 0
     - none
     - packets all ones, saturate 1
   * - both
     - 2 or more
     - byte overflow, then packet overflow
     - both keep their low bits
   * - both
     - 1
     - byte overflow
     - bytes keep their low bits, packets all ones, saturate 1
   * - both
     - 0
     - none
     - both all ones, saturate 1

.. list-table:: Other operations
   :header-rows: 1
   :widths: 30 12 28 30

   * - Case
     - Credits
     - Records
     - Entry
   * - Update, uncorrectable entry
     - 1 or more
     - uncorrectable, finder 0
     - restarts from this packet: bytes = length, packets 1, age 0, valid 1,
       saturate 0
   * - Update, uncorrectable entry
     - 0
     - none
     - restarts from this packet with saturate 1
   * - Read-and-clear, good entry
     - 2 or more
     - bytes, then packets
     - counts and saturate 0, valid and age kept
   * - Read-and-clear, good entry
     - 0 or 1
     - none, refused count + 1
     - unchanged
   * - Read-and-clear, uncorrectable entry
     - 1 or more
     - uncorrectable, finder 1
     - all zero
   * - Read-and-clear, uncorrectable entry
     - 0
     - none
     - all zero but saturate 1
   * - Status record wanted
     - 1 or more
     - status
     - none
   * - Status record wanted
     - 0
     - none, the request is dropped and the counts kept
     - none

A read-and-clear of a good entry always sends both records, also when the
counts are zero or valid is 0. A single-bit error is corrected in every case.
The rules above hold equally once saturate is set.

For each flow, the host's totals (the overflow records' additions plus the
read-and-clear counts) equal the bytes and packets sent to the block, unless a
packets record reported saturate or an uncorrectable record was sent for the
flow. In those cases the totals are a lower bound.

Sweep visits
------------

In each pass every row of every bank is visited once. The sweeper takes no
eviction credits. Its records go to the timeout queue, which takes one record
a cycle by round robin among the banks.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Entry at the visit
     - Record
     - Entry after
   * - valid, new age below ``AGE_LIMIT`` or ``AGE_LIMIT`` 0
     - none
     - age + 1, holding at 7
   * - valid, new age ``AGE_LIMIT`` or more, granted
     - idle timeout with the new age and the counts-left bit
     - age = new age, valid 0, counts kept
   * - not valid
     - none
     - unchanged, or written back corrected after a single-bit error
   * - uncorrectable, granted
     - uncorrectable, finder 2
     - all zero
   * - record wanted but not granted (queue full or another bank won)
     - none
     - unchanged, visited again next pass

Every visit that writes corrects a single-bit error.

From release 1.1 the counts-left bit of a timeout record is the OR of the byte
count, the packet count and the saturate flag of the word that the queuing
visit reads, after correction. The queuing visit is the one that is granted
and not cancelled. A visit that is cancelled or not granted queues nothing,
and the bit then comes from the entry as a later visit reads it. A host needs a
read-and-clear after a timeout only when the bit is 1. When it is 0, the counts
are zero and no record was lost for lack of credits, so the overflow and
read-and-clear records have carried everything.

The first pass starts at the core edge at which the match port opens after the
table clear, and a pass starts every ``SWEEP_PERIOD`` core cycles after that.
A pass that no operation hinders reads row r at the (r + 3)rd core edge after
its start. As long as upstream leaves one slot in 16 free, a pass ends within
2,200 core cycles of its start, so no start has to wait.

Each bank runs its own pass. A start that falls while a bank's pass is still
running waits, in that bank only, until the pass ends, and the other banks
start on time. A bank keeps one waiting start, and later starts that fall
meanwhile are merged into it.

In the 1.25 GHz grade from release 1.3 a pass visits rows 0 to 31 from its start and later
rows at one a cycle while the record path keeps up, so a pass that owes no records visits
row 127 at cycle 127, as in release 1.1. While the timeout queue holds 25 records or more
and a timeout record has left it in the current or the last 32-cycle window, rows from 32
on wait. Even then a row is freed at least every 16 cycles. With a free slot in every 16
consecutive cycles a pass ends within 2,200 core cycles of its start at any sink rate, and
that windowed rule is what the grade needs. A pass that is still running when the next one
starts is not paced. Release 1.2.1 visited row r of 32 or more from 32 + 3 × (r − 32)
cycles after the pass start. The eight-bank derivative of release 1.4 paces its passes as
release 1.3 does, at 888.9 ps.

A flow's timeout is queued at the ``AGE_LIMIT``-th counted visit after its
last update. A visit is not counted when it is cancelled or not granted.
Taking P as ``SWEEP_PERIOD``, the k-th counted visit after an update at time T
falls after T + (k − 2) × P and no later than T + (k + 1) × P. Each visit that
is not counted adds one pass. The record then waits in the queue and the FIFO
like any other.

When all 1,024 flows go idle together, the last timeout of releases 1.0.1 and
1.1 can come 19.6 passes late, or 22.6 when the host reads and clears each flow
as its timeout arrives, with ``clk_hi`` and ``clk_dma`` off nominal within their
tolerance. In the eight-bank derivative every row holds eight flows, and the last
timeout comes 7.9 passes late, or 10.1 with host clears, with ``clk_hi`` and
``clk_dma`` off nominal within their tolerance. In the 1.25 GHz grade from release
1.3 every row with an idle flow gives one timeout a pass, and at the bench's own
clocks the last comes 9.9 passes late at 800 ps and at 888.9 ps, or 11.1 and 12.4
passes late when the host reads and clears each flow as its timeout arrives. When one
row is uncorrectable in every bank, the sweepers' error records leave one per pass, and
the last can come ``NUM_BANKS`` − 1 passes late. Both delays are derived in *Specification*,
section *Late sweeper records*.

Where requests meet
-------------------

Operations on one flow
~~~~~~~~~~~~~~~~~~~~~~

Updates and read-and-clears of one flow give the same entry and records as if
each finished before the next began, at any distance. Results still in flight
are forwarded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Distance between input registers
     - The later operation takes
   * - 1
     - the result of the accumulate loop
   * - 2 to 5
     - the result from the history, youngest first
   * - 6 or more
     - the entry from the bank

When a result is forwarded, the uncorrectable flag of the word read from the
bank is ignored. A burst of updates to a flow whose entry has a double-bit
error therefore gives exactly one uncorrectable record, from the first update.

Sweep visits and operations on one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a visit that reads a row at edge t. An update or read-and-clear of the
same flow reads at edge u, two edges after its input register. When u lies
between t − 5 and t + 5 inclusive, the operation wins and the visit is
cancelled. It writes nothing and queues nothing, and the cursor moves on.

* After an update the entry is the update's result with age 0, and nothing is
  lost.
* After a read-and-clear the entry keeps its age. The flow is then one aging
  step behind for that pass, and its timeout can come one pass later.
* A single-bit error is corrected by the operation. An uncorrectable entry is
  handled by the operation's own rule.

Outside the window the two do not interact.

Refused and dropped words
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Word
     - Outcome
   * - reserved type 3
     - dropped, counted in [15:8]
   * - update or read-and-clear with an index out of range
     - dropped, counted in [23:16]
   * - read-and-clear of a good entry with fewer than 2 credits
     - refused, entry unchanged, counted in [31:24]
   * - any valid word while the port is closed after a core reset
     - dropped, counted in [7:0] (see Resets for the edges)
   * - configuration write to an address above 3
     - changes no register, not counted

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A configuration write takes effect at the issue stage, so every operation
behind it sees the new value and none ahead of it does.

* Visits that read at the core edge before the write's input register, or
  later, use the new ``AGE_LIMIT``, and earlier visits the old one. A limit
  lowered below an entry's age times it out at its next counted visit.
* A new ``SWEEP_PERIOD`` applies no later than the second pass start after the
  write.
* Every word that enters the FIFO after a write of ``STAGE_ID`` carries the
  new value. Records still queued at the write may carry either value.
* A status record counts every word ahead of the write that queued it, and
  none behind it.

Record order
~~~~~~~~~~~~

Records from the eviction queue leave in the order they were created, and the
bytes record of a read-and-clear or a double wrap comes before the packets
record. Timeout queue records leave in the order they were granted. The order
between the two queues is free.

Resets
------

Each reset is taken through a synchronizer on its own clock, and the block
enters and leaves reset two or three edges after the port changes. No port
takes or completes a transfer while the logic behind it is in reset. Edges in
the table are rising edges of ``clk_core`` or ``clk_dma``, counted from the
change of the reset port. The later figure applies when the synchronizer
needs an extra cycle. Without metastability, as in simulation, the earlier
figure holds exactly. A word at the 1st or 2nd core edge after ``rst_core_n``
falls is then taken and lost, and the count of dropped words starts with the
word at the 3rd.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - ``rst_core_n`` falls, last word that is taken and then lost without a
       count
     - 2nd or 3rd core edge
   * - ``rst_core_n`` rises, last word that is dropped and counted
     - 130th or 131st core edge
   * - ``rst_core_n`` rises, first word taken and first sweep pass started
     - 131st or 132nd core edge
   * - ``rst_dma_n`` falls, last transfer that can complete
     - 2nd or 3rd ``clk_dma`` edge
   * - ``rst_dma_n`` rises, first edge that can accept the oldest unaccepted
       word
     - 3rd or 4th ``clk_dma`` edge

Core reset alone
~~~~~~~~~~~~~~~~

* The queues, the pipeline and the configuration registers are cleared, and
  the records in the queues are lost. Credits return to 32 and the sequence
  number to 0.
* After the reset, every entry of every bank is written with zero. This table
  clear takes 128 core cycles.
* The match port stays closed from the reset until the table clear ends.
  Valid words that arrive meanwhile are dropped and counted as given in *Drop
  counters*.
* The stream is not affected. Words already in the FIFO go out with their old
  sequence numbers, and the first word created after the reset has sequence 0.
* The first configuration write queues a status record, which carries the
  count of dropped words.

DMA reset alone
~~~~~~~~~~~~~~~

* ``record_tvalid`` falls and ``record_tdata`` goes to 0. Transfers at the
  edges before that complete normally.
* The FIFO keeps every unaccepted word. In the first cycle after the reset
  the oldest one is presented again with its sequence number. The sink sees no
  word lost or repeated.
* The core goes on. Records back up into the FIFO and the queues, and the
  entry rules for too few credits apply once they are full.

Both resets
~~~~~~~~~~~

When the DMA side is in reset and sees the core in reset, it clears both FIFO
pointers through a handshake with the core side, and the words in the FIFO are
lost. The DMA side sees the core reset through a synchronizer, so a DMA reset
that begins shortly after ``rst_core_n`` rises can still start a clear. The
bound is about 10 ns. In the RTL simulation of the ``reset_overlap`` run the
clear started only when ``rst_dma_n`` fell within about 0.5 ns of the rise. Held together for 32 ``clk_dma`` cycles or more, the resets always
clear the FIFO. After a shorter overlap the clear happens to both pointers or
to neither. In the second case the sink sees the unaccepted words again, as
after a DMA reset alone. The sink therefore gets either all of the unaccepted
words or none of them, and never a word twice. Reads and writes of the FIFO
wait until the handshake is complete.

Without metastability the clear follows the edges below. The core's reset
register is set from the 2nd core edge after ``rst_core_n`` falls to the 2nd
core edge after it rises. The request is the DMA side's and the acknowledge
the core side's (see *Specification*, section *FIFO clear*).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - Clear request rises
     - 3rd ``clk_dma`` edge, counted from the first at which ``rst_dma_n`` is
       low while the core's reset register is set
   * - Acknowledge rises
     - 3rd core edge after the request rises
   * - Clear request falls
     - 3rd ``clk_dma`` edge after ``rst_dma_n`` rises (or after the core's
       reset register clears, if that comes first), but not before the 3rd
       ``clk_dma`` edge after the acknowledge rises
   * - Dropped words counted again
     - from the 2nd core edge after the request falls or after ``rst_core_n``
       rises, whichever comes first, and from the 3rd core edge after
       ``rst_core_n`` falls when the acknowledge rises after the 2nd core edge
       after ``rst_core_n`` rises

A DMA reset that begins around the rise of ``rst_core_n`` therefore starts a
clear only when a ``clk_dma`` edge comes after ``rst_dma_n`` falls and before
the 2nd core edge after ``rst_core_n`` rises.

Clock switch
------------

``rate_select`` may change only while upstream is drained. ``match_valid``
must be low at every ``clk_core`` edge from the change until the switch is
complete, and ``rate_select`` must not change back within that time.

* The switch is complete within 16 ``clk_lo`` cycles (21.3 ns) of the change.
  Without metastability the 1st and 2nd edges of the old clock after the
  change still reach ``clk_core``, and the first edge of the new clock on
  ``clk_core`` is its 3rd edge after the old clock's 2nd.
* ``clk_core`` stays low between the last edge of the old clock and the first
  of the new one, and no high or low phase is shorter than 444 ps.
* Operations in flight, sweep passes and the stream go on without loss. Timing
  in core cycles follows the new clock.

Record stream
-------------

``record_tdata`` and ``record_tvalid`` come from registers on ``clk_dma``. A
word is accepted at a rising ``clk_dma`` edge with both ``record_tvalid`` and
``record_tready`` high.

* ``record_tdata`` is 0 whenever ``record_tvalid`` is low.
* Once ``record_tvalid`` is high, it and ``record_tdata`` hold until the word
  is accepted.
* Only a DMA reset withdraws a word. The same word is presented first after
  it, unless both resets cleared the FIFO.
* ``record_tready`` may stay low for any time.
* With the eviction queue and the FIFO empty, the record made by a word taken
  at core edge 0 enters the FIFO at core edge 8, and ``record_tvalid`` rises
  after the 3rd ``clk_dma`` edge that follows it (without metastability).
