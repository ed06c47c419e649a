Model checking
==============

We check two Murphi models with Rumur before the RTL settles. The first
follows the update pipeline of one bank cycle by cycle. The second covers the
record path from the queues to the stream port, both resets, and the clock
switch. ``make model`` builds and runs both outside CI. Each verifier runs on
four threads and must finish within five minutes. Any error trace, deadlock,
crash or time-out fails the target.

Update pipeline
---------------

The model holds one bank with the eight edges of the pipeline (input, issue,
read, data, select, accumulate, return, write) and every register they imply.
Every cycle a free choice puts an idle slot, an update, a read-and-clear or an
operation on another row into the input register.

* Forwarding follows the specification. At the select edge an operation
  compares its row with the loop register and three history registers, which
  then hold the results of the operations two to five places ahead. The
  equal-entry compare with the operation one place ahead is registered there
  too, and the loop result wins at accumulate. The youngest match wins, and a
  hit masks the macro word and its uncorrectable flag.
* The macro returns the old word with a double-bit error when a read meets a
  write of the same row at one edge. A ghost flag marks such a word.
* The sweeper may take any read slot that the issue stage leaves free. It reads
  at t, decides at t+3, commits at t+4 and writes at t+5. It is cancelled when
  an update or read-and-clear of its row reads from t-5 to t+5. The early side
  is compared at the sweep read against the five reads before it, and the late
  side against the row loaded into the read address register at edges t to
  t+4. A timeout or uncorrectable record is granted or refused freely.
* The accumulate stage sees 0, 1 or 2 free eviction credits, chosen freely for
  each operation, and applies the overflow and uncorrectable rules of the
  specification. Packet lengths are 1 or 3 bytes.
* One single-bit or double-bit error may be injected into the stored word at
  any time.

Counters are cut to 2 bits of bytes, 1 bit of packets and 1 bit of age, with
an age limit of 1. A ghost ledger holds, for the tracked row, the true count
less what the host has been told by records, in twice the counter range, so
a lost or repeated overflow record shows. A saturated entry or an error record
sets the ledger again, since the host knows about those counts.

The model checks these properties:

* Every accumulate result and every sweep write carries exactly the counts of
  the operations before it, taken in input order, unless saturate is set.
* The stored word agrees with the ledger whenever no result for that row is
  between accumulate and write.
* No word that met a same-row write at its read is used by an update or by a
  sweep operation that is not cancelled.
* The macro never sees two reads or two writes at one edge, and no state is a
  deadlock.

Record path
-----------

The model has three parts that share no state, and Rumur explores them from
separate start states instead of as a product.

Queues. The eviction queue is cut to 3 slots and its credits start at 3. The
accumulate stage creates 0 to 2 records a cycle within its credits, the return
stage pushes them one edge later, and each pop returns a credit one edge after
that. Two sweepers request timeout queue slots (cut to 2) every cycle if they
like. The queue grants at t+4 in round robin while the registered count plus
the registered grant leaves a slot, the bank registers its commit at t+4, and
the queue writes at t+5 on grant and commit. The arbiter alternates between the
two queues into a FIFO whose full flag is a free input. A core reset may come
at any time.

FIFO and resets. The FIFO has 2 slots and pointers of 3 bits. Pointers are
modelled as binary counters because a Gray pointer changes one bit, so a
synchronizer samples either the old or the new value. Every crossing has two
flops on the receiving clock: the pointers, each domain's reset into the other,
and the clear request and acknowledge. One to three core edges fall between two
DMA edges, which covers both core clocks against ``clk_dma``. A word may be
written whenever the write side allows it, from 16 core cycles after a core
reset. The sink takes a presented word or not at every DMA edge. Both resets
toggle freely once power-up is over. At power-up the pointers and the
handshake flops start at any value, and both resets are held until the first
clear.

The clear follows the specification. The read side requests while it is in
reset and sees the core reset, zeroes its pointer and holds the request until
the acknowledge is seen. The write side zeroes its pointer and acknowledges on
every edge that it sees the request. Reads wait until the acknowledge has been
seen and has dropped again, and writes wait while the request or the
acknowledge is up.

Clock switch. Time advances in steps of 111 ps, so ``clk_hi`` has 8 steps and
``clk_lo`` 12. Either low phase may last one step longer once a period, which
lets the clocks drift against each other, and two rising edges in one step are
taken in either order. Each side has its two synchronizer flops on its own
rising edge and a clock gate latch that follows the enable in the low phase.
All switch flops and both phases start at any value.

The model checks these properties:

* The eviction queue and the timeout queue never overrun, and credits, records
  in flight, queued records and returning credits always add up to the depth.
* The timeout queue writes the record of exactly the operation that the bank
  commits.
* The sink receives consecutive word numbers, so no word is lost or repeated. A
  clear may drop only words written before the last core reset.
* ``record_tvalid`` is low in DMA reset, and a presented word stays on the port
  until it is taken, except in DMA reset. A clear never starts with a word
  presented.
* When no clear is in progress the pointers enclose exactly the words not yet
  taken.
* The FIFO and the queues can always drain (a Rumur liveness property).
* Once settled, the two clock gate latches are never open together. The switch
  settles from any start state and completes within 16 ``clk_lo`` cycles of a
  change of ``rate_select``.

Results
-------

``make model`` on the build machine, four threads each:

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - update pipeline
     - 3,079,296
     - 29,945,344
     - 74 s
     - no error
   * - record path
     - 695,676
     - 5,726,831
     - 30 s
     - no error

