Power recovery of the derivative (release 1.5)
==============================================

Release 1.5 (``flow_counter_8bank_lp``) is release 1.4's eight-bank derivative with clock
gates on the registers that hold, a clock tree built through them and a power recovery
step on the routed database, laid out anew in release 1.4's slot. Its sources are the copy
that ``make lp-source`` builds from release 1.4's copy and
``derivative_8bank_lp/derivative_8bank_lp.patch``. The power of release 1.4 that decided
the groups is in *Power of release 1.4, by unit and by class*. The layout below came from
the flow of 94cc198. Later commits changed the bench, the checks and the make files, and
the flow's input hashes stayed the same, so the DEF is the same file (sha256 90e1865c...).
The record run (``signoff run signoff/flow_counter_8bank_lp.toml --record``) judged it
with the sources and configuration of cc47b6d.

The release closed on its first full pass with the flow's own repair, as release 1.4 did.
Two changes were tried after it and judged on the sign-off's slack and power checks: the
power recovery in the post-route ECO stage, which stays, and a hold margin of 14 ps in that
stage, which was taken back.

Gating plan
-----------

One gate per group of registers with a common load, through the ``clock_gate`` wrapper,
with ``scan_en`` as its test enable. Each gate is enabled by the condition that loads its
registers at the next edge, which is the next value of the valid that qualifies them. The
valids, the update pipeline's stages and the accumulate loop stay on the free-running
clock. ``make lp-gate-groups`` on the synthesized netlist::

   gate                                                     gates  flops per gate
   g_bank[*].u_bank.u_data_gate.u_icg                           8    512     64.0
   g_bank[*].u_bank.u_read_gate.u_icg                           8     56      7.0
   g_bank[*].u_bank.u_sweeper.u_check_gate.u_icg                8    536     67.0
   g_bank[*].u_bank.u_sweeper.u_decide_gate.u_icg               8    552     69.0
   g_bank[*].u_bank.u_sweeper.u_front_gate.u_icg                8    136     17.0
   g_bank[*].u_bank.u_sweeper.u_history_gate.u_icg              8    224     28.0
   g_bank[*].u_bank.u_sweeper.u_state_gate.u_icg                8     80     10.0
   g_bank[*].u_bank.u_write_gate.u_icg                          8    512     64.0
   u_config.u_config_gate.u_icg                                 1     26     26.0
   gate groups: 65 gates clock 2634 of 6017 registers (43.8%)

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable (loads them at the next edge)
     - Qualified by
   * - ``u_read_gate``
     - bank's read row
     - ``update_read || sweep_read``
     - ``read_enable``
   * - ``u_data_gate``
     - stored word, syndrome, parity error
     - ``read_done``
     - the select stage's and the sweeper's own valids
   * - ``u_write_gate``
     - write row and entry
     - ``result_here || sweep_load``
     - ``write_valid``
   * - ``u_state_gate``
     - clearing, cursor, active, pending pass
     - ``reset || clearing || sweep_read || pass_start``
     - (state)
   * - ``u_history_gate``
     - four update rows of the cancel history
     - ``port_update || |history_valid[2:0]``
     - ``history_valid``
   * - ``u_front_gate``
     - port cancel, read and data rows and cancels
     - ``sweep_read || port_valid || read_valid``
     - ``port_valid``, ``read_valid``, ``data_valid``
   * - ``u_check_gate``
     - check row, cancel, entry and flags
     - ``data_valid``
     - ``check_valid``
   * - ``u_decide_gate``
     - decide row, entry, error, age, counts flag
     - ``check_valid``
     - ``decide_write``, ``decide_needs_record``
   * - ``u_config_gate``
     - first-write flag, stage id, sweep period, age limit
     - ``reset || config_write``
     - (state)

The loads that were written as enables in release 1.4 became gated clocks, so the
registers behind a gate load unconditionally and their hold multiplexers fall away:
synthesis gave 18,186 cells against release 1.4's 19,016. Function at the ports is
release 1.4's: ``make lp-lockstep`` ran the bench's 23 runs on both RTLs and found no
difference in any port in any time step (23 of 23), and stops at the first difference
when one output is delayed by a cycle (``make lp-lockstep-selftest``). The bench counts
each gate's pulses against the accesses that load its registers, and each of the nine
gates with its enable tied high fails the workload run.

Floorplan and placement
-----------------------

The outline, macros, pins and spare clusters are release 1.4's. ``make
lp-floorplan-check``::

   macro places: PASS, 8 macros at the reference's origins and orientations
   check_floorplan: die 105.192 x 130.140 um, L core 10855.5 um2, notch from (63.396, 71.820)
   check_floorplan: utilization 53.2 % at the start, 54.3 % placed
   check_floorplan: 8 macros, the farthest pin edge 93.9 um from the inner corner
   check_floorplan: 9 chains of 740, 740, 740, 740, 740, 740, 740, 736, 71 DMA flops
   check_floorplan: PASS

