All-idle timeout drain of the 1.25 GHz grade
============================================

Release 1.2 of the grade sends every one of the 1,024 timeouts of the workload's all-idle
drain, but the last comes 19.8 passes after the flows go idle at ``clk_hi`` of 800 ps, and
the testbench holds it to 16. This record measures the drain pass by pass before any RTL
change, names the cause, and lists the changes tried.

Measurement
-----------

We bound a probe (``scripts/drain_probe.sv``) into the design next to the testbench, which
stays as released. For every sweep pass it logs the timeout queue's grants by row, the
requests refused, and the occupancy of the timeout queue and the FIFO, sampled every fourth
core cycle. ``make grade-drain-figures`` builds the grade's testbench with the probe and
with the drain's bound raised to 40 passes, runs the workload at 800 ps and at 888.9 ps,
and prints the table below through ``scripts/drain_figures.py``. The figures here come from
that target on the grade's sources of release 1.2 (commit ec23642 with the probe added).
``AGE_LIMIT`` goes to 1 at the end of the load, and pass 9 is the first pass of the drain
at both clocks.

.. list-table::
   :header-rows: 1

   * - ``clk_hi``
     - Passes 9 to 18
     - Rows granted in each of them
     - Queue full from
     - Passes 19 on
     - Last timeout
   * - 800 ps
     - 75 timeouts each
     - 0 to 56, then 18 of rows 57 to 102, the same ones every pass
     - cycle 68 of the pass
     - 28, 28, 28, 28, 27, 27, 27, 27, 27, 27
     - 19.8 passes
   * - 888.9 ps
     - 80 timeouts each
     - 0 to 60, 61 or 62, then 17 to 19 of the later rows, a different set each pass
     - cycle 72 to 104
     - 41, 41, 40, 40, 35, 27
     - 15.8 passes

Occupancy over the first drain pass at 800 ps, in core cycles from the pass start:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Timeout queue
     - FIFO
   * - 0 to 12
     - 0 to 1
     - fills to 8
   * - 12 to 68
     - rises by 0.6 a cycle to 32
     - 6 to 8
   * - 68 to 108
     - 31 to 32, one grant for each word sent
     - 6 to 8
   * - 108 to 188
     - drains to 0
     - 6 to 8, then drains
   * - 188 to 2,200
     - 0
     - 0

Cause
-----

The measurements confirm the cause that the specification gives in *Late sweeper records*
and sharpen it. In an idle pass the sweepers visit one row a cycle from row 0 and each row
can give one timeout, since all banks visit it in the same cycle and the queue grants one
request a cycle. The queue and the FIFO, 40 records together, are full after about 60
rows (57 at 800 ps, 61 to 63 at 888.9 ps). From there the queue grants a request only when the stream has taken a word, 0.4 a
core cycle at 800 ps, so 2 of every 5 later rows get a grant. After row 102 no row holds a
flow, the queue drains by cycle 188, and the stream stands idle for the other 2,000 cycles
of the pass.

At 800 ps ``clk_dma`` and ``clk_hi`` run 2 to 5, so the stream frees its slots in the same
cycles of every pass and the same 18 rows win each time. The other 28 rows of 57 to 102
get nothing until rows 0 to 56 have sent all ten of their timeouts, after pass 18, and then
need ten passes of their own, one timeout each a pass. That gives 19.8 passes. At 888.9 ps the ratio is 4 to 9,
the winning rows move from pass to pass, each late row gets about 0.44 timeouts a pass,
and about six of its ten are left when the early rows are done. That gives 15.8 passes.

So the bound is missed because the late rows are refused in favour of the early ones in
every pass, not because the stream is short of time. A pass has room for 880 words at
800 ps, and the drain needs 1,024 in about ten passes, since a row gives one timeout a
pass and holds ten flows.

Changes tried
-------------

