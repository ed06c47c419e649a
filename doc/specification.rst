Specification
=============

The flow counter table keeps a byte count and a packet count for each of the
1,024 flows of one match-action stage, and tells the host when a flow has gone
idle. The die carries 48 copies, one per stage. Every match result does a
read-modify-write of its flow's entry, one operation per core cycle and
without stalls.

The entries are held in ``NUM_BANKS`` two-port register files
(``fakeregfile_128x64``, 128 rows of 64 bits). An entry has 57 data bits
(bytes, packets, age, valid, saturate) and seven check bits of a Hamming
(63,57) code with overall parity, which corrects one flipped bit and detects
two. Each bank has a sweeper that uses the read ports which updates leave
free. It ages valid entries, writes single-bit errors back corrected and
queues an idle timeout record when an entry has been idle for the configured
number of passes.

Counter overflows, read-and-clear results, error records and status records go
to the eviction queue, and timeouts to the timeout queue. An arbiter moves the
records into an asynchronous FIFO, from which they leave on one AXI4-Stream on
the DMA clock. The host keeps 64-bit totals for each flow and adds 2\
:sup:`32` or 2\ :sup:`20` for each overflow record.

The core clock is a glitch-free switch between ``clk_hi`` (1.125 GHz) and
``clk_lo`` (750 MHz). The block is built flat in ASAP7 as one level, with one
netlist and one layout for the three modes. What is seen at the ports and
registers, and the outcome wherever requests meet, is specified in
*Interface*.

.. list-table:: Fixed names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``flow_counter``
   * - Modes
     - ``func_high``, ``func_low``, ``scan_shift``
   * - Clocks (ports and SDC names)
     - ``clk_hi`` 888.9 ps, ``clk_lo`` 1333.3 ps, ``clk_dma`` 2000 ps,
       ``scan_clk`` 10 ns
   * - Tree clocks
     - ``clk_core`` (after the switch and test mux), ``clk_dma_tree``
   * - Macro
     - ``fakeregfile_128x64``, 8.36 × 33.6 µm, instance ``u_macro`` in the
       wrapper ``bank_ram``
   * - Parameters
     - ``NUM_BANKS`` (10, legal 6 to 10), ``SCAN_CHAINS`` (9)

Update pipeline
---------------

One operation enters every core cycle. Edges are counted from the input
register of that operation.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Stage
     - Work
   * - 0
     - input
     - port register of the match bus, ``match_valid`` gated by the core reset
       and the table clear
   * - 1
     - issue
     - decode, hash to bank and row, choose update or sweeper for each bank's
       read port, load the bank's read-address register beside its macro
   * - 2
     - read
     - macro latches the read address
   * - 3
     - data
     - macro output (218 ps typical, 240 ps with the 10% derate) into the
       bank's data register
   * - 4
     - select
     - SEC-DED correction in each bank, bank read mux across the notch corner,
       forwarding pre-select
   * - 5
     - accumulate
     - the one-cycle loop: forward select, 32-bit add of the length, 20-bit
       increment, overflow and saturate select, credits, record creation
   * - 6
     - return
     - result carried back across the corner into the bank's write register
   * - 7
     - write
     - ECC encode, macro latches the write

The write lands seven cycles after the input register, inside the limit of
eight. The select and return stages are whole cycles because the bank mux and
the write data must reach banks up to 110 µm from the update core, the limit
that the floorplan keeps (see Floorplan).

Forwarding
----------

An operation reads its entry at edge 2 and writes it at edge 7. The five
operations ahead of it write at edges 2 to 6 of its own count, and their
results are not yet in the macro when it reads. Forwarding therefore covers
five results.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Distance (cycles)
     - Source of the entry
     - Earlier write, from the later read
   * - 1
     - loop result
     - 4 cycles later
   * - 2, 3, 4
     - history entries 1 to 3
     - 3, 2, 1 cycles later
   * - 5
     - history entry 4
     - same edge
   * - 6 or more
     - macro
     - before the read

The history entries are tagged with bank and row. The tag compare is done and
registered in the select stage, which leaves only a select in the accumulate
loop. The youngest match wins. A hit also masks the uncorrectable flag of the
macro word, since that word is stale.

At distance 5 the macro sees a read and a write of one row at one edge. We
never use that word. The testbench's macro model returns the old word with
bits 0 and 1 inverted. That is a double-bit error, and a missed forward shows
up as an error record even in a two-state simulation.

Sweep visits take no part in forwarding. Cancellation keeps them apart from
updates (see Sweeper).

Hash
----

With the 10 banks of this block, the flow index ``f`` maps to

* bank = f mod 10
* row = f div 10

The sweeper fills the flow field of its records with the inverse, f = row ×
10 + bank. Consecutive flows fall in different banks. Every 10-bit index has a
place, and the flows use rows 0 to 102 of banks 0 to 3 and rows 0 to 101 of
banks 4 to 9. The sweepers still read all 128 rows, so a pass takes 128 visits
in every bank.

The same rule holds for 6, 7 and 9 banks. With 6 or 7 banks the indices from
128 × N up (768 or 896 to 1,023) have no place and are dropped and counted as
out of range. With 8 banks the RTL uses bank = f[2:0] xor f[5:3] xor f[8:6]
and row = f[9:3] instead.

Eviction credits
----------------

The accumulate stage holds a count of free eviction queue slots. It is 32
after a core reset, is debited by the number of records an operation creates
(0, 1 or 2) and is credited by ``evict_pop`` each time a record leaves the
queue toward the FIFO. The return is registered, and *Interface*, section
*Entry rules*, gives the edge from which a returned credit can be used.

Because records are counted when they are created, the records between the
accumulate stage and the queue are always covered, and the queue can never
overrun. An assertion in the queue checks this. The queue takes up to two
records a cycle (``evict_push[1:0]``, ``evict_rec0`` older than
``evict_rec1``). A status record takes a credit like any other record.

When the count is too low the accumulate stage saturates a counter, refuses a
read-and-clear, or restarts or clears an uncorrectable entry with saturate
set. The outcome of every case is tabled in *Interface*, section *Entry
rules*.

Sweeper
-------

Pacing
~~~~~~

Passes start every ``SWEEP_PERIOD`` core cycles (2,200 at least), the first
when the table clear ends (see *Interface*, section *Sweep visits*). In a pass
each bank's cursor visits its 128 rows once. A visit takes the bank's read
port in a cycle in which no update or read-and-clear reads that bank, and its
write uses the write slot that the idle read leaves five cycles later. The
sweeper never needs a write slot of its own.

The bound comes from the worst case, in which every update hashes to one bank.
Upstream leaves one slot free in every 16, and that bank's sweeper gets 128
slots in 128 × 16 = 2,048 cycles. With the seven cycles from the pass start to
the last write, the pass ends after about 2,055 cycles, inside 2,200. Every
other bank finishes sooner. The testbench reports the longest pass as ``FIGURE
sweep_cycles``.

Release 1.2.1 of the 1.25 GHz grade paced each pass at a fixed rate. Rows 0 to 31 were free
at the pass start and one more row every 3 core cycles from cycle 32, so an idle pass
visited its last row at cycle 317. Release 1.3 replaces the fixed step with a wait on the
record path, and the rest of this section describes that pace.

In release 1.3 the pass timer frees rows 0 to 31 at the pass start, as before, and
counts the first 32 cycles of the pass on ``pace_cycle``. From cycle 32 it frees one more
row every core cycle unless the pace is held. A cursor at a row that is not yet free
waits. The pace is held while the timeout queue holds 25 records or more and the stream
moves. The stream counts as moving while a timeout record left the queue in the current
or the last 32-cycle window. A floor overrides the hold, and the pace frees a row at least
every 16 cycles whatever the queue holds. With no records owed, an idle pass visits row
127 at cycle 127, as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Constant
     - Value
     - Use
   * - ``PACE_FREE_ROWS``
     - 32
     - rows free at the pass start
   * - ``PACE_HOLD_COUNT``
     - 25
     - queue count that holds the pace, compared on the queue's count flops
   * - ``PACE_STREAM_CYCLES``
     - 32
     - window of the stream check, ended where ``remaining[4:0]`` is 0
   * - ``PACE_FLOOR_CYCLES``
     - 16
     - floor step, taken where ``remaining[3:0]`` is 0

