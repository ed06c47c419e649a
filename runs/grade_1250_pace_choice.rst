Record-path pace of release 1.3: measurements and choice
========================================================

Release 1.2.1 paces the grade's idle pass at a fixed rate: rows 0 to 31 at the pass
start, then one row every 3 core cycles. Three open findings come from that pace. With
a host that reads and clears each flow as its timeout arrives, the last timeout of the
all-idle drain comes 19.9 passes late at 800 ps (R47). The sweep bound needs a free slot
in every 16 consecutive cycles (R43). The released bench's corrected-count case fails
for rows 58 to 61 (R41). This record gives the trace of R50, the candidates that were
run on the bench, and the choice. Every figure comes from short runs on scratch copies
of the grade's sources with the candidate applied, with the released testbench or with
the testbench of the ECO's test patch (``eco/release_1_3.patch``), as each row says.

R50 traced
----------

The corrected-count case in ``ecc`` flips a bit 60 cycles after a row's idle visit and
then waits 6 sweep periods for the timeouts of its two flows. A row holds up to 10 idle
entries, and the timeout queue grants one of them a pass (*Specification*, *Late
sweeper records*). A probe of release 1.2 at row 20, seed 2 and 888.9 ps showed seven
valid entries in the row at the flip, no cancel and no full queue: flow 200's visit was
refused in each of the six passes because another bank won the round robin, and its
timeout came in the seventh. The fault is the case's window, not the design.

On release 1.2's RTL, with the row forced, 13 of the 776 runs of seeds 1 to 4 at both
clocks fail, all in rows that hold 7 or 8 valid entries at the flip:

.. list-table::
   :header-rows: 1

   * - Seed
     - 888.9 ps
     - 800 ps
   * - 1
     - none
     - none
   * - 2
     - rows 0, 20, 72
     - rows 0, 20
   * - 3
     - rows 6, 87
     - row 6
   * - 4
     - rows 51, 73
     - rows 51, 73, 82

With a window of ``NUM_BANKS + 1`` passes, all 776 runs pass and the longest took 8
passes. The ECO's test patch takes that window. The released bench keeps its 6 passes.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Candidate
     - Result
   * - A: the pace row steps one row a cycle from its reload at 31, and holds while the
       queue holds 25 or more and a record left it within 32 cycles
     - The released bench's 15 runs pass at 888.9 ps, but the workload's drain takes 16.0
       passes at 800 ps (the bench fails) and 15.8 at 888.9 ps. At the reload the pace is
       31 rows ahead of the cursors, so the hold comes 31 rows late. The queue was full
       from cycle 68 of each pass and the same late rows were refused, as in release 1.2.
   * - B: rows 0 to 31 free at the pass start, one more a cycle from cycle 32, held while
       the queue holds 25 or more and a record left it in the current or the last 32-cycle
       window of the pass timer
     - The released bench's 15 runs pass at both clocks, and the drain takes 9.9 passes at
       both. Host-clears drain 13.2 passes at 800 ps and 12.2 at 888.9 ps. Passes under the
       worst-case upstream load with the sink at full rate, half rate, stalled or in DMA
       reset end within 2,055 core cycles. A sink that takes a word on every 10th to 16th
       ``clk_dma`` cycle breaks the bound: 2,383 to 2,799 cycles at 800 ps and up to 2,856
       at 888.9 ps, where release 1.2.1 keeps 2,055. The stream then counts as moving but
       drains slower than a loaded bank visits its rows, and the loaded bank catches up
       with the held pace. The unit bench measured 3,701 cycles with a sink on every 12th
       edge. The review of the change found the same case (R56).
   * - C: B, with a floor: the pace frees a row at least every 16 cycles, when the timer's
       low four bits are 0, whatever the queue holds
     - Chosen. The figures follow.

Each candidate fits the spare cells. C takes ten of them (see *Plan of the release 1.3
metal-only change*).

Figures of the choice
---------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Run
     - 800 ps
     - 888.9 ps
   * - Released bench, 15 sign-off runs
     - 15 pass
     - 15 pass
   * - All-idle drain of the workload, released bench
     - 9.9 passes
     - 9.9 passes
   * - ``host_clears`` (the released bound of 16 passes), load without a clock switch
     - 12.2 passes
     - 11.3 passes
   * - ``host_clears`` as committed, load switching to ``clk_lo`` and back
     - 11.1 passes
     - 12.4 passes
   * - ``sweep_sink`` under the worst-case load, full, half, stalled, DMA reset
     - 2,055 cycles each
     - 2,048 cycles each
   * - ``sweep_sink`` with a sink on every 4th to 32nd ``clk_dma`` cycle
     - 2,055 cycles each
     - 2,048 cycles each
   * - ``sweep_sink`` at zero load, stalled and DMA reset
     - 135 cycles
     - 135 cycles
   * - Corrected-count case, rows 0 to 102 forced, seeds 1 to 4, window of 11 passes
     - 412 pass
     - 412 pass
   * - Measured only: drain with a sink on every other ``clk_dma`` cycle
     - 9.4 passes
     - 9.5 passes
   * - Measured only: the same with host clears, load without a clock switch
     - 13.2 passes
     - 11.2 passes
   * - Measured only: the same, as committed
     - 13.1 passes
     - 11.5 passes

With the released window of 6 passes the same 824 runs also pass, so R41 is closed and
no row fails as R50's did. The committed ``host_clears`` run also switches the core to ``clk_lo`` and back during
its load, because it takes the place of ``random`` seed 2 among the sign-off's twelve
runs (*Metal-only ECO of release 1.3*, *Attempts*), which moves its figures to 11.1 and
12.4 passes. Rows 103 to 127 hold no flow at 10 banks, so the
corrected-count case cannot run there and reports that. The 23 runs of the patched bench's ``tb/run_bench.sh`` pass at both
clocks. The pace unit bench (``eco/tests/pace_tb.sv``) passes: the worst-case load gives
2,047 cycles with every sink, a stopped stream holds the pace for 15 cycles and a pass
for 183, and while the stream moves no paced request finds the queue full (peak 31 of
32). With all 128 free slots in cycles 0 to 127 and records owed, 8 of 19 passes in 10
periods ran late, the longest 2,263 cycles; the windowed upstream rule does not hold
there, and the figure is measured only.
