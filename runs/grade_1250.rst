Layout of the 1.25 GHz grade
============================

The grade ``flow_counter_1250`` is release 1.1's function with ``clk_hi`` at 800 ps,
synthesized and laid out anew in the slot of release 1.0.1. It was planned in *Plan of
the 1.25 GHz grade*. Its sources are the copy that ``make grade-source`` builds from the
locked RTL, the release 1.1 patch and ``grade_1250/``. The record layout came from the
flow of commit 60659eb, and the record run of ``flow_counter_1250`` (``signoff run
signoff/flow_counter_1250.toml --record``) judged it with the configuration of that
commit and the views that f166b8e committed. The known-risk tables below come from
``make grade-known-risks`` on that layout and run. The clean-checkout ``make signoff`` of
f166b8e rebuilt the layout byte for byte and repeated every figure.

The grade closed on the first layout with the release's settings. Synthesis for 800 ps
and the flow's own repair were enough, and no register, macro or RTL change of the plan's
later steps was needed. The macros stand in the slots that the release's rule gives,
which are those of release 1.0.1, since every bank hop met timing there.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 16 34

   * - Run
     - Commit
     - Setup at SS, ``func_high``
     - Hold at FF
     - Outcome
   * - G1, release settings
     - 8d6ffa3, its sign-off configuration not yet committed
     - +10.7 ps at global route, +13.8 ps at sign-off
     - −1.4 ps at sign-off
     - One hold miss, ``scan_in[8]`` to ``u_stream.output_data[8]/SI``, which the
       flow read at +5.4 ps and the ECO stage's 5 ps margin left alone
   * - G2, spare cells, ECO hold margin 10 ps
     - 60659eb
     - +23.2 ps at global route, +33.6 ps at sign-off
     - +3.3 ps at sign-off
     - The record layout. The ECO stage added 74 hold cells and routed them with 0
       violations.

Both runs had no overflow at global route (14 and 40 gcell edges above the adjusted
capacity, each with free tracks) and 0 violations after detailed routing. The setup
difference between them is the placement that the spare cells changed, not a fix.

G1 showed that the sign-off and the flow time a port path from different clock arrivals.
The sign-off takes the arrival of one reference register of the port's tree (65.8 ps on
the DMA tree at FF), and the flow's constraints the mean arrival that its own SDC
computes after the tree. The scan-in path to ``u_stream.output_data[8]`` had one hold cell
and read +5.4 ps by the flow and −1.4 ps at sign-off:

.. code-block:: text

   0.0658  input external delay
   0.0737 v scan_in[8] (in)
   0.0900 v hold2817/Y (HB1xp67_ASAP7_75t_R)
   0.0900 v u_stream.output_data[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.0914    data required time
  -0.0014    slack (VIOLATED)

The grade's ECO stage therefore repairs hold to 10 ps (``grade_1250/settings.mk``). On
G2 it found a worst hold of +2.5 ps by the flow's extraction and left +10.1 ps, which
the sign-off read as +3.3 ps.

Path classes
------------

Slacks at SS in ``func_high``, in ps. Release 1.1's first two rows are from its ECO's
record run. Its bank hops and loop are those of release 1.0.1 (*Known-risk timing on the
release 1.0.1 layout*), since the ECO moved no cell and its known-risk timing was not
run. The grade's rows are from its record run and ``make grade-known-risks``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Path class
     - 1.1 at 888.9 ps
     - Grade at 800 ps
     - Worst path of the grade
   * - Match input register to a sweeper
     - +37.4
     - +45.4
     - ``in_data[7]`` to bank 1's ``check_cancel``
   * - Timeout queue's granted copy
     - +28.2
     - +52.6
     - bank 6's ``decide_row[0]`` to ``granted_record[11]``
   * - Issue
     - +67.8 (bank 2)
     - +63.0 (bank 5)
     -
   * - Address
     - +493.0 (bank 1)
     - +359.7 (bank 7)
     -
   * - Read, register file clock-to-output
     - +74.1 (bank 7)
     - +60.6 (bank 8)
     -
   * - Mux
     - +111.2 (bank 7)
     - +97.3 (bank 9)
     -
   * - Fanout
     - +142.7 (bank 2)
     - +111.7 (bank 7)
     -
   * - Write, register file setup
     - +57.4 (bank 8)
     - +49.3 (bank 3)
     - ``write_entry[50]`` to ``wdata_in[16]``
   * - Accumulate loop
     - +75.0
     - +54.5
     -
   * - Select to accumulate
     - not listed
     - +33.6
     - ``select_same`` to ``credits[5]``, the block's worst
   * - Record path on ``clk_dma``
     - +336.2
     - +228.4
     - ``record_tready`` to ``output_data[49]``, also the worst of ``func_low``

Every class gained on its estimate in the plan, by 60 to 110 ps, because synthesis mapped
the logic for 800 ps and repair worked to the tighter clock. The block's worst path is now
``u_select.select_same`` to ``u_accumulate.credits[5]`` (+33.6 ps), which the plan did
not list. The record path lost 108 ps against release 1.0.1 but keeps 228 ps. It runs
from ``record_tready`` through the FIFO's read-pointer compare and two select nets of 20
loads to the output register, in RVT that repair had no reason to change.

Hold at FF: +3.3 ps (the scan-in path above), then ``match_data[7]`` to ``in_data[7]``
(+7.7 ps) and bank 5's write (+8.0 ps). The write and address hops keep 8.0 and 8.5 ps.

Timing repair kept SLVT to 3.2% of the cells (775 of 24,566 by ``make grade-slvt-share``),
against 2.3% in release 1.0.1. The flow's area is 4,365 µm² of cells against 4,285 µm².

Clock trees
-----------

``make grade-clock-check``: ``clk_core`` skew 38.8 ps in both modes, insertion 223.6 to
262.5 ps from ``clk_hi`` and 228.2 to 267.0 ps from ``clk_lo`` at SS, the macro clock
pins at 191.6 to 244.6 ps. ``clk_dma`` skew 1.7 ps and insertion 121.3 to 123.1 ps. The
35 spare flops hang on ``clk_core`` leaves like any register.

Power grid
----------

The plan estimated 1.13% on VDD and 1.89% on VSS. The record run read 1.13% on VDD
(7.9 mV, at bank 6's register file) and 1.89% on VSS (13.3 mV, at the macro clock driver
of bank 5), at 45.2 mW in ``func_high`` at TT. The grid is the release's, and VSS keeps
0.11 points to the limit.

The power comes from the run ``test=workload +frames=80`` over its load, 1,024 ns from
``load_start_ns`` to ``load_end_ns``, because the full workload run stops at the
bench's bound on the all-idle timeout drain (below). ``make grade-power`` with all three
modes read 45.20 mW in ``func_high`` (logic 11.87 mW, +0.6% on the record), 26.65 mW in
``func_low`` and 5.35 mW in ``scan_shift``, with the register files at their estimate.

Timeout drain
-------------

The bench holds the last timeout of the all-idle workload to 16 passes, which
*Specification*, section *Late sweeper records*, derives for ``clk_hi`` at 1.125 GHz. At
800 ps the stream drains 0.4 words a core cycle instead of 0.44, and 108 of the 1,024
flows were still owed a timeout after 16 passes. ``make grade-timeout-drain`` runs two
copies of the grade's bench at 0.8 ns. The one with the released bound stops at it, and
the one with the bound raised to 40 passes passes with every timeout sent, the last 19.8
passes after the flows went idle, and an update rate of 93.75%. The bench stays as
released, and the workload run, and with it coverage, mutants, the netlist runs of the
workload and the update-rate goal, stand in ``signoff/pending``.

Spare cells
-----------

252 spare cells in seven clusters of 36 (``grade_1250/flow/spare_cells.tcl``), created in
the global-placement hook after the chains are stitched. Each cluster has 4 ``INVx1``,
2 ``INVx2``, 3 ``BUFx2``, 1 ``BUFx4``, 3 ``NAND2x1``, 1 ``NAND3x1``, 3 ``NOR2x1``, 1
``NOR3x1``, 2 ``AOI21x1``, 2 ``OAI21x1``, 1 ``AOI22x1``, 1 ``OAI22x1``, 2 ``AND2x2``, 1
``AND4x1``, 2 ``OR2x2``, 1 ``AO21x1``, 1 ``OA21x2`` and 5 ``SDFHx1`` flops, with one
``TIELO`` and one ``TIEHI`` cell. The plan named five clusters of 50. The floorplan gave
seven: the 4.3 µm between banks 7 and 4 holds no cluster, the stacked banks 8 and 9 stand
30 µm below the head's others, and the elbow's left holds two queues apart from the
update core.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Cluster
     - Point (µm)
     - Beside
   * - 0
     - 17.31, 103.80
     - banks 6 and 7
   * - 1
     - 55.92, 106.37
     - banks 4 and 5
   * - 2
     - 18.59, 72.91
     - banks 8 and 9
   * - 3
     - 60.04, 54.89
     - the update core (select, accumulate, config, issue, return)
   * - 4
     - 13.96, 34.04
     - the FIFO, the stream output and the timeout queue
   * - 5
     - 37.90, 19.36
     - the eviction queue
   * - 6
     - 100.96, 36.10
     - the foot's banks (0 to 3)

All 252 spares keep their masters in the final database. Legalization moved none of them
more than 3.2 µm, and each stands within 5.4 µm of its point (cell origin, Manhattan).
The spare flops are on no chain. ``make grade-floorplan-check`` and ``make grade-scan-shift`` set them aside by
their tied inputs and open outputs (35 of them), and fail any other flop off a chain.

.. image:: grade_1250_routed.png
   :alt: routed layout of the grade, the ten register files on both legs and the seven spare clusters in green

What was not run
----------------

* The sign-off's coverage and mutants of the grade, since the workload run does not
  pass (``signoff/pending``). The grade's RTL equals release 1.1's patched copy, whose
  coverage and mutants the ECO's record run measured with the same bench at 888.9 ps.
* Paths into and out of the register files rest on its typical-only view, and are
  estimates, as are its power and the IR drop.