The update pipeline gave no counterexample against the specification. The
record path gave the cases below. The first of them came from an untimed first
version of the switch, the others from the clear handshake as we first wrote it,
with both sides able to start a clear as the architecture first proposed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case
     - decision
     - covered by
   * - Switch, untimed clocks. Two ``clk_hi`` edges fall inside one ``clk_lo``
       high phase, and the high side opens while the low gate still passes a
       pulse.
     - Not possible in silicon. The high gate opens at least 1.5 ``clk_hi``
       periods after the low enable falls, and the low gate closes half a
       ``clk_lo`` period after it. The switch is checked with timed clocks.
     - model only
   * - Switch, ``rate_select`` changes back after the high side has closed and
       before the low enable rises. Both sides request and both gates open.
     - ``rate_select`` must not change again until the switch is complete
       (*Interface*, section *Clock switch*). The worst switch in the model
       takes 4 ``clk_lo`` cycles.
     - switchover run, with a check that the select holds
   * - Clear, power-up. Request and acknowledge flops start high, so the write
       side sees a request with its acknowledge already up and never zeroes
       its pointer, while the read side does.
     - A side zeroes its pointer on every edge that it sees a request, and the
       acknowledge is recomputed every edge. No flag remembers a finished clear.
     - power-up run from a random start state with both resets held
   * - Clear, both sides may request. An acknowledge left from the last clear
       takes a new request at once, the request reaches the other side as a
       short pulse, and that side zeroes its pointer after writes have started
       again.
     - A request rises only while the answering acknowledge is low and is held
       until that acknowledge is seen.
     - two overlapping reset pairs back to back
   * - Clear, both sides may request. The read side acknowledges its own
       request, and the write side takes that as the answer to its request.
     - Each acknowledge answers only the other side's request. Only the read
       side starts a clear in the specification, which removes the case.
     - as above
   * - Clear, resets close together. The core reset ends, and a DMA reset starts
       while the read side still sees the core reset through its
       synchronizer. The read side starts a clear, and a word that the core
       writes 6 core cycles after its reset is flushed.
     - Writes wait 16 core cycles after a core reset. The model needs at
       least 7. The words written before the core reset are flushed in this
       case, as for overlapping resets.
     - core reset, then a DMA reset within two ``clk_dma`` cycles of its end,
       with records right after the table clear

Decisions taken in the models
-----------------------------

* Every update and read-and-clear writes its result at edge 7, a refused
  read-and-clear included, so every history entry is a real result.
* The loop hit masks the uncorrectable flag in the same way as a history hit.
* The fourth history register never decides anything. The model gives the same
  states with four registers compared at the select edge as with three.
* A sweep operation that is not cancelled writes back what it read, corrected
  and aged, whenever it needs no record or its record was granted. Writing
  unchanged words too checks more than writing only changed ones.
* An uncorrectable entry found by an update with no credit restarts from this
  packet and sets saturate (R22).
* A read-and-clear of a saturated entry reports the counts with the flag, and
  the host takes the entry as known again from then on.
* The timeout queue counts its registered fill and the registered grant when it
  grants. A pop or a cancelled commit in the same cycle does not free a slot.
* A word presented on the stream is never withdrawn by a clear. The request
  rises only in DMA reset, when the output register is already empty.

Checks seen to fail
-------------------

Each property was seen to fail on a copy of the model with one rule broken.

.. list-table::
   :header-rows: 1

   * - change
     - error found
   * - forwarding from two history registers instead of three
     - collision word used as data
   * - cancel window from t-4 instead of t-5
     - collision word used by the sweeper
   * - cancel window to t+4 instead of t+5
     - collision word used as data
   * - double wrap with one credit keeps the packet count without a record
     - packet count lost or repeated
   * - two records debit one credit
     - credits balance
   * - grant without counting the registered grant
     - timeout queue overrun
   * - DMA reset moves the read pointer to the write pointer it sees
     - pointers agree after a clear
   * - write side zeroes its pointer only in its own reset
     - pointers agree after a clear
   * - writes wait 6 core cycles after a core reset
     - word written after the core reset was flushed
   * - ``rate_select`` may change at any time
     - no overlap of clock enables
   * - switch allowed 3 ``clk_lo`` cycles
     - switch takes too long

The first version of the queue part computed the free slots after the write of
the same edge. The grant change above then passed, and we corrected the model.

What the models leave out
-------------------------

* Only one row of the update model carries counts. The other row's operations
  hold the read port, slots and tags but no data, and its sweeps are left out.
  A free slot that the sweeper leaves unused stands for a sweep of another row.
* One sweep operation is in flight at a time. With 128 rows a pass never reads
  one row twice within six cycles, but two rows would.
* The update model injects one bit error per run and has no liveness property.
  Values that no later compare can read are dropped from the state, and a
  wrong drop would show as a read of an undefined value.
* Configuration writes, status records, the stream header and the hash are not
  modelled. The queues and the FIFO are checked apart, and the records that
  reach the FIFO are free inputs there.
* The record path model starts once both reset synchronizers have filled. The
  first two edges after power-up, when no reset has reached the logic, are not
  covered.
* The switch model checks enables and latches, not the glitch-free shape of
  ``clk_core`` or the 444 ps phase limit, which the switchover run measures.
* Clock ratios are bounded by counting edges. Real delays, metastability
  beyond the old-or-new sample, and scan mode are not modelled.
