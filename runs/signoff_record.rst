Sign-off of the recovered layout
================================

The layout with the hold-fix recovery and the ECO stage was built by ``make route views``
from the flow of commit 26f3046 (RTL of 5892a6f), and the sign-off command ran whole on it
with ``signoff run signoff/flow_counter.toml --out build/signoff/flow_counter -j 8
--record``, in all three modes at SS, TT and FF, in 11 min 55 s. The committed views and
``runs/signoff.csv`` come from this run and were committed with this record.

Every check passed except ``goals``::

   PASS  slack        54 of 54 items passed, 486 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1070 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 15559 (at most 15559)
   SIGNOFF FAIL flow_counter (not signed off): 28 passed; failed: goals

The die is the box frozen at RTL freeze, 119.556 × 130.140 µm, whose area is
15,559.018 µm². The locked goal names that box and allows at most 15,559 µm², its area
rounded down. The limit misstates the frozen outline by 0.018 µm², so the item stands in
``signoff/pending`` with that reason and the outline is not changed. With the row in
place the verdict is SIGNOFF OPEN.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 358d1fa
     - This run
   * - Setup WNS at SS, func_high / func_low / scan_shift (ps)
     - +67 / +247 / +544
     - +79.5 / +321.0 / +751.3
   * - Hold WNS at FF / SS, every mode (ps)
     - +10.6 / +37.3
     - +5.0 / +27.8
   * - Hold cells (``scripts/hold_cells.tcl``)
     - 7,802
     - 776
   * - Standard-cell area (µm²)
     - 4,857
     - 4,283
   * - Power, func_high workload (mW)
     - 39.9
     - 39.7
   * - IR drop, VDD / VSS
     - 1.42% (9.9 mV) worst rail
     - 1.02% (7.1 mV) / 1.75% (12.3 mV)
   * - Mutants caught, all / control
     - 90% / 90%
     - 96.7% / 95%
   * - Coverage, lines / branches
     - 100% / 99.4%
     - 100% / 100%
   * - Router violations, DRC
     - 0, pass
     - 0, pass

The worst VSS drop is at ``macro_clock_driver_10`` (62.3, 126.9 µm), in the strip above
the last row of VSS feed points at y = 115 µm, and the worst VDD drop is at bank 6's
register file. The worst setup path at SS in func_high is now a read of bank 5's register
file into its parity flag, where the macro clock comes about 50 ps after the flop's at
SS. The worst write path, which set the figure at 358d1fa through its chain of ten hold
buffers, no longer binds.

Worst paths
-----------

Excerpts of the sign-off timing reports, the worst path of each mode: setup at SS and
hold at FF. Times are in ns.

``func_high``, setup at SS, +79.5 ps

.. code-block:: text

   Startpoint: g_bank[5].u_bank.u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: g_bank[5].u_bank.data_parity_error$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_hi)
   ...
                                           0.9778   data arrival time
                                           1.0573   data required time
                                           0.0795   slack (MET)

``func_high``, hold at FF, +5.0 ps

.. code-block:: text

   Startpoint: g_bank[2].u_bank.write_entry[23]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: g_bank[2].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_hi)
   ...
                                           0.2068   data arrival time
                                           0.2018   data required time
                                           0.0050   slack (MET)

``func_low``, setup at SS, +321.0 ps

.. code-block:: text

   Startpoint: record_tready (input port clocked by clk_dma)
   Endpoint: u_stream.output_data[30]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_dma)
   Path Group: clk_dma
   ...
                                           1.6982   data arrival time
                                           2.0192   data required time
                                           0.3210   slack (MET)

``func_low``, hold at FF, +5.0 ps

.. code-block:: text

   Startpoint: g_bank[2].u_bank.write_entry[23]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_lo)
   Endpoint: g_bank[2].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by clk_lo)
   ...
                                           0.2058   data arrival time
                                           0.2008   data required time
                                           0.0050   slack (MET)

``scan_shift``, setup at SS, +751.3 ps

.. code-block:: text

   Startpoint: u_clock_reset.u_clock_switch.u_sync_cell_hi.stage[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_hi)
   Endpoint: u_clock_reset.u_clock_switch.u_gate_hi.u_icg
             (rising clock gating-check end-point clocked by clk_hi)
   ...
                                           0.1061   data arrival time
                                           0.8575   data required time
                                           0.7513   slack (MET)

``scan_shift``, hold at FF, +5.0 ps

.. code-block:: text

   Startpoint: g_bank[2].u_bank.write_entry[23]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: g_bank[2].u_bank.u_ram.u_macro
             (rising edge-triggered flip-flop clocked by scan_clk)
   ...
                                           0.2047   data arrival time
                                           0.1996   data required time
                                           0.0050   slack (MET)

What this run does not cover
----------------------------

* The project's own checks ran on the same layout beside it: ``make clock-check``,
  ``slvt-share``, ``four-state`` and ``scan-shift`` passed. ``make switchover-layout``
  failed on the phase check of the netlist runs with delays, which stands in
  ``signoff/pending`` (row ``switchover_layout_phase``) and in the switchover record.
* Paths that touch the register files rest on their typical-only view and are
  estimates.
