Design review
=============

The plan was reviewed before design work, against the requirements and the
plan alone. The review worked concrete cases through it, recomputed its
budgets and kept only faults that it could show. Every finding was accepted
and the specification carries the fix. R21 to R25 came from a second reading
of the plan, and their fixes replace parts of R4, R5, R6 and R8. R35 to R40 came
from the review of the release 1.1 change (the counts-left bit of the timeout
record), which was given the requirements, the plan and the change before its
RTL was written. R41 to R51 came from the review of the release 1.2.1 change (the
sweep pace of the 1.25 GHz grade), which was given the specification, the drain
record and the change as a diff before it was committed, and which ran the
testbench, the unit benches, synthesis and a scratch bench of one sweeper. R52 to R55
came from a review of the release 1.3 plan (the pace that waits on the record path), and
R56 and R57 from the review of the change itself, which was given the requirements, the
specification, the RTL patch and the plan of the metal-only change before the RTL was
committed, and which ran the testbench, the pace unit bench and a probe of its own. R58 to
R60 came from the measurements and the benches of that change. R61 to R63 came from a
review of the plan of the eight-bank derivative (release 1.4), which was given the
requirements, the plan and the released specification, RTL and run records, and which
recomputed the area and power targets, the foot, the utilization, the feed points, the
clock reach, the chains, the hash and the sweep bound and found them to close. R64 came
from the derivative's bench. R65 to R67 came from a review of the plan of release 1.5 (the
derivative's power recovery), which was given the requirements, the plan and the released
derivative's RTL, patches, constraints, run records and the sign-off command's
documentation, and which worked the gating through updates, forwarding, cancels, resets,
the switchover, scan shift and four-state start-up.

