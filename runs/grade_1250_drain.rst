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