The macro check holds the eight register files to the origins and orientations of
release 1.4's floorplan, which its routed DEF keeps, and fails on bank 1 moved by one site
(``make lp-macro-check-selftest``). Utilization is 0.7 points below release 1.4's.

Placement leaves a bank's gate by its enable logic: on the placed layout 32 of the 65 gates
stand more than 10 µm from the centroid of their registers, the farthest 42.7 µm. The tree
builder moves each gate to its registers and builds the tree through it. On the routed
layout (``make lp-gate-places``)::

   gate places: 65 gates, median 0.9 um and largest 8.2 um from their registers' centroid

Global routing ended with 67 gcell edges above their adjusted capacity, none short of
tracks (release 1.4: 21), and 191,672 µm of global routes (release 1.4: 199,004).

First routed pass
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Cells
   * - Clock tree and its repair
     - +24.9 ps (flow)
     - +8.0 ps (flow)
     - 317 tree buffers on ``clk_core`` (release 1.4: 208), 321 hold cells
   * - Global route and its repair
     - no violation
     - ``-``
     - 33 hold cells
   * - Detailed route
     - ``-``
     - ``-``
     - 2,561 violations in the first pass, 0 after the ninth
   * - Post-route ECO stage, power recovery and hold margin 10 ps
     - +83.7 ps before, +85.3 ps after the recovery, +84.0 ps after routing (flow)
     - +1.4 ps at FF before, +10.1 ps after (flow)
     - 748 cells resized (497 down, 173 to a higher threshold, 78 up), 65 hold cells
   * - Sign-off, record run
     - +98.7 ps
     - +1.7 ps at FF
     - ``-``

Power recovery
--------------

The ECO stage of the release's flow copy downsizes cells and moves them to higher
thresholds with the slack that they have beyond the routed layout's own worst setup slack
at SS, so the layout's margin stays where the repair left it, and then repairs hold to the
stage's margin. On the first routed layout it resized 748 cells, and the sign-off's power
and slack checks read:

.. list-table::
   :header-rows: 1

   * - Layout
     - Power, ``func_high`` at TT
     - Setup at SS
     - Hold at FF
   * - Without the recovery (``--only slack,power``)
     - 28.403 mW
     - +90.4 ps
     - +1.7 ps
   * - With the recovery
     - 28.395 mW
     - +98.7 ps
     - +1.7 ps

The recovery saves 7.5 µW. Leakage is 0.04 mW of the logic and combinational logic
0.5 mW, so little is left for sizing once the registers are gated. The recovery also
upsized 78 cells, which lifted the worst setup path by 8 ps.

Hold margin
-----------

The worst hold end at FF in every functional mode is ``scan_in[8]`` into
``u_stream.output_data[7]`` (its scan input), at +1.7 ps, where release 1.4's was
``scan_in[2]`` at +5.5 ps. The flow reads this port path 8 ps better than the sign-off,
which times the input from the DMA tree's arrival. A run with the ECO stage's hold margin
raised from 10 to 14 ps added 260 hold cells instead of 65 and left this end at +1.7 ps,
since the flow already saw it above 14 ps. The margin went back to release 1.4's 10 ps.

Closure by violation class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Record run
     - Note
   * - Setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - +98.7 / +166.1 / +336.8 ps
     - worst ``func_high`` path a write-entry register of bank 2 through the ECC encoder into
       its register file, launched from behind the bank's write gate; worst ``func_low``
       path ``record_tready`` into the stream's output register
   * - Hold at FF, ``func_high`` / ``func_low`` / ``scan_shift``
     - +1.7 / +1.7 / +7.2 ps
     - ``scan_in[8]`` into a scan input of the stream output; see *Hold margin*
   * - Hold at SS, every mode
     - +17.0 ps
     - ``electrical`` 19 of 19
   * - Port skew, ``clk_hi`` / ``clk_lo`` / ``clk_dma`` at SS
     - 12.3 / 12.3 / 1.1 ps
     - limits 44.4, 66.7 and 100 ps
   * - Clock slew at TT
     - 40.5 ps
     - limit 60 ps
   * - Static IR drop, VDD / VSS
     - 1.18% / 1.53%
     - worst VDD point at a leaf buffer of the core tree, worst VSS at a register file's
       clock driver

Final layout against release 1.4
--------------------------------

