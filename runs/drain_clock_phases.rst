Drain over clock phases and ratios
==================================

``clk_hi`` and ``clk_dma`` come from separate PLLs. Any phase between them is legal, and
each may run up to 200 ppm off nominal, so their ratio can lie anywhere near the nominal 9
to 4 within that tolerance. The testbench runs both
clocks at fixed periods from one start, and its all-idle drain of releases 1.0.1 and 1.1
gave 15.8 passes, within its bound of 16. This record runs the same drain with the clocks
off nominal. Both releases miss the bound, with and without a host that clears each flow
on its timeout, and release 1.5 holds it.

Bench and runs
--------------

The clock options are a patch, ``scripts/clock_offsets.patch``, applied to copies of the
benches under ``build/drain_clocks``. ``+hi_ppm`` and ``+dma_ppm`` run a clock fast
(positive) or slow by that many parts per million, and ``+dma_offset_ns`` sets the start of
``clk_dma`` (0.23 ns without it). We kept ``tb/flow_counter_tb.sv`` as it is, for three
reasons. It is part of the locked sources of releases 1.0.1 and 1.1, and the sign-off runs
it. Every release copy hashes ``tb/``, so a change there would rebuild the copies and
synthesis of releases 1.1 to 1.5. The patch also applies, with line offsets only, to the
benches of releases 1.0.1, 1.1 and 1.5 and to the host-clears copies. Without the new
plusargs the patched bench behaves exactly as before. The twelve sign-off runs of release
1.0.1's bench, with the drain's bound raised in both builds, gave the same logs with and
without the patch, apart from the simulator's wall-clock lines.

``make eco-drain-clocks`` (``tools/drain_clocks.mk``) copies release 1.0.1's sources and
release 1.1's patched sources, and adds a host-clears copy of each
(``grade_1250/tests/host_clears.patch``). Each copy gets the clock patch, with the drain's
bound in the bench raised to 60 passes so that a late run still gives its figure. The four
benches are built in Verilator, and ``scripts/drain_clocks.py`` runs the workload on each,
up to four runs at once. There is one run at the bench's own clocks and load, and one for
each of 24 clock sets:

* 20 sets drawn with seed 36, both ppm uniform within ±200 and the ``clk_dma`` offset within
  0 to 2 ns
* ``clk_hi`` 52 ppm slow and ``clk_dma`` 152 ppm fast, at offsets of 0, 0.5, 1.0 and 1.5 ns

The sets take 888.889 ps as the nominal ``clk_hi`` period (the bench's 888.9 ps is 12.5
ppm slow) and run with ``+frames=1028``, which ends the load about 1,086 core cycles after
a pass start and 1,114 before the next. The drain is the bench's own figure. It is counted from the end of
the load to the first check, made every 200 core cycles, that finds every idle flow's
timeout accepted, in passes of 2,200 core cycles of the run's ``clk_hi``. A run misses when
its drain exceeds 16 passes. It is an error, which counts apart from a miss, unless the
bench ends in BENCH PASS with 1,024 timeouts in all, no sweeper error and exact host totals
for all 1,024 flows. Since the drain itself ends only when every flow has timed out, each
flow then timed out exactly once. ``make lp-drain-clocks`` runs
the same sets on release 1.5's bench, whose own ``host_clears`` run stands for the
host-clears copy.

The load differs in three ways from one that updates each flow once in random order with
``AGE_LIMIT`` already at 1:

* the workload updates random flows over 1,028 frames, each flow about 15 times
* ``AGE_LIMIT`` goes to 1 at the end of the load, so the first timeouts come at the next
  pass start and not from the rows that the load's own pass visits after the last update
* the figure is taken up to 0.09 pass after the last word and rounded to 0.1 pass

Cause
-----