The threshold leaves room for the rows already freed. A row freed at edge t is read at
t+1, asks for its record at t+4 and takes its grant at t+5. The queue's count therefore
lags the pace by six rows, and one more grant may be open, so the queue must hold
``PACE_HOLD_COUNT`` + 7 records. 25 + 7 = 32 is its depth. The RTL reports an elaboration
error for a larger threshold, and synthesis stops at 26 (R55).

The stream check keeps a stopped stream from holding a pass. With ``record_tready`` low or
the DMA domain in reset the queue stays full, and a hold on the count alone would keep
every pass at its first rows (R52). With the check the hold ends at most two windows
after the last record left. The rest of the pass then runs at one row a cycle, and
visits whose records find the queue full are refused as in release 1.1. The pace unit
bench measured a hold of 15 cycles and a pass of 183 cycles with the stream stopped.

Two flags hold the window state: ``stream_seen`` (a record left in this window) and
``stream_moving`` (one left in the last). They have no reset. While the timer is held at
0, in reset and in a table clear, they follow ``queue_popped``, so they are defined two
edges into a reset.

The floor serves a sink that drains slowly but steadily. Such a sink keeps the stream
moving while it takes records slower than a loaded bank visits its rows, and a hold alone
would stop that bank (R56). With one free slot in every 16 consecutive cycles, the worst
case above, the bank's sweeper reaches row r no sooner than about 16r cycles into the
pass. The floor frees it by about cycle 32 + 16 × (r − 32) = 16r − 480, so the bank never
waits for the pace and the bound of about 2,055 cycles stands at any sink rate. The floor
alone frees row 127 by about cycle 1,568, and the RTL reports an elaboration error for a
floor above 16 cycles or one that does not free every row within ``MIN_SWEEP_PERIOD``. The
test patch of release 1.3 times the longest pass of the loaded bank with each sink
(*Record-path pace of release 1.3*):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - ``sweep_sink`` run
     - 800 ps
     - 888.9 ps
   * - worst-case load, sink full, half rate, stalled or in DMA reset
     - 2,055 cycles
     - 2,048 cycles
   * - worst-case load, a word on every 4th to 32nd ``clk_dma`` cycle
     - 2,055 cycles
     - 2,048 cycles
   * - zero load, sink stalled or in DMA reset
     - 135 cycles
     - 135 cycles

The grade needs the windowed form of the upstream rule, a free slot in every 16
consecutive cycles. 128 free slots anywhere in the pass are not enough when they come
while the pace waits on the stream (section *Known risks*). A pass that is still running
when the next one starts (``pass_pending``) finishes without the pace, as in release
1.2.1.

Visit
~~~~~

A visit reads row r at edge t. The bank's read-address register is loaded at
t−1, and updates and read-and-clears have priority for the read port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Visit
   * - t
     - macro read
   * - t+1
     - data register
   * - t+2
     - SEC-DED correction
   * - t+3
     - decide age, timeout and error, and register ``sweep_req[b]`` and
       ``sweep_rec[b][47:0]`` if a record is wanted
   * - t+4
     - ``sweep_grant[b]`` registered in the timeout queue, ``sweep_commit[b]``
       registered in the bank (record still wanted, visit not cancelled),
       write register loaded
   * - t+5
     - macro write if the visit is not cancelled and its record was granted
       or none was needed, queue write of the record if grant and commit

The timeout queue grants at most one requester a cycle, by round robin, and
only when a slot is free counting the grants not yet committed. It keeps its
own copy of the record taken with the grant. A grant that is not committed
frees its slot again.

A visit rewrites every valid entry, on every pass, with its age stepped and
fresh check bits, which also scrubs a single-bit error. An entry that is not
valid is rewritten only to correct a single-bit error. When ``AGE_LIMIT`` is
not 0 and the new age is at least ``AGE_LIMIT``, the visit queues a timeout
record and clears valid, and the counts stay until the host reads and clears
them. An uncorrectable entry queues an error record through the same port and
is written as a zero entry. A visit that wants a record and is not granted,
because the queue is full or another bank won, leaves the entry unchanged and
is repeated on the next pass.

From release 1.1 a timeout record also says whether the entry still holds
something to collect (payload bit 3, *Interface*, section *Records*). At t+3
the sweeper registers ``decide_counts``, which is 1 when the corrected entry's
byte count or packet count is not zero or its saturate flag is set. The bit
comes from the same corrected word as the age, so a visit that scrubs a
single-bit error in a count gives the bit of the corrected count. A cancelled
or refused visit queues nothing, and the record that a later visit queues
carries the bit of the entry as that visit reads it. The sweeper's error record
keeps bit 3 at 0. The OR of the 53 bits sits at the ``check_entry`` flops and
``decide_counts`` beside ``decide_age``, so one wire a bank runs to the record
mux in front of the timeout queue, whose inputs come from all ten sweepers
across the corner of the L. The queue keeps the bit in its stored word and in
its granted copy. The stored word grows from 14 to 15 bits, with the new bit on
top (bit 14) so that the older bits keep their places, and the kind is decoded
from bit 13. From there on the record path already carries payload bit 3 for
the eviction queue's records.

Cancellation
~~~~~~~~~~~~

A visit to row r of bank b reads at t and writes at t+5. An update or
read-and-clear of the same row that reads at edge u writes at u+5.

* For u from t−5 to t−1 the write lands at t to t+4. The visit has read the
  entry before that write, or at u = t−5 a word corrupted by the write at the
  same edge, and its write at t+5 would undo the update.
* For u from t+1 to t+5 the operation reads the entry before the visit's write
  has landed, or at u = t+5 at the same edge. Its result would drop the
  visit's change, and a timeout or error record could be sent twice.
* u = t does not occur, because the operation takes the read port first.

So a visit is cancelled when an update or read-and-clear of the same bank and
row reads at any edge from t−5 to t+5 inclusive. The operation wins, the visit
writes nothing and queues nothing, and the cursor moves on. The early side is
compared at the visit's read against the rows that the bank read in the five
cycles before. The late side is compared against the issue stage's next read
address for the bank, which gives the row of a read at t+5 before edge t+4, in
time for ``sweep_commit`` to stop both writes at t+5.

Nothing is lost when an update wins, because it rewrites the entry with age 0
and fresh check bits. A read-and-clear keeps the age, and a row whose visit it
cancels is one aging step behind for that pass (R20).

Late sweeper records
~~~~~~~~~~~~~~~~~~~~

When all 1,024 flows go idle together, every row wants a timeout record in the
same pass. With no updates a pass takes 128 cycles. In that time the timeout
queue (32) and the FIFO (8) fill, and the stream drains one word per
``clk_dma`` cycle, which is 500 / 1,125 = 0.44 words per core cycle at
``clk_hi``, or 57 words in 128 cycles. At most 32 + 8 + 57 = 97 records get out
in a pass, and the rest are repeated on later passes.

The sweepers share one pass timer and visit the same row in the same cycle, and
the timeout queue grants one request a cycle. So each row gives at most one
timeout a pass, whatever the number of banks with an idle flow in that row. At
10 banks a row holds up to 10 flows, and the last timeout needs about 10
passes for that reason alone. The two limits together give about 80 timeouts in
the first pass and about 40 in each later one. The bench holds the last of the
1,024 timeouts to 16 passes after the flows went idle. Releases 1.0.1 and 1.1 miss
this. Over 24 sets of ``clk_hi`` and ``clk_dma`` within ±200 ppm each, at random
phases, the last timeout comes up to 19.6 passes late (38 µs at a ``SWEEP_PERIOD``
of 2,200 and ``clk_hi``), and up to 22.6 passes with a host that reads and clears
each flow as its timeout arrives (``make eco-drain-clocks``, run record *Drain over
clock phases and ratios*). The cause is the one given for release 1.2 below.
Without a pace the queue and the FIFO fill early in each pass, and near the
nominal 9 to 4 the stream frees its slots in the same cycles of every pass, so the
same later rows are refused pass after pass. The bench's own clocks, at fixed
periods from one start, give 15.8 passes, and 20.8 with host clears. A late record carries the same
age as an early one, because a refused visit leaves the entry unchanged.