From the record runs of both releases and the project's checks on each layout (release
1.4: ``make derivative-checks`` at 2452051 and ``make derivative-power-breakdown`` at
390b5fe; release 1.5: ``make lp-checks`` and ``make lp-power-breakdown`` at cc47b6d).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Power, ``func_high`` / ``func_low`` / ``scan_shift`` (``make *-power``)
     - 32.47 / 21.73 / 4.47 mW
     - 28.38 / 19.00 / 4.51 mW
   * - Power, ``func_high``, sign-off
     - 32.446 mW
     - 28.395 mW
   * - Logic, sign-off (total less the register files)
     - 8.431 mW
     - 4.382 mW
   * - Clock tree / registers / combinational, sign-off
     - 2.512 / 5.317 / 0.602 mW
     - 1.914 / 1.963 / 0.505 mW
   * - Leakage, sign-off (inside the three)
     - 0.037 mW
     - 0.043 mW
   * - Cells after synthesis (the sign-off's count)
     - 19,008
     - 18,178
   * - Cell area besides the macros
     - 3,813.9 µm²
     - 3,739.7 µm²
   * - Clock gates
     - 72 (queues and FIFO)
     - 137 (65 new)
   * - Wire length
     - 150,819 µm
     - 146,067 µm
   * - IR drop, VDD / VSS
     - 0.87% / 1.61%
     - 1.18% / 1.53%
   * - ``clk_core`` skew, ``func_high`` / ``func_low``
     - 36.6 / 36.6 ps
     - 34.6 / 34.6 ps
   * - ``clk_core`` insertion, ``func_high`` / ``func_low``
     - 222.0 to 258.6 / 224.9 to 261.5 ps
     - 245.8 to 280.4 / 250.6 to 285.2 ps
   * - ``clk_dma`` skew / insertion
     - 3.7 / 128.9 ps
     - 2.3 / 128.7 ps
   * - Worst setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - +103.1 / +235.6 / +335.3 ps
     - +98.7 / +166.1 / +336.8 ps
   * - Worst hold at FF, ``func_high`` / ``func_low`` / ``scan_shift``
     - +5.5 / +6.7 / +6.2 ps
     - +1.7 / +1.7 / +7.2 ps
   * - SLVT share
     - 3.7%
     - 2.8%
   * - Shortest ``clk_core`` phase on the final netlist, SS / FF
     - 444.2 / 444.2 ps
     - 444.3 / 444.2 ps
   * - Switch time, longest on the final netlist
     - 3.80 ``clk_lo`` cycles
     - 3.80 ``clk_lo`` cycles

The logic draws 4.38 mW against 8.43 mW, 48% less, and the block 12.5% less. The gates
put 109 more buffers on the core tree, yet the tree's power falls by 0.60 mW, since the
buffers after a gate switch only when it opens. The insertion grows by about 22 ps, the
gate's own delay, and stays within the 380 ps limit. Power per unit is in *Power of release
1.5, by unit and by class* below.

The routed layout, with the 65 new clock gates highlighted:

.. image:: derivative_8bank_lp_routed.png

Power of release 1.5, by unit and by class
------------------------------------------

``make lp-power-breakdown`` at cc47b6d, on the activity of ``make lp-power`` and against
the record run's power check (unit sum 4.3825 mW against the total 4.3824 mW; logic
4.382 mW here and by the sign-off). Release 1.4's column is from *Power of release 1.4, by
unit and by class*, by the same rules.

.. list-table:: ``func_high`` at TT, mW
   :header-rows: 1

   * - Unit
     - Release 1.4
     - Release 1.5
   * - Bank slices, all eight
     - 1.737
     - 0.399
   * - Sweepers, all eight
     - 2.400
     - 0.456
   * - Input / issue / select / accumulate / return stages
     - 0.069 / 0.053 / 0.317 / 0.259 / 0.423
     - 0.068 / 0.053 / 0.310 / 0.250 / 0.419
   * - Timeout queue / eviction queue / FIFO
     - 0.096 / 0.068 / 0.077
     - 0.086 / 0.068 / 0.074
   * - Stream output / record arbiter / sweep timer
     - 0.050 / 0.014 / 0.056
     - 0.044 / 0.014 / 0.054
   * - Configuration
     - 0.080
     - 0.042
   * - Clock switch and reset logic
     - 0.020
     - 0.020
   * - Clock tree buffers and drivers
     - 2.498
     - 1.811
   * - Spare cells
     - 0.043
     - 0.043
   * - Flow-inserted and the rest
     - 0.213
     - 0.168
   * - Logic
     - 8.474
     - 4.382

.. list-table:: By class, mW
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - Clock tree (buffers, inverters, drivers, gates, switch)
     - 2.566
     - 1.937
   * - Registers, of which at the clock pins
     - 5.326, 4.996
     - 1.962, 1.658
   * - Combinational
     - 0.582
     - 0.484
   * - Leakage (inside the three)
     - 0.037
     - 0.043

A bank with its sweeper now draws 0.107 mW against 0.517 mW. The gates themselves take
0.117 mW (0.059 mW for the 72 of release 1.4). The update pipeline, which loads every
cycle at full load, is unchanged within 3%. Leakage rises by 6 µW with the gates and the
tree's added buffers.