The cause is the one that *Specification*, section *Late sweeper records*, gives for
release 1.2 of the grade. Without the pace of release 1.3 the timeout queue and the FIFO
fill early in a pass. When the two clocks stand near a small ratio, the stream frees its
slots in the same cycles of every pass, so the same rows are refused pass after pass. We
bound ``scripts/drain_probe.sv`` into release 1.0.1's bench copy of the target, as ``make
grade-drain-figures`` does for the grade, and ran two sets through
``scripts/drain_figures.py``. Each line gives the pass, its timeouts, and a 1 for each of
rows 57 to 102 that got one, row 57 on the left:

.. code-block:: text

   clk_hi -52 ppm, clk_dma +152 ppm, offset 0.5 ns     clk_hi +17.1 ppm, clk_dma +30.5 ppm, offset 1.655 ns
    9 80 1111110100101010100101010100101010100101010100    9 80 1111101001010101001010101001010101001010101001
   10 80 1111110100101010100101010100101010100101010100   10 80 1111010101010010101010010101010010101010010101
   11 80 1111110100101010100101010100101010100101010100   11 80 1111110100101010100101010100101010100101010100
   12 80 1111110100101010100101010100101010100101010100   12 80 1111101010101001010101001010101001010101001010
   13 80 1111110100101010100101010100101010100101010100   13 80 1111101010010101010010101010010101010010101010
   14 80 1111110010101010010101010010101010010101010010   14 80 1111100101010100101010100101010100101010100101
   15 80 1111110010101010010101010010101010010101010010   15 81 1111110101001010101001010101001010101001010101
   16 80 1111110010101010010101010010101010010101010010   16 80 1111110010101010010101010010101010010101010010
   17 80 1111110010101010010101010010101010010101010010   17 80 1111101010100101010100101010100101010100101010
   18 80 1111110010101010010101010010101010010101010010   18 80 1111101010010101010010101010010101010010101010
   19 28 0000001111010101111010101111010101111010101111   19 41 0000111111111111111111111111111111111111111110

In the first set the winning rows hold for five passes and then move by one row, so the
rows that lose in both patterns still hold all their flows after pass 18. They then give
one timeout a pass, and the last comes in pass 28, 19.6 passes after the load. In the
second the pattern moves every pass, each late row wins about half the time, and the
drain ends in pass 24, after 15.6 passes. Every set whose ``clk_dma`` ran 200 to 280 ppm
faster than ``clk_hi`` gave 19.6 passes, at every offset tried.

Results
-------

.. list-table:: Drains in passes, from make eco-drain-clocks and make lp-drain-clocks
   :header-rows: 1
   :widths: 24 14 46 16

   * - Release, case
     - Bench's clocks
     - 24 clock sets (figure × runs)
     - Worst
   * - 1.0.1 and 1.1, all-idle
     - 15.8
     - 15.6 × 8, 16.6 × 4, 17.6 × 2, 18.6 × 1, 19.6 × 9
     - 19.6, a miss
   * - 1.0.1 and 1.1, host clears
     - 20.8
     - 19.6 × 1, 20.5 × 2, 20.6 × 9, 21.6 × 9, 22.6 × 3
     - 22.6, a miss
   * - 1.5, all-idle
     - 7.9
     - 7.7 × 24
     - 7.9
   * - 1.5, host clears
     - 9.1
     - 8.2 × 7, 9.1 × 9, 9.2 × 3, 10.1 × 5
     - 10.1

Releases 1.0.1 and 1.1 gave the same figure in every run. No run was an error. ``make
eco-drain-clocks`` ran 100 runs in 1 min 59 s, four bench builds included, and failed
with the script's exit code 1, which marks misses (2 marks errors). ``make
lp-drain-clocks`` ran 50 runs in 37 s and passed. The working tree was 413093e with
the target added. Lines from the first:

.. code-block:: text

   PASS  release 1.0.1  all-idle     bench clocks (0.8889 / 2.0 ns, clk_dma offset 0.230 ns): 15.8 passes
   MISS  release 1.0.1  all-idle     clk_hi   -68.5 ppm, clk_dma  +193.3 ppm, clk_dma offset 1.918 ns: 19.6 passes
   PASS  release 1.0.1  all-idle     clk_hi   +17.1 ppm, clk_dma   +30.5 ppm, clk_dma offset 1.655 ns: 15.6 passes
   MISS  release 1.0.1  all-idle     clk_hi  +154.5 ppm, clk_dma  -132.6 ppm, clk_dma offset 1.188 ns: 18.6 passes
   MISS  release 1.1    all-idle     clk_hi   -52.0 ppm, clk_dma  +152.0 ppm, clk_dma offset 0.500 ns: 19.6 passes
   MISS  release 1.1    host clears  bench clocks (0.8889 / 2.0 ns, clk_dma offset 0.230 ns): 20.8 passes
   MISS  release 1.1    host clears  clk_hi   -52.0 ppm, clk_dma  +152.0 ppm, clk_dma offset 1.500 ns: 22.6 passes
   WORST release 1.0.1 all-idle: 19.6 passes in 9 of 25 runs, first at clk_hi   -68.5 ppm, clk_dma  +193.3 ppm, clk_dma offset 1.918 ns, bound 16: MISS
   WORST release 1.0.1 host clears: 22.6 passes in 3 of 25 runs, first at clk_hi   -68.5 ppm, clk_dma  +193.3 ppm, clk_dma offset 1.918 ns, bound 16: MISS
   WORST release 1.1 all-idle: 19.6 passes in 9 of 25 runs, first at clk_hi   -68.5 ppm, clk_dma  +193.3 ppm, clk_dma offset 1.918 ns, bound 16: MISS
   WORST release 1.1 host clears: 22.6 passes in 3 of 25 runs, first at clk_hi   -68.5 ppm, clk_dma  +193.3 ppm, clk_dma offset 1.918 ns, bound 16: MISS
   100 runs: 18 within 16 passes, 82 missed, 0 errors

And from the second:

.. code-block:: text

   WORST release 1.5 all-idle: 7.9 passes in 1 of 25 runs, first at bench clocks (0.8889 / 2.0 ns, clk_dma offset 0.230 ns), bound 16: PASS
   WORST release 1.5 host clears: 10.1 passes in 5 of 25 runs, first at clk_hi   +92.2 ppm, clk_dma   -27.0 ppm, clk_dma offset 1.120 ns, bound 16: PASS
   50 runs: 50 within 16 passes, 0 missed, 0 errors

The error path was seen to fail. A run with ``+watchdog_us=30`` and one with ``+frames=0``
were each reported as an error from the bench's own failure, with exit 2. A passing log
edited to 1,023 timeouts, and one with its BENCH PASS line removed, were each judged an
error, and one edited to fail the bench's own drain bound was judged a miss.

The documents give release 1.5's worst figures over the sets, 7.9 passes all-idle and 10.1
with host clears, as the drains of the eight-bank derivative in releases 1.4.1 and 1.5.1,
whose ports behave cycle for cycle alike (``make lp-lockstep``). The 9.1 passes of release
1.5's host-clears run are a figure of the bench's own clocks only. Release 1.4's bench was
not run over the sets.

Unchecked
---------

* Only the RTL ran. The final netlists were not run over the clock sets.
* 24 sets do not bound the worst case. The figures step by whole passes, and a ratio or
  phase that was not drawn may be worse. The largest ratio offset drawn was 287 ppm,
  against 400 ppm at opposite limits.
* Each clock keeps one frequency through a run, with no jitter or wander, and ``clk_lo``
  and the scan clock stay as the bench runs them.
* The host-clears runs of release 1.0.1 use the patch written for release 1.1's bench,
  which applies 102 lines earlier.
* Release 1.5's ``host_clears`` run loads until every flow holds an entry, so its load
  ends at a phase of the pass that the sets do not set. Releases 1.2.1, 1.3 and 1.4 were
  not run.
* The patched bench's defaults were compared with the unpatched bench on release 1.0.1
  only.