The 1.25 GHz grade runs the core at 800 ps, where the stream drains 500 / 1,250 = 0.4
words per core cycle. Release 1.2 kept release 1.1's idle pass, and the last of the 1,024
timeouts came 19.8 passes after the flows went idle. The queue and the FIFO were full after
57 rows, and since ``clk_dma`` and ``clk_hi`` then run 2 to 5, the stream freed its slots
in the same cycles of every pass. The same 28 later rows were refused in every pass until
rows 0 to 56 had nothing left (run record *All-idle timeout drain of the 1.25 GHz grade*).

Release 1.2.1 paced the idle pass at one row every 3 cycles from cycle 32, below the
stream's 0.4 words a cycle. No row of an idle pass was refused while no eviction records
shared the stream, and the drain took 9.9 passes. A host that reads and clears each flow
as its timeout arrives adds two eviction records a flow, and the drain then took 19.9
passes at 800 ps and 14.8 at 888.9 ps.

From release 1.3 the pace frees rows as fast as the record path takes their records
(section *Pacing*). While the stream moves, the pace holds before the queue can fill, so
no row of an idle pass is refused, apart from the short window of R57 (section *Known
risks*). Each row gives one timeout a pass, and the drain ends when the rows with ten
flows have sent their tenth. The workload run and the test patch's ``host_clears`` run,
which holds the drain to the same 16 passes, give these figures (*Record-path pace of
release 1.3*):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - All-idle drain, release 1.3
     - 800 ps
     - 888.9 ps
   * - sink at full rate
     - 9.9 passes (17.4 µs)
     - 9.9 passes (19.4 µs)
   * - sink at full rate, host clears
     - 11.1 passes
     - 12.4 passes

The times are taken at a ``SWEEP_PERIOD`` of 2,200. Slower sinks are measured only
(section *Known risks*).

The sweepers' uncorrectable records take the same port of the timeout queue
(R21), which grants one request a cycle. When one row is uncorrectable in every
bank and the sweepers reach it in the same cycle, one of them is granted in
each pass and the others retry. The records then leave one per pass, and the
last comes up to ``NUM_BANKS`` − 1 = 9 passes late, about 18 µs at a
``SWEEP_PERIOD`` of 2,200 and ``clk_hi``. A full queue delays them further,
as it does timeouts.

Queues, FIFO and output
-----------------------

* The eviction queue holds 32 records of 48 bits and takes up to two records a
  cycle from the return stage. The timeout queue holds 32 records and takes
  one a cycle from the sweepers. Both are flop FIFOs with clock-gated entries.
* The arbiter takes one record a core cycle, by round robin between the two
  queues, whenever the FIFO has room. It adds the 16-bit header (stage
  identifier, source, sequence number) before the FIFO, and only whole words
  cross the clock boundary.
* The asynchronous FIFO holds 8 words of 64 bits in the core domain. Its Gray
  pointers cross through two-stage synchronizers (``sync_cell``) and have no
  reset.
* The read side feeds an output register on ``clk_dma``. The read pointer
  advances only on an accepted transfer. The word on ``record_tdata``
  therefore stays in the FIFO until the sink takes it.
* The output register has no reset and reloads the FIFO head every cycle.
  ``record_tdata`` is zero while ``record_tvalid`` is low.

Under load the FIFO is full, because the stream sends at most one word per
``clk_dma`` cycle and the arbiter one per core cycle. Its depth only has to
cover the pointer round trip of about three cycles of each clock. Eight words
do that.

The 1.25 GHz grade keeps the FIFO at 8 words. In release 1.2 a deeper FIFO did not shorten
the all-idle drain at 800 ps, because the refused rows were the same in every pass. Copies
with 16 and 32 words measured 19.8 passes, as 8 words did. From release 1.3 the pace, not
the FIFO, keeps the idle pass from being refused (section *Late sweeper records*). The
testbench's check of the arbiter's turns also takes a word to leave about nine words after
it was arbitrated.