Testbench runs are named by their ``+test`` value. The update pipeline model
and the record path model are described in *Model checking*.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A read-and-clear wrote a zero entry with valid 0. A flow polled after
       its last packet was never aged again and never timed out.
     - serious
     - Read-and-clear zeroes the counts and saturate and keeps valid and age.
     - ``read_clear``, a flow polled every pass times out
   * - R2
     - An update that read row r at t − 5 writes it at t. A visit reading r
       at t wrote the stale entry back at t + 5 and the packet was lost. An
       update reading r at t + 5 met the visit's write at the same edge.
     - serious
     - Cancel the visit when an update or read-and-clear of the row reads at
       t − 5 to t + 5 inclusive. The late side is compared against the issue
       stage's next read address.
     - ``cancel`` at every offset, update pipeline model
   * - R3
     - A read-and-clear or a double wrap makes two eviction records in one
       cycle. Sixteen read-and-clears back to back make 32 records in 16
       cycles, more than a queue with one write port takes.
     - serious
     - The eviction queue takes 0, 1 or 2 records a cycle, and credits are
       debited by the number created.
     - ``read_clear`` until refused, the queue's overrun assertion, record
       path model
   * - R4
     - Credits were judged per record. With one credit left, an update that
       wraps both counters queued two records into one slot, or dropped the
       packet record without setting saturate. Status and error records took
       no credit.
     - serious
     - The need is the number of wraps. One credit queues the byte record
       and saturates packets, none saturates both. Status records take a
       credit. The error case is replaced by R22.
     - ``overflow`` with 2, 1 and 0 credits
   * - R5
     - A reset of one domain zeroed that side's Gray pointer. With write
       pointer 13 and read pointer 11, a core reset made the read side see 5
       words and send 3 stale ones again, and the host added 2\ :sup:`32`
       twice for a repeated overflow record.
     - serious
     - A reset of one domain changes neither pointer. Clearing is replaced
       by the handshake of R24.
     - ``reset_core``, ``reset_dma``, sequence numbers
   * - R6
     - ``record_tvalid`` low in either reset withdrew a presented word during
       a core reset, against the AXI4-Stream rule. With a purely synchronous
       reset a transfer could complete in the first edges of a DMA reset.
     - serious
     - A core reset leaves the output alone and a DMA reset gates
       ``record_tvalid``. The gating is replaced by R23.
     - ``reset_core`` and ``reset_dma`` with ``record_tready`` low and high,
       an access in the first cycle after each reset
   * - R7
     - A DMA reset alone flushed FIFO words whose counts the core had already
       cleared or wrapped, and the host lost them.
     - serious
     - A DMA reset flushes nothing. The read pointer advances only on an
       accepted transfer and the oldest unaccepted word is presented again.
     - ``reset_dma`` with read-and-clear and overflow records in the FIFO,
       host totals
   * - R8
     - Reset synchronizers on the source clocks had no clock in
       ``scan_shift``. In ``func_low`` the core synchronizer on ``clk_hi``
       released the core asynchronously to ``clk_core``.
     - serious
     - Each synchronizer runs on its own tree clock after the test mux. The
       switch's own synchronizers are removed by R25.
     - sign-off early run, constraints and crossings in all three modes
   * - R9
     - Holding the active side's gate enable at 1 passes no rising edge in
       the timer, and the whole core was untimed in both functional modes.
     - serious
     - Case analysis 0 on the idle side's enable. The flow's SDC leaves
       ``scan_en`` free.
     - the flow's check for unconstrained endpoints, placed timing in
       ``func_high`` and ``func_low``
   * - R10
     - Four macros side by side with their channels need about 75 µm, but the
       foot of a 155 × 118 µm box is 54 µm wide.
     - serious
     - A box tall enough for two macros one above the other in the foot. The
       foot holds two facing pairs that share a channel each, and the other
       banks stand in facing pairs in the head.
     - floorplan script, the floorplan check in CI
   * - R11
     - The port buffer, switch and test mux take 85 to 141 ps at SS by Vt. A
       tree of 315 ps then gave 400 to 456 ps of insertion against 380.
     - serious
     - SLVT root, trunk and tree, the switch's OR and the test mux in one
       ``AO222``, clock nets on M5 and M6 with matching wire RC. Budget 85 ps
       root and 285 ps tree.
     - insertion delay and skew check after the tree in ``func_high`` and
       ``func_low``
   * - R12
     - The 85 ps flop overhead holds only for SLVT. RVT flops leave 665 ps,
       which the select stage does not fit.
     - minor
     - LVT flops, LVT or faster cells on the select and accumulate paths, a
       700 ps budget.
     - placed timing at SS with scan flops
   * - R13
     - A macro's clock pins (50 fF) on a leaf buffer break the 60 ps clock
       slew limit and shift the leaf's flops by 14 ps.
     - minor
     - A driver of its own for each macro, a stage above the leaves, and
       delay cells on the 73 inputs that pass no logic.
     - sign-off clock slew, hold at FF
   * - R14
     - The platform's Liberty gives each macro about 6 mW of clock power and
       the specified 3 mW is added on top.
     - minor
     - The flow and sign-off read a copy of the macro Liberty with its
       internal power zeroed, made at build time.
     - sign-off power report, 24 mW for the macros
   * - R15
     - The status record sent after a core reset carried the reset value of
       the stage identifier.
     - minor
     - The first configuration write after the reset queues the status
       record.
     - ``reset_core``, ``config``
   * - R16
     - An equality compare missed an entry for good once ``AGE_LIMIT`` was
       lowered below its age.
     - minor
     - Timeout when the new age is at least ``AGE_LIMIT``. 0 disables
       timeouts.
     - ``config``
   * - R17
     - With all 1,024 flows idle at once, about 100 timeouts leave per pass
       and the last comes about 10 passes late.
     - minor
     - No change. The stream's rate and the shared sweep timer set the delay
       (R30), which the specification states.
     - ``workload``, which ends with every flow idle
   * - R18
     - A macro model that returns X for a collision proves nothing in a
       two-state simulator.
     - minor
     - The model returns the old word with a double-bit error.
     - a planted fault that removes forwarding of the oldest result in
       flight must fail the testbench
   * - R19
     - An uncorrectable flag read during a forwarding hit would queue an
       error record for every packet of a burst.
     - minor
     - A forwarding hit masks the flag.
     - ``ecc``, one error record for a burst
   * - R20
     - A read-and-clear that cancels a visit leaves the row one aging step
       behind.
     - minor
     - No change. It costs at most one pass, which the specification states.
     - ``read_clear``, timeout within ``AGE_LIMIT`` + 1 passes
   * - R21
     - With the eviction queue full, a sweeper that found an uncorrectable
       entry still pushed its error record, which no credit covered, and the
       queue overran.
     - serious
     - The sweeper's error record uses the timeout queue port with request,
       grant and commit. The entry is cleared only when granted.
     - ``ecc``, the queue's overrun assertion, record path model
   * - R22
     - An update that found an uncorrectable entry with no credit wrote the
       corrupt word back with fresh check bits and saturate set, and the
       host later read garbage as counts. A read-and-clear of an
       uncorrectable entry had no rule.
     - serious
     - With no credit the update restarts the entry from its packet and sets
       saturate. A read-and-clear sends an error record and zeroes the entry,
       or with no credit zeroes it and sets saturate.
     - ``ecc`` with ``record_tready`` held low, update pipeline model
   * - R23
     - ``record_tvalid`` and ``match_valid`` were gated by the synchronizers'
       asynchronous outputs. A reset arriving just before an edge could drop
       ``record_tvalid`` at the port while the read pointer logic still saw
       it high, or the reverse, and a word was lost or sent twice.
     - serious
     - Each reset is synchronized on both edges into a registered
       ``core_reset`` or ``dma_reset``. ``record_tvalid`` is valid and not
       ``dma_reset``, registered, and the read pointer advances on that same
       valid with ``record_tready``.
     - ``reset_core``, ``reset_dma``, sign-off crossings, record path model
   * - R24
     - Each side zeroed its pointer when it saw both domains in reset. With
       the core held in reset, a DMA reset that began about 1 ns before the
       core reset ended was seen as an overlap by the DMA side only. Only the
       read pointer was zeroed, and the read side sent stale words again.
     - serious
     - A clear handshake that zeroes both pointers or neither, with reads and
       writes blocked until it is complete. Only the DMA side starts it, from
       inside its own reset, and writes wait 16 core cycles after a core reset
       so that a late clear drops no word.
     - ``reset_overlap``, record path model
   * - R25
     - Resetting the switch's flops to off stops ``clk_core``, and the core's
       synchronous resets never act. Resetting them to one side can turn it
       on while the other still runs, and the ORed clocks then have short
       phases.
     - serious
     - No reset. The cross-coupled enables settle from any state within a
       few cycles of each clock.
     - switchover simulation from random start states, record path model
   * - R26
     - A status record counted reserved-type words that arrived up to three
       cycles after its request, because the counts were taken at the issue
       stage and read at accumulate.
     - minor
     - The counts are delayed to the accumulate edge.
     - ``config``, ``random``
   * - R27
     - A FIFO clear that either side could start took a stale acknowledge, or
       the answer to its own request, as the other side's answer. Only one
       pointer was zeroed.
     - serious
     - Only the read side starts a clear (R24). Each side zeroes its pointer
       on every edge that it sees a request.
     - record path model, ``reset_overlap``
   * - R28
     - A DMA reset that begins within about two ``clk_dma`` cycles after a
       core reset ends still sees that reset and starts a clear. A word
       written within six core cycles of the core reset was flushed.
     - serious
     - Writes wait 16 core cycles after a core reset. The model needs at
       least 7.
     - record path model
   * - R29
     - ``rate_select`` changed back before a switch was complete opens both
       clock gates.
     - serious
     - The interface requires ``rate_select`` to hold until the switch is
       complete (at most 4 ``clk_lo`` cycles in the model, 16 allowed).
     - record path model, switchover simulation
   * - R30
     - The sweepers share one pass timer and reach a row together, and the
       timeout queue grants one a cycle. With every flow idle the last
       timeout came 15.8 passes late, not about 10.
     - minor
     - No change. The specification states the measured delay.
     - ``workload``, which ends with every flow idle
   * - R31
     - The switch's synchronizers hung on the tree and were balanced against
       the core registers behind the switch, with ten buffers on the
       ``clk_lo`` side. Their loads are each other and the switch's gates at
       the root, so the balance served no check and delayed the switch.
     - minor
     - The synchronizers hang on their gate's clock net, taken off the tree
       before it is built.
     - sign-off slack and clocks, ``make switchover-layout``
   * - R32
     - The register file's view asks 50 ps of hold on every input. Fed a
       stage above the leaves through one buffer for both pins, the macro
       clock came 36 ps after the write registers', and every write and
       read-address input missed hold.
     - minor
     - Each macro clock pin has its own driver, fed by timing from a tree net
       near the pin. About one hold cell stays on each input.
     - sign-off slack, *Hold-fix recovery*
   * - R33
     - With the clock path's delays the low phase of ``clk_core`` under
       ``clk_hi`` is 431.4 ps at SS and 438.6 ps at FF, because the clock gate
       and the ``AO222`` merge fall more slowly than they rise. The
       requirement's 444 ps is the half period of ``clk_hi`` and leaves 0.44 ps
       for the whole path from the pin.
     - serious
     - The gate and the merge are ``NAND3`` stages, so each edge passes one
       rising and one falling output, behind a port buffer of the switch's own.
       The four cells were timed in place with the layout's wires, and the
       layout keeps them and their places. The RTL change after the freeze is
       recorded in *Clock switch duty cycle*, with three attempts. The shortest
       phase is now 444.2 ps at SS and at FF.
     - ``make switchover-layout``, ``make switch-duty``
   * - R34
     - The switchover bench drove ``clk_hi`` through the delay of the
       constraints' driving cell, which the SDF puts on the port's wires. That
       driver rises 1.5 ps later than it falls at SS, so the bench judged the
       top's driver together with the block.
     - minor
     - The clock ports take the driver's slews without its delay, and the
       bench runs at 1 fs with the exact clock periods.
     - ``make switchover-layout``
   * - R35
     - The stored timeout word was to grow to 15 bits with its layout left
       open. With the new bit on top and the kind still decoded from the top
       bit, a timeout of flow 517 with counts left came out as an
       uncorrectable record with finder 13. Packed as kind, flow and four
       payload bits instead, bits 3 to 13 of the granted copy and of all 32
       entries moved, 396 flops whose new cones the ECO would not copy.
     - serious
     - The new bit is stored on top (bit 14), the older bits keep their
       places, and the kind is decoded from bit 13 by a named constant.
     - ``queue_tb``, assertion ``stored_form``, equivalence of the ECO
       layout
   * - R36
     - The bench and the reference model reject any timeout payload above
       bit 2, so every run that sees a timeout after traffic would fail.
     - serious
     - The bench, the model and the unit benches predict the bit exactly,
       as part of the ECO patch.
     - every bench run with timeouts, ``make eco-check``
   * - R37
     - Without directed cases, a packet count left alone, a byte count left
       with the packet count at zero (which needs a packet wrap), and
       saturate with zero counts are each reached only after 2\ :sup:`20`
       updates of one flow, so a mutant that drops one term of the OR passes.
     - moderate
     - Directed cases preload such entries through the register file
       model, and flip one bit of a zero and of a nonzero count.
     - ``pipeline_tb`` preloads of bytes alone, packets alone, saturate
       alone and flipped count bits, ``overflow``, ``ecc``
   * - R38
     - The interface derived that a read-and-clear between two visits gives
       0 and an update gives 1. A refused read-and-clear leaves the counts, and
       an update that wraps both counts to exactly zero leaves none.
     - minor
     - The interface states the rule once: the OR of the corrected counts and
       saturate in the word that the granted, uncancelled visit reads.
     - reference model tests
   * - R39
     - The 43 added flops change the core chains' lengths, and an odd change
       flips a chain's output polarity, which the integration notes give.
     - minor
     - The ECO writes its own chain list, the scan-shift check runs on the
       ECO netlist, and the notes give the new lengths and polarities.
     - ``make eco-scan-shift``, integration notes
   * - R40
     - The specification put the counts-left register beside the corrected
       word, while the plan put it beside ``decide_age``, at the queue end of
       the bank's channel, 30 µm away in bank 6.
     - minor
     - The OR gates stay at ``check_entry`` and ``decide_counts`` starts
       beside ``decide_age``, so one wire a bank crosses the channel.
     - *ECO of release 1.1* (placement)
   * - R41
     - The testbench's corrected-count case in ``ecc`` flips a bit 60 cycles
       after a row's idle visit, taking one row a cycle. With the pace, rows 58
       to 61 are visited so late that the flip lands between the visit's read
       and its write, and the case fails (``+test=ecc +seed=36`` at 800 ps, and
       five seeds at 888.9 ps). From row 62 on the flip comes before that
       pass's visit and the case passes while testing a different order. The
       sign-off's ``ecc`` run draws row 4.
     - serious
     - None in the design. No pace of this form keeps every row up to 101
       inside the case's window and still drains within 16 passes (free rows
       up to 75 at a step of 3 leave 44 flows without a timeout). The
       testbench stays as released, and the case is listed as open.
     - open in release 1.2.1. Closed in release 1.3, whose idle pass visits a
       row a cycle again: with the case's released window of 6 passes, rows 0
       to 102 forced at seeds 1 to 4 pass at 800 and 888.9 ps (824 runs)
   * - R42
     - A pass still running when the next pass started was paced again from
       row 31. A sweeper whose free slots came early in each period stopped
       for good, and after one long overload the sweeper stayed about 1,000
       cycles behind the timer and lost a pass.
     - serious
     - A late pass (``pass_pending``) runs without the pace.
     - ``pace_tb`` overrun recovery, 15 sign-off runs at both clocks
   * - R43
     - The 2,200-cycle bound now needs a free slot in every 16 consecutive
       cycles. Release 1.2 needed 128 free slots anywhere in the pass.
     - moderate
     - The specification and the integration notes state the windowed rule
       for the grade.
     - ``pace_tb`` worst-case load at all 16 phases and at random phases,
       ``sweep_bound``
   * - R44
     - ``pace_row`` drives the read control of every bank across the die, 23
       to 24 loads a bit, at +26.2 ps in synthesis with ideal clocks.
     - moderate
     - None needed after layout. On the layout of release 1.2.2 the worst
       setup path at SS runs from the sweep period to the pass timer
       (+36.1 ps), so every pace path keeps at least that. On the layout of
       release 1.2.1 the pace paths kept +71.7 ps.
     - record runs of the grade (release 1.2.2 on the layout of f3cb8b0),
       *Layout of the 1.25 GHz grade*
   * - R45
     - The pace frees row 127 318 cycles into a pass. A period shorter than
       that would stop the sweepers, which only the configuration register's
       floor of 2,200 prevents.
     - minor
     - ``sweep_timer`` reports an elaboration error when the constants leave
       fewer cycles than the pace needs, or give a step below 2.
     - elaboration, seen to report the error with a step of 1 and of 30
   * - R46
     - What a visit does is unchanged: each row once a pass and in order,
       the cancel windows, update priority, reset, table clear and clock
       switch.
     - note
     - None.
     - ``cancel``, ``pipeline_tb``, switchover run, ``pace_tb`` idle schedule
   * - R47
     - While the eviction queue also sends, the timeout queue gets half the
       stream, 0.2 words a core cycle at 800 ps, below the pace's one row in
       3 cycles, so refusals can come back when a host reads and clears each
       flow as its timeout arrives.
     - moderate
     - None in this release. A copy of the testbench whose all-idle drain
       sends a read-and-clear for each flow as its timeout arrives measured
       the last timeout 19.9 passes late at 800 ps and 14.8 at 888.9 ps,
       against 22.8 and 20.8 for release 1.2. The specification's known
       risks give the figures.
     - open, scratch run only
   * - R48
     - The specification, the interface, the drain and layout records and
       the comment on the timer's reset state needed the pace.
     - minor
     - Updated with the change.
     - documents
   * - R49
     - The change had already been applied to the grade's patch and the
       build copy, so that copy was no baseline for release 1.2.
     - note
     - The drain record names the release 1.2 sources by commit, and the
       probe's figures of release 1.2 come from ec23642.
     - *All-idle timeout drain of the 1.25 GHz grade*
   * - R50
     - The corrected-count case also fails on release 1.2 when row 20 is
       forced at seed 2 and 888.9 ps, with one flow sending no timeout within
       the case's 6 passes.
     - minor
     - Traced in release 1.3 to the testbench: the row holds seven idle
       entries, the queue grants one a pass, and the case waits only 6
       passes. 13 of 776 forced-row runs of release 1.2 fail so. The ECO's
       test patch waits ``NUM_BANKS + 1`` passes; the released bench keeps 6.
     - *Record-path pace of release 1.3*, 824 forced-row runs of release 1.3
   * - R51
     - The phase counter kept counting after the last row was freed, and a
       step of 1 gave it no bits.
     - minor
     - The counter stops with the last row, and a step below 2 is an
       elaboration error.
     - ``pace_tb``, elaboration
   * - R52
     - With ``record_tready`` held low or ``rst_dma_n`` held and 33 or more
       records owed, a hold on the queue's count alone keeps every pass at
       its start row. At zero load the pass ends about 2,296 cycles after its
       start, and at full load the loaded bank loses a free slot for every 16
       held cycles.
     - serious
     - The pace holds only while the stream moves, that is while a record
       left the queue in the current or the last 32-cycle window of the pass
       timer. A stopped stream holds the pace for two windows at most.
     - ``pace_tb`` stopped stream (pace held 15 cycles, pass 183),
       ``sweep_sink`` stalled and in DMA reset (135 cycles at zero load, 2,055
       loaded)
   * - R53
     - The ``cancel`` run's shared-slot trials hold the queue at 31 or 32
       records with ``record_tready`` low for eight passes. With a count-only
       hold every trial pass waits, and filler row 70 takes the one free slot.
     - serious
     - As R52: the stopped stream ends the hold.
     - ``cancel`` at 800 and 888.9 ps
   * - R54
     - Bunched free slots: with all 128 free slots of a bank in cycles 0 to
       127 and records owed, the pace waits on the stream, the bank reaches
       only about row 86 by cycle 127, and the pass misses 2,200 cycles.
       Release 1.1 ends it near cycle 134 by refusing records.
     - moderate
     - None. A wait on the record path and bunched free slots conflict, and
       the windowed upstream rule does not hold there. The specification
       states the measured figure.
     - open, ``pace_tb`` bunched slots (8 of 19 passes late in 10 periods,
       longest 2,263 cycles)
   * - R55
     - A threshold of 26 taken from the pipeline depth alone lets a row see
       31 records and an open grant six edges later, and be refused with the
       stream stopped.
     - moderate
     - The threshold is 25 with the compare on the count flops, and the RTL
       stops elaboration unless ``PACE_HOLD_COUNT`` + 7 fits the queue.
     - ``pace_tb`` queue room (0 of 6,825 paced requests refused, peak 31),
       synthesis stops at 26
   * - R56
     - A sink that takes words slowly but steadily (one ``clk_dma`` cycle in
       5 or 6 with eviction records, or one in 10 to 16 alone) keeps the
       stream moving while it drains slower than a loaded bank visits its
       rows. The held pace stops the loaded bank, and its pass took 2,539 to
       2,859 cycles at 800 ps, where release 1.2.1 kept 2,043.
     - serious
     - A floor: the pace frees a row at least every 16 cycles, when the
       timer's low four bits are 0, so a bank with one free slot in every 16
       cycles never waits for it. The RTL stops elaboration for a floor
       above 16 cycles or one that does not free every row within the
       shortest period.
     - ``sweep_sink`` with a sink on every 12th cycle and a sweep of 4 to 32
       (2,055 and 2,048), ``pace_tb`` slow sink (2,047), the review's probe
       (2,032 to 2,047) and its chip run (2,043)
   * - R57
     - The stream window that starts at a pass start's reload is
       ``SWEEP_PERIOD`` mod 32 cycles long. At a period of 2,212 a window of
       4 cycles saw no pop, the flag fell while the stream moved, and rows 32
       to 34 were refused 22 times in 12 passes with a sink of one word every
       20 cycles.
     - minor
     - None in this release. The refused rows are visited again on the next
       pass and no pass ran late. At the default 2,200 and at 2,208 the same
       case gave no refusal. The specification lists it.
     - open, the review's probe
   * - R58
     - The first candidate reloaded the pace row to 31 at the pass start and
       stepped it from there, 31 rows ahead of the cursors, so the hold came
       31 rows late, the queue filled, and the drain took 16.0 passes at
       800 ps.
     - moderate
     - The pace keeps release 1.2.1's first 32 cycles, in which the cursors
       reach row 31, and steps from cycle 32.
     - *Record-path pace of release 1.3*, drain of 9.9 passes
   * - R59
     - At the threshold of 25 the queue peaks at 31 of 32 while the stream
       moves, a margin of one record.
     - note
     - None needed. The threshold is the largest that leaves no refusal, and
       a larger one stops elaboration.
     - ``pace_tb`` queue room
   * - R60
     - The pace's limits are ``$error`` calls in generate blocks, which the
       simulator reports only as warnings under ``-Wno-fatal``.
     - minor
     - None needed. Synthesis stops on them (seen with a threshold of 26 and
       a floor of 32), and the pace unit bench catches a threshold of 28.
     - synthesis, ``pace_tb``
   * - R61
     - The head above the foot has 57.2 µm of rows, less than two stacked
       macros (67.4 µm). Two head pairs stacked against the notch reach about
       10 µm below the inner corner, every match pin faces the back of a
       macro, and the input register and update core no longer fit at the
       corner.
     - moderate
     - The head's pairs stand stacked against the head's left edge, as banks 8
       and 9 did in release 1.0.1, which leaves the corner open. A box about
       1 µm wider with both pairs on the top edge is the alternative, not
       needed.
     - *Layout of the eight-bank derivative*: 25.9 µm of rows beside the
       notch edge, input register 5.2 µm from the match pins, farthest macro
       pin edge 93.9 µm from the corner
   * - R62
     - The outline script derived the notch from its 0.35 share (36.5 µm at
       this width, too narrow for the TCAM), and the floorplan check failed at
       a share of 0.401.
     - moderate
     - The notch keeps the TCAM's 41.796 × 58.320 µm (``FLOOR_NOTCH_SIZE``),
       and the outline script and the floorplan check take that size.
     - ``make derivative-floorplan-check``, seen to fail on a notch 1 µm
       narrower
   * - R63
     - The plan asked for the pace constants to be derived again for eight
       sweepers, but the threshold of 25, the 32-cycle window and the floor of
       16 depend on neither the bank count nor the clock. The plan also said
       that an idle pass creates up to 1,024 timeouts, where the queue's one
       grant a cycle gives about 128, so the drain needs at least 8 passes.
     - moderate
     - Release 1.3's constants kept, the drain figures measured again, the
       sentence corrected.
     - ``make derivative-timeout-drain`` and ``derivative-drain-figures``:
       drain 7.9 passes, host clears 9.1, queue peak 29 of 32, every sink's
       longest pass 2,048 cycles
   * - R64
     - The sign-off takes twelve bench runs. The released twelve with
       ``host_clears`` (which gives the host-clears goal) leave no place for
       the slow-sink run that catches the floor mutant, and no released run
       is redundant.
     - minor
     - The derivative's twelve take the slow-sink run in place of
       ``sweep_bound``. It makes that run's pass bound, complete passes and
       valid-flow checks and its ``sweep_cycles`` figure. Two of its checks are
       made only outside the twelve, in ``make derivative-timeout-drain``: the
       pass starts within 24 cycles of ``SWEEP_PERIOD`` under load, and the
       last bank granted again by the round robin with no other requester.
     - mutant run of the record run (floor mutant caught), ``make
       derivative-timeout-drain``. Release 1.5's bench makes both checks in the
       slow-sink run among the twelve, which still catches the floor mutant
       (record run of ``flow_counter_8bank_lp``), so R64 is closed there.
   * - R65
     - A configuration that includes only the locked limits has no goal on
       power or on the host-clears drain and no feed points, so a layout
       drawing 33 mW or draining in 20 passes would pass, and the IR check
       would have no sources.
     - moderate
     - ``signoff/flow_counter_8bank_lp.toml`` includes the common file and its
       own feed points, with goals of its own on ``power_mw`` (31.0) and
       ``bench_host_clears_drain_passes`` (16). The locked limits gained the
       die-area goal of the frozen outline (13,690 µm²).
     - record run of ``flow_counter_8bank_lp``: goals 5 of 5, IR from 106
       feed points
   * - R66
     - A ``frozen`` table with ``placement`` against release 1.4's DEF compares
       every cell, and a netlist synthesized anew renames thousands, so it
       fails. Without it nothing holds the macros, and a bank mirrored or moved
       by one site would pass.
     - moderate
     - ``frozen`` keeps ports, pins, pin order and outline. ``make
       lp-macro-check`` holds the eight macros' origins and orientations to
       release 1.4's.
     - ``make lp-floorplan-check``, and ``make lp-macro-check-selftest``, seen
       to fail on bank 1 moved by one site
   * - R67
     - A gate enabled by the valid that its register group holds misses the
       loading edge: the sweeper's history row keeps row 9 when an update to
       row 5 arrives, the sweep does not cancel, and its write-back overwrites
       the update (R2 again).
     - moderate
     - Each gate is enabled by the condition that loads its registers at the
       next edge, the next value of the valid that qualifies them.
     - ``make lp-lockstep``: release 1.4's and release 1.5's RTL equal at every
       port in every step of the bench's 23 runs, ``cancel`` among them