Each change was tried on a scratch copy of the grade's sources with the testbench as
released: the workload with the probe at both clocks, then the 15 sign-off runs at 800 ps.
The drain column comes from a copy of the bench with the bound raised to 40 passes, so that
it runs to the last timeout. The testbench fixes what a change may do. Its shared-slot
trials (run ``test=cancel``) fill the queue and the FIFO with 60 flows from rows 30 to 89
and expect exactly ``QUEUE_DEPTH`` + ``FIFO_DEPTH`` of them to get through, its check of
the arbiter's turns takes a word to leave about nine words after it was arbitrated, and
several cases time their updates from the idle visit of rows 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 44

   * - Change
     - 800 ps
     - 888.9 ps
     - Sign-off runs at 800 ps, bound 16
   * - None (release 1.2)
     - 19.8
     - 15.8
     - workload fails, 108 flows without a timeout after 16 passes
   * - FIFO of 16 words
     - 19.8
     - 15.8
     - workload fails (76 flows), ``random`` seed 1 fails the arbiter's turns
   * - FIFO of 32 words
     - 19.8
     - 9.9
     - workload fails (12 flows), 9 more runs fail, shared-slot trials among them
   * - Pace from row 52, a row every 2 cycles
     - 19.8
     - 11.8
     - workload fails (28 flows)
   * - FIFO of 16 words and that pace
     - 9.9
     - 9.9
     - ``random`` seed 1 fails the arbiter's turns
   * - Pace from row 1, a row every 3 cycles
     - 9.9
     - 9.9
     - ``cancel`` fails, shared-slot trials give 22222222
   * - Pace from row 32, a row every 3 cycles
     - 9.9
     - 9.9
     - all 15 pass, and all 15 pass at 888.9 ps

A deeper FIFO moves the point at which the queue fills, but at 800 ps the rows after it are
still refused in the same pattern on every pass, so the drain stays at 19.8 passes even at
32 words. It also breaks the testbench's timing of the record path. A pace that is faster
than the stream (a row every 2 cycles against 0.4 words a cycle) fills the queue before the
last rows. Six more paces from rows 8 to 56 at a row every 2 or 3 cycles drained in 9.9
passes and passed the 15 runs at 800 ps. We chose rows 0 to 31 free and a row every 3
cycles after them. Rows 0 to 31 can put at most 32 records into the queue, which holds
them with the stream stopped, and a row every 3 cycles is below the stream's rate at any
``clk_hi`` up to 1.5 GHz. Rows 4 and 5 and the shared-slot fillers keep the timing that the
testbench expects. The ``ecc`` run, whose corrected-count case times a flip 60 cycles after
the idle visit of a random row, also passed with seeds 1 to 24, rows 3 to 86 among them,
though none of these seeds drew rows 58 to 61 (*Review* below).

The change
----------

The pass timer frees rows 0 to 31 at the pass start, and from cycle 32 one more row every
3 core cycles (``pace_row``, ``PACE_FREE_ROWS`` and ``PACE_STEP`` in the package). A
sweeper reads only while its cursor is at or below ``pace_row``, or while its pass is
late, since a pass still running at the next pass start would otherwise be paced again
from row 31 (review finding R42). Nothing else in the sweeper, the queue, the arbiter or
the FIFO changes. An idle pass now visits its last row
at cycle 317, and under full load the pace frees each row long before the free slots reach
it, so the longest pass of the ``sweep_bound`` run stays as it was. ``make grade-drain-figures`` on the changed sources gives:

.. list-table::
   :header-rows: 1

   * - ``clk_hi``
     - Timeouts a pass
     - Rows granted in passes 9 to 18
     - Queue peak
     - FIFO peak
     - Last timeout
   * - 800 ps
     - 103 in passes 9 to 12, then 102
     - every row that still holds an idle flow (row 102 holds four)
     - 17
     - 8
     - 9.9 passes
   * - 888.9 ps
     - 103 in passes 9 to 12, then 102
     - every row that still holds an idle flow
     - 15 to 16
     - 7 to 8
     - 9.9 passes

The drain is now set by the rows, each of which holds ten flows and gives one timeout a
pass, and no longer by the record path. The figures are the same with and without the
late-pass term, since an idle pass is never late.

Review
------

The change was reviewed before it was committed, as a diff, with this record and the
specification. The findings are R41 to R51 in *Design review*. Two were serious. A late
pass was paced again (R42), which the late-pass term fixes. The testbench's
corrected-count case in ``ecc`` takes one row a cycle in an idle pass and fails when its
seed draws rows 58 to 61 (R41). The sign-off's ``ecc`` run draws row 4 and passes, and no
pace of this form both keeps rows up to 101 inside the case's window and drains within
16 passes. The case stays open, and the testbench stays as released.

R47 was measured after the review with a copy of the bench whose host reads and clears
each flow as its timeout arrives (``grade_1250/tests/host_clears.patch``, ``make
grade-drain-clears``). The eviction records then share the stream, the queue fills again
from cycle 100 to 200 of a pass, 86 or 87 rows get a timeout in each of the first ten
passes, and the last timeout comes 19.9 passes late at 800 ps and 14.8 at 888.9 ps. The
same copy on release 1.2's sources gives 22.8 and 20.8 passes. This drain is outside the
bench's workload and stays open.

After the fix the 15 sign-off runs pass at 800 ps and at 888.9 ps, with the drain at 9.9
passes at both (``make grade-timeout-drain``), and the grade's unit benches pass (31
runs).