Clocks and resets
-----------------

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` is ``scan_mode ? scan_clk : switch(clk_hi, clk_lo,
rate_select)``, and ``clk_dma_tree`` is the test mux output of ``scan_mode ?
scan_clk : clk_dma``. The DMA test mux is a kit cell behind the wrapper
``clock_mux``, which keeps synthesis from restructuring it.

The clock switch (``clock_switch``) has one side per source. Each side
synchronizes its own request with two flops on its own source clock and drives
the enable of a ``switch_gate`` wrapper. The gate holds the enable in a latch
that is open while its source clock is low, and passes the clock through a
``NAND3`` whose third input is the inverse of ``scan_mode``. Its output idles
high and pulses low. Each source clock enters through a port buffer. The merge (``clock_merge``) is a ``NAND3`` of the two
gate outputs and of ``scan_clk`` gated by ``scan_mode`` in a ``NAND2``, so it
is the switch's OR and the test mux in one stage. The merge drives only a
buffer placed beside it, and the tree starts at that buffer.

* The high side requests when ``rate_select`` is 0 and the low side's enable
  is off.
* The low side requests when ``rate_select`` is 1 and the high side's enable
  is off.

The switch has no reset. Forcing its flops either way fails (see *Design
review*, R25). From any start state, including both enables on, it settles
within a few cycles of each clock.

Switchover
~~~~~~~~~~

After ``rate_select`` changes, the old side's synchronizer takes two cycles of
its clock and its gate closes at the next low phase, about three cycles of the
old clock. The new side then sees that enable fall through its own
synchronizer and opens at its next low phase, about three cycles of the new
clock. From ``clk_hi`` to ``clk_lo`` that is 3 × 0.889 + 3 × 1.333 = 6.7 ns,
about five ``clk_lo`` cycles, and the other direction takes the same. The
requirement is 16 ``clk_lo`` cycles (21.3 ns).

Because a gate passes only whole high phases of its source, ``clk_core`` has
no high or low phase shorter than 444 ps. It stays low between the last edge of
the old clock and the first of the new one.

The 444 ps hold at the merge output with the layout's delays too. Half of
``clk_hi``'s period is 444.44 ps, so the path from the ``clk_hi`` pin to the
merge output may lengthen or shorten a phase by 0.44 ps at most. Each edge of
``clk_hi`` passes the gate and the merge with one rising and one falling
output, so the rise and fall times of the two ``NAND3`` stages largely cancel.
The rest is balanced by the choice of cells, which were timed in place with
the layout's loads and wires:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Placed by
   * - Port buffer of ``clk_hi`` and of ``clk_lo``
     - ``BUFx2_ASAP7_75t_SL``
     - the layout, beside the gate, after the tree is built
   * - Gate
     - ``NAND3x2_ASAP7_75t_L``
     - the RTL
   * - Merge
     - ``NAND3x2_ASAP7_75t_SL``
     - the RTL
   * - Root driver, the merge's only load
     - ``BUFx16f_ASAP7_75t_SL``
     - the layout, beside the merge, after the tree is built

The balance holds for the slews that the constraints' driver
(``BUFx2_ASAP7_75t_R``) gives the pin. A driver with other rise and fall
slews changes it (see *Integration notes*, section *Clocks*). Upstream is drained while
``rate_select`` changes (see *Interface*, section *Clock switch*).

Resets
~~~~~~

Every functional flop has a synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. ``rst_core_n`` and ``rst_dma_n`` each go through a
two-flop synchronizer (``reset_sync``) clocked by its own tree clock after the
test mux, which is ``scan_clk`` in scan shift. The synchronizer works on both
edges of the reset, and its registered output is ``core_reset`` or
``dma_reset`` (active high).

* ``match_valid`` is gated with the registered ``core_reset``.
* ``record_tvalid`` is the output register's valid and not ``dma_reset``,
  registered, and the FIFO read pointer advances on that same gated valid and
  ``record_tready``. The block and the sink therefore agree on every edge.

Gating the ports with the synchronizers' asynchronous outputs instead could
race a clock edge (R23). The reset synchronizers and the switch flops are not
on scan chains.

A core reset alone clears the queues, the pipeline and the configuration
registers. After it, every row of every bank is written with a zero entry (128
cycles, all banks at once), and the match port takes nothing until this table
clear ends. The core side stops writing the FIFO and keeps its pointer, and
words already in the FIFO drain normally.

A DMA reset alone withdraws ``record_tvalid`` and keeps the read pointer.
Because the output register has no reset, the oldest unaccepted word is
presented again in the first cycle after the reset, and nothing is lost or
repeated. Records back up into the FIFO and the queues meanwhile. The exact
timing of both resets is given in *Interface*, section *Resets*.

FIFO clear
~~~~~~~~~~

The pointers are cleared by a handshake that zeroes both or neither, because a
rule evaluated separately on each side let a short overlap of the resets clear
only one pointer (R24). Only the read side starts it.

1. The read side raises a clear request while it is in its own reset and sees
   the core reset through a synchronizer. It zeroes its pointer and holds the
   request until the acknowledge comes back.
2. The write side follows every request it sees. It zeroes its pointer and
   acknowledges.
3. Reads wait until the acknowledge has been seen and dropped again, and
   writes until the request and the acknowledge are gone.

Because the request rises only inside a DMA reset, a clear never withdraws a
presented word. A reset of one domain alone changes neither pointer. The read
side can still see a core reset for up to 10 ns after it ends and start a
clear then, which would drop a word written meanwhile. Writes therefore wait
16 core cycles after a core reset ends. The 128-cycle table clear creates no
records, so this costs nothing. Counting two to three cycles for each
synchronizer, the handshake takes about 20 ns with the core at ``clk_lo``, or
ten ``clk_dma`` cycles. The power-up sequence that lets it finish is given in
*Integration notes*, section *Reset sequencing*.

Edge counts without metastability
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every synchronizer in the block (``sync_cell``) has two stages. Without
metastability, which is the case in simulation, each crossing therefore takes
a fixed number of edges, and the testbench checks the counts below to the
exact edge. It checks the FIFO clear handshake through the edge at which the
drop count runs again, in runs whose clear request falls while ``core_reset``
is still set, and the rate switch through the first edge of the new clock. In
silicon a synchronizer can need one more cycle, and the later figures of
*Interface*, section *Resets*, apply. Edges are rising edges of the clock
named.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Event
     - Count
     - Derivation
   * - Status record of a configuration write taken at core edge 0, queue and
       FIFO empty
     - written into the FIFO at core edge 8
     - ``u_input.in_valid`` at 0, ``issue_status`` 1, ``read_status`` 2,
       ``data_status`` 3, ``select_status`` 4, ``accum_push`` 5,
       ``u_return.evict_push`` 6, the eviction queue's ``count`` 7, arbiter
       write into ``u_fifo`` 8
   * - The same record on the stream
     - ``record_tvalid`` rises after the 3rd ``clk_dma`` edge that follows
       the FIFO write
     - ``u_sync_cell_write_pointer`` stages at the 1st and 2nd edges, which
       raises ``read_valid``, and ``u_stream.output_valid`` at the 3rd
   * - Credit returned by a word taken from a full FIFO at ``clk_dma`` edge D
     - usable by an operation taken at the last core edge before D or later
     - ``read_pointer_gray`` at D, ``u_sync_cell_read_pointer`` at core edges
       1 and 2 after D, the queue head written into the FIFO and ``evict_pop``
       registered at 3, ``credits`` at 4. An operation taken at the last core
       edge before D is in the accumulate stage between edges 4 and 5.
   * - Words after ``rst_core_n`` falls
     - the words at core edges 1 and 2 are taken and lost, and the dropped
       count starts with the word at edge 3
     - ``u_core_reset_sync`` sets ``core_reset`` at edge 2, so ``u_input``
       still takes the words at edges 1 and 2 and the pipeline reset drops
       them. At edge 3 ``blocked_word`` registers the word and
       ``blocked_restart`` zeroes ``blocked_count``, which adds it at edge 4.
   * - FIFO clear request rises
     - 3rd ``clk_dma`` edge, counted from the first at which ``rst_dma_n`` is
       low and ``core_reset`` is set
     - ``u_dma_reset_sync`` and ``u_sync_cell_core_reset`` take two edges
       each, so ``dma_reset`` and ``core_reset_seen`` are both high from edge
       2, and ``clear_request`` rises at 3
   * - Acknowledge rises
     - 3rd core edge after the request rises
     - ``u_sync_cell_clear_request`` at edges 1 and 2, ``clear_accept`` at 3
   * - Request falls
     - 3rd ``clk_dma`` edge after ``rst_dma_n`` rises (or after
       ``core_reset`` clears, if that comes first), and not before the 3rd
       ``clk_dma`` edge after the acknowledge rises
     - ``dma_reset`` or ``core_reset_seen`` is low from the 2nd edge of its
       synchronizer, ``u_sync_cell_clear_accept`` raises
       ``clear_accept_seen`` at the 2nd edge after the acknowledge, and
       ``clear_request`` falls at the next edge that sees both
   * - Dropped words counted again
     - from the word at the 2nd core edge after the request falls or after
       ``rst_core_n`` rises, whichever comes first, and from the word at the
       3rd core edge after ``rst_core_n`` falls when the acknowledge rises
       after the 2nd core edge after ``rst_core_n`` rises
     - ``blocked_restart`` zeroes ``blocked_count`` only at edges that see both
       ``core_reset`` and ``clear_request_seen`` (the ``fifo_clearing`` input
       of the drop counters) set. ``u_sync_cell_clear_request`` drops
       ``clear_request_seen`` at the 2nd core edge after the request falls,
       and ``u_core_reset_sync`` clears ``core_reset`` at the 2nd core edge
       after ``rst_core_n`` rises. The earlier of the two is the last edge
       that zeroes the count, and the word that ``blocked_word`` registers
       there is added at the next edge. ``clear_request_seen`` is first seen
       set at the edge at which ``clear_accept`` (the acknowledge) rises. When
       that edge comes after ``core_reset`` has cleared, no edge zeroes the
       count, and it runs on from the word at the 3rd core edge after
       ``rst_core_n`` falls, as in the row on that fall.
   * - Rate switch
     - the old clock's 1st and 2nd edges after the change reach
       ``clk_core``, and the first edge of the new clock on ``clk_core`` is
       its 3rd after the old clock's 2nd
     - the old side's ``sync_cell`` (``u_sync_cell_hi`` or
       ``u_sync_cell_lo``) drops its enable at its 2nd edge, and its
       ``switch_gate`` latch takes the low enable in the low phase that
       follows. The new side's ``sync_cell`` raises its enable at its 2nd edge
       after that, and its latch takes it before the 3rd.

The Verilator runs of the sign-off bench at commit 92c12cf passed every one of
these checks. With ``scan_mode`` set both trees run on ``scan_clk``, and in
the ``scan_mode`` phase of the ``reset_overlap`` run the first status record
reached the stream after the 3rd ``scan_clk`` edge. The bench's clocks are
not exactly commensurate, because nine
``clk_hi`` periods are 8,000.1 ps against 8,000 ps for four ``clk_dma``
periods. Each check therefore works out the expected edge from the edge times
of its own run, and accepts either outcome only where two edges fall at the
same picosecond.

Modes and constraints
---------------------

All four clocks are defined on their ports in every mode, and case analysis
chooses what reaches the two trees.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - Core tree
     - DMA tree
     - Case analysis
   * - ``func_high``
     - ``clk_hi``
     - ``clk_dma``
     - ``scan_mode`` 0, ``scan_en`` 0, low side's gate enable 0
   * - ``func_low``
     - ``clk_lo``
     - ``clk_dma``
     - ``scan_mode`` 0, ``scan_en`` 0, high side's gate enable 0
   * - ``scan_shift``
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_mode`` 1, ``scan_en`` 1, low side's gate enable 0

The switch is held with a 0 on the idle side's held enable, at its gate's
``NAND3``. In release 1.0 the gate was an integrated clock gate, whose enable
held at 1 would have passed no rising edge in the timer and left the whole core
untimed (R9). The flow's own SDC leaves ``scan_en`` free, so that shift paths
get hold repair, and only the sign-off modes set it.

Port budgets
~~~~~~~~~~~~

The outside delays below count from the mean clock arrival at the block's
registers. Drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Ports
     - Clock
     - ``func_high``
     - ``func_low``
     - ``scan_shift``
   * - ``match_*`` in
     - core
     - 355.6 ps
     - 533.3 ps
     - 4,000 ps
   * - ``record_tready`` in
     - DMA
     - 1,000 ps
     - 1,000 ps
     - 4,000 ps
   * - ``record_tdata``, ``record_tvalid`` out
     - DMA
     - 1,100 ps
     - 1,100 ps
     - 4,000 ps
   * - ``scan_in`` in, ``scan_out`` out
     - ``scan_clk``
     - 4,000 ps
     - 4,000 ps
     - 4,000 ps

The match inputs get 40% of the core period. What is left inside is 888.9 −
355.6 − 27 = 506 ps at ``clk_hi`` and 760 ps at ``clk_lo``, for a path from
the pin to the input register beside it. The stream output has 2,000 − 1,100 −
60 = 840 ps and ``record_tready`` 940 ps, both by the bottom edge. In scan
shift every port gets 40% of the scan period.

Uncertainty, derates and corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Uncertainty
     - ``clk_hi``
     - ``clk_lo``
     - ``clk_dma``
     - ``scan_clk``
   * - Setup
     - 27 ps
     - 40 ps
     - 60 ps
     - 300 ps
   * - Hold
     - 8 ps
     - 8 ps
     - 8 ps
     - 8 ps

Every mode is timed for setup and hold at SS (0.63 V, 100 °C) and for hold at
FF, with 5% derates early and late on cells and nets. The macro has only a
typical view and gets 10%, which makes its read 240 ps and its hold 55 ps.
These two figures are estimates.

Crossings
~~~~~~~~~

Each crossing and asynchronous input has ``set_max_delay
-ignore_clock_latency`` of at most 889 ps with the hold check cut:

* ``rate_select`` into both switch sides, and each side's enable into the
  other side
* ``rst_core_n`` and ``rst_dma_n`` into their synchronizers
* the Gray write pointer into the DMA domain and the Gray read pointer into
  the core domain
* the FIFO words, read in the DMA domain under the synchronized write pointer
* the clear requests and acknowledges, and each domain's reset into the other
  domain for the clear

``scan_mode`` is static and set by case analysis.

Floorplan
---------

Outline
~~~~~~~

The outline is a W × H box less a notch of 0.35 W × 0.45 H at its upper
right, which holds the neighbouring stage's TCAM. The L then has 0.8425 × W ×
H. We size it from the area of the synthesized cells and the ten macros
(10 × 8.36 × 33.6 = 2,809 µm²) at a starting utilization of 54%.

The macro's 210 signal pins are all on one edge, on M4, which runs
horizontally. The pin edge must therefore stay vertical (R0 or MY), and each
macro stands 33.6 µm tall. The foot below the notch holds two macros one above
the other, so 0.55 H must cover 2 × 33.6 µm plus room for rows and halos,
which sets the height. The utilization then sets the width. The channels
between facing macros take 10 to 20 µm, and where even the narrowest does not
fit, the box grows and the utilization falls below 54%. The outline figures
are recorded in the placement run record.

RTL freeze and the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 5892a6f. From there on an RTL change needs a reason
from a report, a review or a failing test. The outline is fixed with it.

One change was made after the freeze. The switchover runs on the final
netlist with SS delays gave a shortest ``clk_core`` low phase of 431.4 ps,
against 444 ps, because the clock gate and the ``AO222`` merge fell more slowly
than they rose (R33). The switch's gates and merge were rebuilt from ``NAND3``
stages whose rise and fall delays cancel (see *Clock structure*). The change
is in ``clock_switch``, ``switch_gate``, ``clock_merge`` and ``clock_mux``, and
is recorded with each attempt's figures in *Clock switch duty cycle* in
``runs/``. The changed cells would size the box 0.378 µm wider, so the flow
takes the frozen box from its settings and the outline stays that of release
1.0.

The 1.25 GHz grade changed its own copy of the RTL in release 1.2.1, for the reason that
its drain record gives: the all-idle timeout drain missed the testbench's bound of 16
passes at 800 ps. That sweep pace is in ``sweep_timer``, ``sweeper``, ``bank_slice``,
``flow_counter`` and the package, and the locked RTL of releases 1.0.1 and 1.1 is
unchanged. The grade keeps the slot, outline and pins of ``flow_counter``.

Release 1.3 changes the grade's RTL again, in ``sweep_timer``, ``timeout_queue``,
``flow_counter`` and the package, for the pace of section *Pacing*. The queue gains two
outputs to the timer (``near_full`` and ``popped``). The change is made in metal only on
the routed database of release 1.2.1 (*Plan of the release 1.3 metal-only change*). The
row order, one update per core cycle, the accumulate loop, the bank write within 8 cycles,
the queues of 32, the FIFO of 8, the records and their order rules, and every port are
unchanged.

Releases 1.0.2, 1.1.1, 1.2.2, 1.3.1, 1.4.1 and 1.5.1 lay out the six configurations
again with the pins of section *Pins*, and change no RTL. This specification names a
feature by the release that brought it, and the feature holds in the later releases of
its configuration.

At 10 banks synthesis gives 21,661 cells. After the scan swap they take 4,029
µm², and with the macros 4,029 + 2,809 = 6,838 µm². At 54% the L needs
6,838 / 0.54 = 12,663 µm² of core. The foot sets H and the L's area sets W:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Box (die), W × H
     - 119.556 × 130.140 µm
   * - Die area (the bounding box), and the specification's goal
     - 15,559.02 µm², at most 15,560 µm²
   * - Core box (die less the core margin)
     - 117.396 × 127.98 µm, 15,024 µm²
   * - Notch
     - from (77.760, 71.820) µm to the upper right corner, 41.796 × 58.320 µm
   * - L core area
     - 12,694 µm²
   * - Starting utilization
     - 54.1% (cells, taps and macros over the L core)

The banks 8 and 9 stand under the far head pair, because a third pair in the
head widens the box to 145.5 µm and drops the utilization to 44%. Macros sit on
rows where their pins lie on the M4 tracks and between two M5 tracks. The
runs that decided this are recorded in the placement run record and in the
record of the first pass through routing.

Macros and channels
~~~~~~~~~~~~~~~~~~~

* Banks 0 to 3 stand in the foot as two facing pairs, one above the other. In
  each pair the left macro is MY and the right R0, so the pin edges face
  across a shared channel.
* The other six banks stand in facing pairs of the same kind in the head,
  along its top edge or stacked below a pair there, as close to the notch's
  inner corner as the channels allow.
* The middle of every pin edge lies within 110 µm of the inner corner, counting
  the x and y distances together.
* Each channel holds both banks' read-address, data and write registers, their
  decoders and encoders, and their sweepers.
* The update core (input register, hash, bank mux, forwarding, accumulate)
  sits at the notch's inner corner.
* The queues and the FIFO's write side fill the body below and to the left of
  the update core. The FIFO's read side and the output register sit near the
  bottom edge, by the record pins.

Pins
~~~~

With the notch at the upper right, the L has two whole outer edges. The left
edge (130.140 µm) is the long outer edge and the bottom edge is the far outer
edge.

* The match bus enters on the notch's vertical edge near its inner corner,
  facing the neighbouring stage.
* Clocks, ``rate_select``, resets and scan are on the left edge, where the
  chip's clock trunk runs. The group ends a macro halo below the lowest macro
  on that edge, as near to centring ``clk_hi`` on the L's centroid height as
  that allows.
* The record stream leaves on the bottom edge toward the DMA spine, centred on
  the L's centroid along that edge.

The clock group takes the long outer edge as the requirements ask, and the
record stream takes the only other whole outer edge, so that the 66 stream
pins and the FIFO's read side stay clear of the clock switch and the top can
run its clock trunk and its DMA spine along different edges of the block.
The floorplan check fails any clock, reset, ``rate_select`` or scan pin off
the long outer edge and any record pin off the far outer edge. The order and
places along each edge are given in *Integration notes*, section *Pins*.

Clock root
~~~~~~~~~~

The clock switch and test mux are placed at the left edge beside ``clk_hi``,
and a trunk runs from there to the L's centroid, from where the tree spreads
to the corners. The centroid is derived in the placement run record, and the
arrivals of each layout's tree are given in *Integration notes*.

Notch, layers and supply
~~~~~~~~~~~~~~~~~~~~~~~~

* The notch has a hard placement blockage and routing obstructions on M1 to
  M7. It is kept for the neighbouring stage's TCAM.
* Every row whose top edge reaches the notch floor stops at the notch side, the
  foot's top row included. That row's top rail lies on the notch
  floor, where the M5 straps end, so over the foot it would meet no strap and
  feed its cells along the rail from the head.
* Signals route on M1 to M7. Clock nets use M5 and M6, with the wire RC set to
  match for the tree.
* The power grid's top straps and the supply pins are on M7. The top's M8
  straps cross them, and those crossings are the IR feed points.

Macro clock and hold
~~~~~~~~~~~~~~~~~~~~

A macro's ``rclk`` and ``wclk`` load 25 fF each. On a leaf buffer they would
break the 60 ps clock slew limit and shift the leaf's flops by about 14 ps
(R13). Each clock pin therefore gets a driver of its own in the channel beside
it, added after the tree is built. The driver's feed is chosen by timing among
the input net of the nearest leaf and the input nets of the buffers above it
that stand within 25 µm of the pin, aiming at 25 ps ahead of the leaf's flops
at FF. The register file
asks 50 ps of hold on every input at every corner, against 46 ps of
clock-to-output and inverter from a write register. A feed from higher up the
tree would hang long wires on the trunk, so the lead reached is a few ps at
most, and hold repair puts about one small hold cell on each register-file
input (503 cells on the layout of release 1.0, *Hold-fix recovery* in ``runs/``).
These figures rest on the register file's typical-only view.

Budgets
-------

Setup
~~~~~

At ``clk_hi`` a path has 888.9 − 27 ps uncertainty − about 20 ps clock OCV
after pessimism removal = 842 ps. The flop's clock-to-output and setup come
out of that, and the 5% derate out of the rest.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flop Vt (``SDFHx1``)
     - Clock-to-output and setup
     - Logic and wire at ``clk_hi``
     - Logic and wire at ``clk_lo``
   * - RVT
     - 144 ps
     - 665 ps
     - 1,076 ps
   * - LVT
     - 106 ps
     - 701 ps
     - 1,112 ps
   * - SLVT
     - 85 ps
     - 721 ps
     - 1,132 ps

We estimate the select stage at 600 to 640 ps at LVT, which does not fit RVT
flops. Flops are LVT, and the select and accumulate paths use LVT or faster
cells. The accumulate loop needs a parallel-prefix adder (about 500 ps at
LVT), since a ripple adder of full adders takes about 1.6 ns. ``clk_lo`` has
more than 400 ps in hand on every path.

Clock insertion
~~~~~~~~~~~~~~~

The core tree may take 380 ps from the ``clk_hi`` or ``clk_lo`` pin to the
registers, in both modes, with skew of 80 ps or less.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - SLVT
     - LVT
     - RVT
   * - Port buffer, switch and test mux
     - 85 ps
     - 105 ps
     - 141 ps
   * - Trunk and tree
     - 285 ps
     -
     -
   * - Margin
     - 10 ps
     -
     -

Only SLVT leaves the tree enough time to reach the far corners of the L from
the root at the left edge beside ``clk_hi``. The root, trunk and tree buffers
are therefore SLVT (about 700 cells). The DMA tree may take 350 ps with 80 ps
skew. It has only the test mux at the left edge and the small DMA domain by
the record pins on the bottom edge.

SLVT share
~~~~~~~~~~

SLVT may be used on at most 25% of the cells, counted at the actual cell
count. At the 21,628 cells of the synthesized block that is about 5,400, of
which the clock tree takes about 700, which leaves about 4,700 for critical
paths.

Power
~~~~~

Each macro is taken as 3 mW at 1.125 GHz with both ports active every cycle,
30 mW for ten. The platform's Liberty gives each clock pin 1.345 pJ an edge,
which is 2 pins × 2 edges × 1.345 pJ × 1.125 GHz = 6.1 mW a macro. The flow
and sign-off therefore read a copy of that Liberty, made at build time with
the internal power set to zero, and add the specified 3 mW (R14). Before the
RTL we estimated the logic at 25 to 35 mW. The sign-off power check of the
record run of release 1.0.2 gave 39.8 mW on the ``func_high`` workload, 9.8 mW
of it logic. All of these are estimates, since the
macro has only a typical model.

IR drop
~~~~~~~

The limit is 2% per rail (14 mV at the typical 0.7 V), and it is the block's
own. The requirements share the IR limit out between the levels of a hierarchy
that the project builds. ``flow_counter`` is flat, a single level, so the whole
2% is its budget. Its drop is measured from its own M7 feed points, where the
top's M8 straps cross the block's M7 straps, to every cell. The drop in the
top's M8 and M9, from the bumps to those feed points, is the top's budget, and
the integration notes give the feed-point pattern that our figure assumes. At
39.8 mW the block draws about 57 mA per rail.

Size
----

The requirement estimates about 50,000 cells and accepts 6 to 10 banks, so we
synthesized the whole RTL for three bank counts before choosing. Each bank
adds a macro, a bank slice and a leg of the bank mux, while the queues and the
FIFO stay the same. The counts below leave out the macros.

.. list-table:: Synthesis results
   :header-rows: 1
   :widths: 50 25 25

   * - ``NUM_BANKS``
     - Cells
     - Registers
   * - 6
     - 18,131
     -
   * - 8
     - 20,646
     - 7,210
   * - 10
     - 23,640
     -
   * - 10, constant record registers removed
     - 21,628
     - 6,649

Ten banks come nearest the estimate, and we set ``NUM_BANKS`` to 10. The block
is still far below 50,000 cells. We neither pad the design nor cut its
function to close the gap. The run record *First synthesis and the bank
count* explains the gap and describes the registers that were removed.

Core chains hold at most 900 flops (the limit is 1,000) and the DMA domain has
a chain of its own. At 10 banks about 6,560 core flops and 81 DMA flops go on
chains, so eight core chains and one DMA chain are needed, and ``SCAN_CHAINS``
is 9. The chains are stitched by location after global placement and ordered
again after the clock tree. The first order gives each chain a horizontal
strip of its domain's flops, walked in bands from the left edge, where the scan
ports are, in alternating directions. The second keeps each chain's flops and
makes the flops of one leaf buffer neighbours, so that a scan link sees the
skew of one leaf net only.

Known risks
-----------

The four risks of the requirements are met where the plan places them.

* The bank read mux and write-data fanout turn the notch corner (section *Macros and
  channels*).
* The accumulate loop takes one cycle (section *Setup*).
* An update reaches its bank write within 8 cycles of the input register (section
  *Verification*, update write bound).
* One tree behind the clock mux meets skew and insertion in both modes (section *Clock
  insertion*).

The 1.25 GHz grade adds its own. In release 1.2.1 the all-idle drain held its 16 passes
only while no eviction records shared the stream, and with a host that reads and clears
each flow as its timeout arrives it took 19.9 passes at 800 ps. Release 1.3 closes that
risk at 11.1 passes at 800 ps and 12.4 at 888.9 ps (section *Late sweeper records*).
What remains in release 1.3:

* Bunched free slots (R54, open). With all 128 free slots of a bank in cycles 0 to 127
  and records owed, the pace waits on the stream and the bank reaches only about row 86
  by cycle 127. The pace unit bench measured 8 of 19 passes late in 10 periods, the
  longest 2,263 cycles. Release 1.1 ends such a pass near cycle 134 by refusing records.
  The windowed upstream rule of section *Pacing* does not hold there, and the figure is
  measured only.
* Short stream window (R57, open). At a ``SWEEP_PERIOD`` that is not a multiple of 32 the
  window that starts at a pass start is ``SWEEP_PERIOD`` mod 32 cycles long. If no record
  leaves in it, ``stream_moving`` falls while the stream moves. A probe with a sink of one
  word every 20 cycles saw rows 32 to 34 refused 22 times in 12 passes at a period of
  2,212, and no refusal at 2,200 or 2,208. The refused rows are visited again on the next
  pass, and no pass ran late.
* Slower sinks are measured only, with no bound (*Record-path pace of release 1.3*). A
  sink that takes a word on every other ``clk_dma`` cycle gives a drain of 9.4 passes at
  800 ps and 9.5 at 888.9 ps, and 13.1 and 11.5 with host clears. A sink that stalls stops
  the stream, the pass runs on and refuses the rows that find the queue full, and the last
  timeout comes later. No record is lost.
* Queue margin (R59). At the threshold of 25 the queue peaks at 31 of 32 while the stream
  moves, a margin of one record. The threshold is the largest that leaves no refusal.

Eight-bank derivative
---------------------

Release 1.4 (``flow_counter_8bank``) is release 1.3's function at the base clocks with
eight banks, for area and power. Everything not named here is as in the sections above:
the ports, the modes, the clocks (``clk_hi`` 888.9 ps, ``clk_lo`` 1333.3 ps, ``clk_dma``
2000 ps, ``scan_clk`` 10 ns), the constraints and budgets, the counts-left bit of release
1.1, the record-path pace of release 1.3 with its constants, the queues of 32, the FIFO of
8, the records and their order rules, one update per core cycle, the one-cycle accumulate
loop and the bank write within 8 cycles.

* **Banks and hash.** ``NUM_BANKS`` is 8, with bank = f[2:0] xor f[5:3] xor f[8:6] and
  row = f[9:3] (section *Hash*). Every row of every bank holds exactly one of the 1,024
  flows, and every 10-bit index has a place. A pass still visits 128 rows in every bank, so
  the full-load sweep bound stays 2,055 cycles.
* **Drain.** The timeout queue grants one timeout a row in a pass, and each row holds eight
  flows, so an all-idle drain takes at least eight passes. At its own clocks the bench
  measures 7.9 passes from the flows going idle, 9.1 with a host that reads and clears
  each flow as its timeout arrives (8.5 in the sign-off's run of ``host_clears``), and a
  timeout queue peak of 29 of 32 (``make derivative-timeout-drain`` and
  ``derivative-drain-figures``). *Interface*, section *Sweep visits*, gives the worst drain
  with ``clk_hi`` and ``clk_dma`` off nominal. The longest pass is 2,048 cycles with the
  sink full, half-rate, on every 12th cycle, stalled and in DMA reset, at full load, and at
  most 1,567 cycles at zero load.
* **Outline.** A 105.192 × 130.140 µm box less the notch, which keeps the neighbouring
  TCAM's 41.796 × 58.320 µm whatever the box. The foot's two stacked pairs set the height
  as in release 1.0.1, and 54% starting utilization over the first synthesis (scan flops
  and spare cells included) and the eight macros set the width. The die area is
  13,689.7 µm², 12.0% below release 1.0.1's, and the L 11,252.2 µm², 14.2% below. The
  outline and the derivative's RTL were frozen once its first full pass was routed
  (e37156c).
* **Macros.** Banks 0 to 3 stand in the foot as in release 1.0.1. Banks 4 to 7 stand as
  two facing pairs stacked against the head's left edge, which leaves the inner corner to
  the input register and the update core. The farthest pin edge is 93.9 µm from the
  corner.
* **Pins.** The pins are on the edges and layers of ``flow_counter`` and in its order. The match
  pins keep their places relative to the notch's inner corner, and the clocks, resets and
  scan keep their places on the left edge, because the lowest macro there stands at the
  same height. The record stream is centred on the narrower L's centroid along the bottom edge,
  at x = 39.372 to 51.852 µm.
* **Spare cells.** 216 in six clusters of 36, by the head's two channels, the foot's
  channel, the update core, the record path and the eviction queue, tied off and kept off
  the chains as in the grade.
* **Testbench.** The sign-off takes the slow-sink run (``sweep_sink +sink=half
  +sink_every=12``) in place of ``sweep_bound`` (R64), so that the floor mutant is caught
  among its twelve. ``sweep_bound`` runs in ``tb/run_bench.sh``. With eight banks
  ``sweep_sink`` traces three passes instead of four, since a row owes seven timeouts, and
  ends a pass at the last row, which every bank's idle flows now reach. In the sign-off's
  mutant draw of the derivative, mutants 1 and 100 survive. They are the two faults that
  survive in the release's draw as mutants 2 and 99 (section *Verification*).

The derivative's first layout is set against release 1.0.1 in *Layout of the eight-bank
derivative*.

Power recovery of the derivative
--------------------------------

Release 1.5 (``flow_counter_8bank_lp``) is release 1.4 with clock gates on the registers
that hold, laid out anew in release 1.4's slot. Its ports, modes, clocks, constraints,
budgets, outline, macro places, pins and feed points are release 1.4's, and every output
port carries the value that release 1.4 gives in the same cycle for the same stimulus.

* **Gates.** Nine kinds of gate, 65 in all, each through the ``clock_gate``
  wrapper: in each bank slice the read row (enabled by ``update_read || sweep_read``), the
  data register (``read_done``) and the write register (``result_here ||
  sweep_load``); in each sweeper the pass state (``reset || clearing || sweep_read ||
  pass_start``), the cancel history's rows (``port_update`` or a valid row still inside),
  the first three pipeline stages (``sweep_read || port_valid || read_valid``), the check
  stage (``data_valid``) and the decide stage (``check_valid``); and the configuration
  registers (``reset || config_write``). They clock 2,634 of the 6,017 registers.
* **Enables.** A gate is enabled by the condition that loads its registers at the next
  edge, that is the next value of the valid that qualifies them, never the valid that
  they hold. A group with a synchronous reset has its gate opened by that reset. The
  valids, the update pipeline's stages and the accumulate loop, which load every cycle at
  full load, stay on the free-running clock. The register files' clocks are not gated.
* **Test.** Each gate's test enable is ``scan_en``, so every register shifts in
  ``scan_shift`` and the chains are release 1.4's.
* **Tree.** The clock tree is built through the gates, each placed by the registers that
  it clocks. ``clk_core`` keeps its limits of 80 ps of skew and 380 ps of insertion, the
  gates' delay included.
* **Sizing.** The routed layout's cells are downsized or moved to a higher threshold only
  with the slack beyond its own worst setup slack at SS.
* **Testbench.** The bench is release 1.4's, patched. The slow-sink run among the
  sign-off's twelve also makes ``sweep_bound``'s two checks (pass starts within 24 cycles
  of ``SWEEP_PERIOD`` under load, and the last bank granted again alone), closing R64, and
  traces a partly loaded bank's free read slots to the end of a pass and one bank starved
  past a pass start. ``cancel`` checks the cancel window by distance with an exact age, and
  ``ecc`` injects double-bit errors into empty rows around their visit. The workload run
  counts each gate's pulses against the accesses that load its registers, so a gate held
  open fails. A netlist run counts no pulses and says so. In the sign-off's mutant draw of
  release 1.5, mutant 102 survives: it is the reset of bank 5's read enable, mutant 99 of
  release 1.0.1 (section *Verification*).

Release 1.5's first layout is set against release 1.4 in *Power recovery of the
derivative (release 1.5)* among the run records.

Verification
------------

* **Reference model.** The model and its trace checker are described below.
* **Murphi models.** The update pipeline model and the record path model are
  described in *Model checking*, with what they leave out. Each counterexample
  is also a testbench case.
* **Testbench runs.** The self-checking testbench is written from this
  specification, not from the RTL. Each run below is chosen with
  ``+test=NAME``, and all runs together take less than 40 s.
* **Update write bound.** Every testbench run asserts that each update
  reaches its bank write within 8 core cycles of the input register. The
  testbench matches each update to the macro write of its bank and row and,
  where it knows the counts exactly, to the entry it expects. Every run
  measured 7 cycles in the Verilator runs of the sign-off bench at commit
  92c12cf. The option ``+write_bound=N`` changes the bound.
* **Switchover simulation.** Both directions with sweeps and record output
  running. It passes when no ``clk_core`` phase is shorter than 444 ps, no
  update is lost against the reference model and the switch completes within
  16 ``clk_lo`` cycles. Its record is handed over.
* **Scan shift simulation.** A pattern is shifted through every chain of the
  final netlist in ``scan_shift``.
* **Four-state run.** A short run in the simulator in which no control output
  is unknown after reset.
* **Gate-level runs.** Sign-off runs the same testbench on the netlists, from
  a random start state.

The results of these runs are kept in the run records.

Two mutants of the sign-off draw survive every run, in release 1.0.1 and in the
patched copy of release 1.1. By the reasoning below neither changes what reaches
a port, so no test can catch them. No proof of that was run, because the sign-off
command's proof cuts the register file out.

* Mutant 2 loads bank 5's parity flag in every cycle instead of only after a
  read. The register file holds its read data until the next read, so the flag
  is loaded again with the same value, and no port shows the change.
* Mutant 99 drops the reset of bank 5's read enable. During a core reset the
  sweeper is clearing and no update reads, so the enable is loaded with 0
  anyway. Only its value in the first cycle of a reset differs, and the data
  register that it loads is not read until the clear has ended.

Reference model
~~~~~~~~~~~~~~~

The reference model is written in Python from this specification and works at
the level of transactions. It holds the table, the entry rules, the records,
the configuration registers and drop counts, the sweepers' aging and
timeouts, the stream header and the host's totals.

A trace checker replays the match words that the testbench prints and checks
the record stream against the model. Where an outcome depends on queue
occupancy, it takes the outcome that the stream shows. It accepts a full-queue
outcome (a saturated counter, a refused read-and-clear, a status record not
queued) only when records not yet seen on the stream could fill the queue. At
the end it checks each flow's host totals against what the testbench sent,
exactly unless a saturate flag or an uncorrectable record was reported.

Counts that the testbench sets through the macro appear in the trace as a line
``TRACE PRELOAD <ps> <row> <delta>``. The delta holds bytes in bits 31:0 and
packets in bits 51:32, and it applies to every bank's entry of the row. The
checker adds it to the model's entries of that row, fails when a preloaded bit
is already set in one of them, and counts the preload as sent for the host
totals.

The model leaves out:

* cycle timing and queue occupancy
* the order between the two queues
* the exact age of a flow that could already have timed out
* the cycle in which a sweeper reaches a row
* records lost when a core reset clears the queues
* clock switching, scan and the ECC code itself

Testbench runs
~~~~~~~~~~~~~~

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``workload``
     - full load with one free slot in 16 and random flows, prints
       ``FIGURE update_rate_pct`` (at least 93.75), gives the activity for
       power, and ends with every flow idle (R17)
   * - ``sweep_bound``
     - every update to one bank at full load, times the longest pass from
       timeout records with ``AGE_LIMIT`` 1, prints ``FIGURE sweep_cycles``
       (at most 2,200)
   * - ``overflow``
     - byte wraps from traffic with 1 and 0 credits, then a packet wrap with
       a credit and double wraps with 2, 1 and 0 credits from counts
       preloaded through the macro (credits used up by holding
       ``record_tready`` low), saturate, a refused read-and-clear, sweeper
       errors with the eviction queue full, host totals. The whole run is
       traced, bulk phase included, so the trace checker replays it.
   * - ``read_clear``
     - back-to-back read-and-clears until refused, the refused count, a polled
       flow that still times out (R1, R20), and the credit returned by a word
       taken from a full FIFO, checked to the exact core edge
   * - ``cancel``
     - updates and read-and-clears around sweep visits at every offset from
       −5 to +5
   * - ``ecc``
     - scrub of single-bit errors, double-bit errors found by an update, a
       read-and-clear and the sweeper, one error record for a burst, no credit
   * - ``reset_core``
     - core reset alone in mid-traffic with ``record_tready`` low and high, an
       access in the first cycle after, status record contents. The first word
       taken after ``rst_core_n`` rises and the first word counted after it
       falls are checked to the exact core edge.
   * - ``reset_dma``
     - DMA reset alone in mid-traffic, the word presented again, no loss or
       repeat
   * - ``reset_overlap``
     - short overlaps of both resets in both orders, and both held long. In
       the race cases the bench predicts from the edges whether the FIFO is
       cleared. The drop count is checked to restart at its exact edge after
       a long overlap and after a DMA reset shorter than the clear handshake.
       A last phase raises ``scan_mode`` while both resets are held, runs
       traffic with both trees on ``scan_clk`` and checks every record.
   * - ``config``
     - stage identifier, period clamp, ``AGE_LIMIT`` lowered in traffic and 0,
       reserved type, out-of-range index (6 and 7 banks only), status request
   * - ``random``
     - random mix with ``+seed=N``. An odd seed adds a DMA reset in traffic.
       An even seed switches to ``clk_lo`` and back, and checks that a word
       at the 2nd edge of the new clock after the old clock's 2nd edge is not
       taken and one at the 3rd is.
   * - every run
     - the first status record checked to the exact edge on both clocks, and
       every update write checked against the write bound

The testbench of release 1.1 is part of the ECO patch and adds the counts-left
bit of timeout records. Every run predicts the bit of each timeout from the
flow's counts, and accepts either value only when the counts changed while the
visit could have been taking place. Directed cases print their bit:

* ``read_clear``: a timeout after traffic (1), and after a read-and-clear with
  no traffic since (0)
* ``overflow``: a timeout of a saturated entry, once with counts and once with
  both counts wrapped to zero (1 each)
* ``ecc``: a timeout at a visit that corrects a flipped bit of a zero packet
  count (0), and one at which the flipped bit would have hidden the entry's
  only packet (1)

The unit bench of the pipeline preloads entries with bytes alone, packets
alone, saturate alone and zero counts, and flips count bits in four more, so
that each term of the bit decides it once.

The testbench of the grade's release 1.3 is part of its test patch and adds two runs:

* ``host_clears``: the workload's all-idle drain with a read-and-clear for each flow as
  its timeout arrives, held to 16 passes (``FIGURE host_clears_drain_passes``). Its load
  also switches the core to ``clk_lo`` and back, as ``random`` seed 2 does.
* ``sweep_sink``: every row of all banks but the last owes a timeout, and the last bank
  takes every update in 15 cycles of 16. The bank's writes time each pass (``FIGURE
  sweep_cycles``, at most 2,200). ``+sink=full``, ``half``, ``stall`` or ``dma_reset``,
  ``+sink_every=N`` and ``+zero_load`` choose the sink and the load.

The sign-off takes twelve runs at most. For release 1.3 it takes the release's twelve with
``host_clears`` in place of ``random`` seed 2, whose clock switch ``host_clears`` now
makes. ``tb/run_bench.sh`` runs all 23 (the release's fifteen, ``host_clears`` and seven
of ``sweep_sink``), and ``make grade-eco-timeout-drain`` runs it at 800 and 888.9 ps.

In the sign-off draw of release 1.3, mutants 2 and 101 (99 of the release) survive as
above, and so does mutant 19, which holds the pace's floor off. The ``sweep_sink`` run
with a sink on every 12th ``clk_dma`` cycle catches mutant 19 (a pass of 2,719 cycles),
but it is not among the sign-off's twelve.

Its corrected-count case in ``ecc`` waits ``NUM_BANKS`` + 1 passes for the two timeouts
instead of 6, because a row holds up to ten idle entries and the queue grants one a pass
(R50). With that window and the pace of release 1.3, every row from 0 to 102, forced with
``+ecc_row=N``, passes at seeds 1 to 4 and both clocks, which closes R41.
