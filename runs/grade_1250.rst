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

Release 1.2.1 changed the grade's RTL and laid it out again (*Release 1.2.1* below). The
sections before it describe release 1.2.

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

Release 1.2.1
-------------

Release 1.2.1 paces the grade's sweepers (*All-idle timeout drain of the 1.25 GHz grade*),
and the grade was synthesized and laid out again from RTL with the flow settings, spare
cells and ECO margin of G2. Two layouts were run.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 16 28

   * - Run
     - Commit
     - Setup at SS, ``func_high``
     - Hold at FF
     - Outcome
   * - G3, pace without the late-pass term
     - 96bb016 with the pace in the working tree
     - +29.2 ps by the flow, +33.0 ps at sign-off
     - +2.7 ps at sign-off
     - Every check passed but ``record``. The review then found the late-pass defect
       (R42), so the RTL changed and the layout was run again.
   * - G4, pace with the late-pass term
     - 2f224ea, record run at a3f9547
     - +29.2 ps by the flow, +36.0 ps at sign-off
     - +7.8 ps at sign-off
     - The record layout, SIGNOFF PASS. The ECO stage added 75 hold cells and
       routed them with 0 violations.

The record run (``signoff run signoff/flow_counter_1250.toml --record`` at a3f9547), its
verdicts with the times left out:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS flow_counter_1250: 30 passed; not applicable: antenna, levels, faults, record

The other 21 checks passed as well. The pace adds 16 flops and a 7-bit compare in each bank. Synthesis gave 22,309 cells
against 22,338, and the placed cells take 4,401 µm² against 4,365 µm², within the
mapping's spread. Placement utilization was 54.7% at the start and 56.0% placed. Global routing
ended with 36 gcell edges above the adjusted capacity, each with free tracks, and
detailed routing with 0 violations.

Slacks at SS in ``func_high``, in ps. The bank classes and the loop are from ``make
grade-known-risks`` on G4. The other rows come from ``report_checks`` in a scratch session
on G4's database with the record run's SS extraction and the grade's ``func_high``
constraints, except the record path, which is the sign-off's worst path of ``func_low``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Path class
     - Release 1.2
     - Release 1.2.1
     - Worst path of release 1.2.1
   * - Pace to a bank's read control
     - none
     - +71.7
     - ``pace_row[0]`` to bank 6's ``active``
   * - Match input register to a sweeper
     - +45.4
     - +38.2
     - ``in_data[7]`` to bank 9's ``check_cancel``
   * - Timeout queue's granted copy
     - +52.6
     - +46.3
     - bank 8's ``decide_needs_record`` to ``granted_record[5]``
   * - Issue
     - +63.0 (bank 5)
     - +40.7 (bank 7)
     - ``in_data[7]`` to ``read_row[1]``
   * - Address
     - +359.7 (bank 7)
     - +383.6 (bank 6)
     -
   * - Read, register file clock-to-output
     - +60.6 (bank 8)
     - +36.0 (bank 7)
     - ``rdata_out[54]`` to ``data_parity_error``, the block's worst
   * - Mux
     - +97.3 (bank 9)
     - +90.6 (bank 7)
     -
   * - Fanout
     - +111.7 (bank 7)
     - +86.7 (bank 9)
     -
   * - Write, register file setup
     - +49.3 (bank 3)
     - +46.0 (bank 2)
     - ``write_entry[32]`` to ``wdata_in[0]``
   * - Accumulate loop
     - +54.5
     - +52.9
     - ``accum_entry[4]`` to ``accum_entry[31]``
   * - Select to accumulate
     - +33.6
     - +46.1
     - ``select_same`` to ``accum_entry[31]``
   * - Record path on ``clk_dma``, ``func_low``
     - +228.4
     - +275.6
     - ``record_tready`` to ``output_data[45]``

The pace's paths keep 71.7 ps, and none of them is near the block's worst. The classes
moved by up to 25 ps either way with the new placement. The block's worst path is now a
register-file read in bank 7, whose delay is the kit's typical-only estimate.

Hold at FF is +7.8 ps, on bank 5's write register to its register file. In G3 the worst
hold was +2.7 ps on the scan-in path ``scan_in[2]`` to the first flop of its chain, where
the flow had read +10 ps after the ECO. The difference comes from the two ways of timing
a port from its clock tree that G1 showed, and the ECO's margin of 10 ps stays to cover
it. It was not changed in this release, since the constraints of both the flow and the
sign-off would have to count from the same arrival.

``make grade-clock-check`` on G4: ``clk_core`` skew 35.2 ps, insertion 220.4 to 255.6 ps
from ``clk_hi`` and 224.8 to 260.0 ps from ``clk_lo``, ``clk_dma`` skew 1.9 ps and
insertion 123.8 to 125.7 ps. SLVT is 3.0% of the cells (734 of 24,806). The record run read
IR drops of 1.13% on VDD (at bank 6's register file) and 1.86% on VSS (13.0 mV at
``macro_clock_driver_10``), at 44.55 mW over the whole workload run. VSS keeps 0.14 points
to the limit. ``make grade-power`` with all three modes read 44.53 mW in ``func_high``
(logic 11.20 mW, +0.4% on the record), 26.82 mW in ``func_low`` and 5.37 mW in
``scan_shift``. The drop on VSS follows the macro clock drivers' current, and the register
files' power in it is the specification's estimate, so a figure closer to the limit than
that would need the register file's own power view.

The chains hold 827 flops each, the last 821, and the DMA chain 71 (``make
grade-scan-shift``, 39 passed). The switchover record gives a shortest ``clk_core``
phase of 399.7 ps at FF and 399.8 ps at SS on the final netlist, and 192 of 192 checks
passed. The spare cells stand at the points of release 1.2, and the picture in *Spare
cells* above is that of G4, with the spares in green.

What was not run
----------------

* Paths into and out of the register files rest on its typical-only view, and are
  estimates, as are its power and the IR drop.
* The bench's corrected-count case with seeds that draw rows 58 to 61 fails against the
  pace (*Design review*, R41). The sign-off's runs do not draw them.
* The drain with eviction records competing for the stream was measured only by a copy
  of the bench whose host clears each flow as its timeout arrives (``make
  grade-drain-clears``): 19.9 passes at 800 ps and 14.8 at 888.9 ps (R47).
