Sign-off of release 1.0.1
=========================

The layout with the rebuilt clock switch and the frozen outline was built by ``make
route views`` from the flow of commit c112058, and the sign-off command ran whole on it
with ``signoff run signoff/flow_counter.toml --out build/signoff/flow_counter -j 8
--record``, in all three modes at SS, TT and FF, in 13 min. The committed views and
``runs/signoff.csv`` come from this run.

Every check passed, and ``signoff/pending`` is empty::

   PASS  slack        66 of 66 items passed, 260 s
   PASS  clocks       21 of 21 items passed, 662 s
   PASS  ir           2 of 2 items passed, 672 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS flow_counter: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (flow of 26f3046)
     - This run
   * - Setup WNS at SS, func_high / func_low / scan_shift (ps)
     - +79.5 / +321.0 / +751.3
     - +37.4 / +336.2 / +336.8
   * - Hold WNS at FF, every mode (ps)
     - +5.0
     - +4.9
   * - Clock gating setup / hold at SS, func_high (ps)
     - checked in the integrated clock gate
     - +364.2 / +24.7
   * - Hold cells (``scripts/hold_cells.tcl``)
     - 776
     - 553
   * - Cells after synthesis
     - 21,661
     - 21,921
   * - Standard-cell area (µm²)
     - 4,283
     - 4,285
   * - Wire length (µm)
     - 181,127
     - 183,068
   * - Power, func_high workload (mW)
     - 39.7
     - 39.7
   * - IR drop, VDD / VSS
     - 1.02% (7.1 mV) / 1.75% (12.3 mV)
     - 1.02% (7.1 mV) / 1.70% (11.9 mV)
   * - Mutants caught, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - Die area (µm²), locked goal at most 15,560
     - 15,559.018, open on a goal of 15,559
     - 15,559.018, met

The worst setup path in ``func_high`` is now a logic path from the match input register
to bank 5's sweeper, at +37.4 ps. In release 1.0 it was a read of bank 5's register file,
at +79.5 ps. The flow repairs setup to a margin of 0 ps, so the figure is where repair
stopped on this placement. The clock path is not the cause: insertion fell from 269.2 ps
to 249.6 ps at SS (``make clock-check``). The worst setup path in ``scan_shift`` is the
switch's own synchronizer into its enable latch, which holds it for half a period.

Worst paths
-----------

Excerpts of the sign-off timing reports, the worst path of each mode: setup at SS and
hold at FF. Times are in ns.

``func_high``, setup at SS, +37.4 ps

.. code-block:: text

   Startpoint: u_input.in_data[9]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: g_bank[5].u_bank.u_sweeper.pass_pending$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_hi)
   Path Group: clk_hi
   ...
                                      1.0146   data arrival time
                                      1.0520   data required time
                                      0.0374   slack (MET)

``func_high``, hold at FF, +4.9 ps

.. code-block:: text

   Startpoint: g_bank[8].u_bank.write_row[1]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: g_bank[8].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_hi)
   Path Group: clk_hi
   ...
                                      0.1793   data arrival time
                                      0.1743   data required time
                                      0.0049   slack (MET)

``func_low``, setup at SS, +336.2 ps

.. code-block:: text

   Startpoint: record_tready (input port clocked by clk_dma)
   Endpoint: u_stream.output_data[49]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_dma)
   Path Group: clk_dma
   ...
                                      1.6838   data arrival time
                                      2.0200   data required time
                                      0.3362   slack (MET)

``func_low``, hold at FF, +4.9 ps

.. code-block:: text

   Startpoint: g_bank[8].u_bank.write_row[1]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_lo)
   Endpoint: g_bank[8].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_lo)
   Path Group: clk_lo
   ...
                                      0.1832   data arrival time
                                      0.1783   data required time
                                      0.0049   slack (MET)

``scan_shift``, setup at SS, +336.8 ps

.. code-block:: text

   Startpoint: u_clock_reset.u_clock_switch.u_sync_cell_hi.stage[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: u_clock_reset.u_clock_switch.u_gate_hi.u_latch
             (negative level-sensitive latch clocked by clk_hi)
   Path Group: clk_hi
   ...
                                      0.1110   data arrival time
                                      0.4478   data required time
                                      0.3368   slack (MET)

``scan_shift``, hold at FF, +4.9 ps

.. code-block:: text

   Startpoint: g_bank[8].u_bank.write_row[1]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: g_bank[8].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Group: scan_clk
   ...
                                      0.1848   data arrival time
                                      0.1798   data required time
                                      0.0049   slack (MET)

What this run does not cover
----------------------------

* The project's own checks ran on the same layout beside it, and all passed:
  ``make clock-check`` (core skew 39.9 ps, insertion 249.6 ps in ``func_high`` and 255.8
  ps in ``func_low``), ``slvt-share`` (2.3%), ``switchover-layout`` (192 passed),
  ``four-state`` (26 passed) and ``scan-shift`` (39 passed).
* Paths that touch the register files, their power and the IR drop rest on their
  typical-only view and are estimates.
