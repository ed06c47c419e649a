Power of release 1.4, by unit and by class
==========================================

Release 1.4 (``flow_counter_8bank``) draws 32.45 mW in ``func_high`` at TT over the
workload, of which the eight register files take 24 mW. The logic's share is split by
unit and by class to decide which registers release 1.5 should clock through gates. The
figures come from ``make derivative-power-breakdown`` (``tools/power_breakdown.mk``),
which reads the ``func_high`` activity of ``make derivative-power`` again on the same
netlist and parasitics and keeps each instance's power. It was run at 390b5fe, with the
breakdown's own make file and scripts not yet committed and with local changes to
release 1.5's patch and configuration, which release 1.4 does not read. ``make
derivative-power`` ran at e076542, and the sign-off's power check was run as::

   signoff run signoff/flow_counter_8bank.toml --only power --out build/signoff/p14_power

Release 1.4's source copy, synthesis and flow inputs hash the same at e076542 and 390b5fe,
so no step was redone. The layout in ``build/8bank`` is release 1.4's record layout rebuilt
from these sources, its DEF byte-equal to the record's (sha256 58d45a02...), and the
sign-off's report names the same DEF. The netlist and SPEF of the run hash to b2c813c5...
and 16270c0a....

This breakdown was measured and written alongside release 1.5's first RTL change, not
before it: the gating RTL was committed in 94cc198 and this record and its make file in
77b9c0e and ce1028e. The groups were chosen from the plan's count of the bank slices'
flops, and the breakdown confirmed them (section *Register groups and gating*) without
changing any.

Method
------

* The activity is the VCD of the workload run (34,335 ns, ``clk_hi`` at 0.8889 ns,
  testbench passed). All 97,484 pins took their activity from it.
* Each instance's internal, switching and leakage power comes from the same reading that
  gives the power-modes total. Classes follow that report's grouping: a cell whose every
  output lies on a clock network counts as clock tree, a cell with a register clock pin as
  a register, any other as combinational.
* A register's clock-pin power is what its internal power falls to when every other pin
  of it is given no toggles, with its duty kept. The share of the clock net's switching
  that charges the pin, in proportion to its capacitance, is given beside it as the pin
  load. It belongs to the clock tree's power.
* Registers, clock gates and the cells that the RTL places by name carry their
  hierarchical path (``g_bank[3].u_bank.u_sweeper.cursor[2]$_DFFE_PP_``) and map to a unit
  by it. The 12,870 cells that synthesis made carry bare numbers (``_20100_``) and no net
  name tells their unit, so each is shared out by connection. Its power is split evenly
  over the loads of its output, a named load taking its part whole and an unnamed one
  passing it on by its own split. A cell that reaches no named load is split over its
  drivers instead. These cells draw 0.369 mW, 4.4% of the logic.
* The cells that the flow added (1,117 rebuffers, 437 hold buffers, 101 port buffers, 9
  scan-out buffers) form the flow-inserted group. None drives a net named for a unit.

Results
-------

From the target's output::

   Unit sum 8.4741 mW against the total 8.4740 mW, +0.002% (limit 0.5%).
   Logic 8.474 mW here, 8.431 mW by the sign-off (32.446 less 24.015 of register files), +0.51% (limit 5.0%).
   Register clock pins: 5.974 mW, of which 4.996 mW internal and 0.978 mW to charge the pins, inside the clock tree's switching.
   power-breakdown PASS, report in build/8bank/power/breakdown/power_breakdown.txt

The last column of the unit tables groups the sign-off check's own table of instances
(``power/instances.tsv`` of its run) by the same rules, on its own simulation of the
workload.

.. list-table:: Bank slices, mW (clock pins is the registers' internal power at their clock pins)
   :header-rows: 1

   * - Bank
     - Slice
     - Sweeper
     - Flops
     - Clock pins
     - Share of the bank
     - Pin load
     - Sign-off's run
   * - 0
     - 0.218
     - 0.300
     - 140 + 202
     - 0.473
     - 91.3%
     - 0.093
     - 0.520
   * - 1
     - 0.217
     - 0.300
     - 140 + 202
     - 0.472
     - 91.3%
     - 0.093
     - 0.519
   * - 2
     - 0.216
     - 0.301
     - 140 + 202
     - 0.474
     - 91.7%
     - 0.093
     - 0.521
   * - 3
     - 0.215
     - 0.300
     - 140 + 202
     - 0.472
     - 91.6%
     - 0.093
     - 0.519
   * - 4
     - 0.216
     - 0.300
     - 140 + 202
     - 0.472
     - 91.6%
     - 0.093
     - 0.519
   * - 5
     - 0.218
     - 0.299
     - 140 + 202
     - 0.473
     - 91.5%
     - 0.093
     - 0.522
   * - 6
     - 0.218
     - 0.300
     - 140 + 202
     - 0.472
     - 91.1%
     - 0.093
     - 0.520
   * - 7
     - 0.219
     - 0.300
     - 140 + 202
     - 0.474
     - 91.3%
     - 0.093
     - 0.521
   * - All eight
     - 1.737
     - 2.400
     - 2,736
     - 3.782
     - 91.4%
     - 0.741
     - 4.161

.. list-table:: Other units, mW
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Power
     - Share of the logic
     - Clock pins
     - Sign-off's run
   * - Input stage (``u_input``)
     - 36
     - ``-``
     - 0.069
     - 0.8%
     - 0.049
     - 0.069
   * - Issue stage (``u_issue``)
     - 27
     - ``-``
     - 0.053
     - 0.6%
     - 0.036
     - 0.052
   * - Select stage (``u_select``)
     - 145
     - ``-``
     - 0.317
     - 3.7%
     - 0.199
     - 0.315
   * - Accumulate stage (``u_accumulate``)
     - 137
     - ``-``
     - 0.259
     - 3.1%
     - 0.192
     - 0.258
   * - Return stage (``u_return``)
     - 266
     - ``-``
     - 0.423
     - 5.0%
     - 0.372
     - 0.422
   * - Timeout queue
     - 522
     - 32
     - 0.096
     - 1.1%
     - 0.058
     - 0.097
   * - Eviction queue
     - 1,457
     - 32
     - 0.068
     - 0.8%
     - 0.027
     - 0.069
   * - FIFO
     - 526
     - 8
     - 0.077
     - 0.9%
     - 0.053
     - 0.077
   * - Stream output
     - 61
     - ``-``
     - 0.050
     - 0.6%
     - 0.038
     - 0.048
   * - Record arbiter
     - 9
     - ``-``
     - 0.014
     - 0.2%
     - 0.013
     - 0.014
   * - Sweep timer
     - 33
     - ``-``
     - 0.056
     - 0.7%
     - 0.046
     - 0.056
   * - Configuration
     - 54
     - ``-``
     - 0.080
     - 0.9%
     - 0.078
     - 0.080
   * - Clock switch and reset logic
     - 10
     - ``-``
     - 0.020
     - 0.2%
     - 0.011
     - 0.020
   * - Clock tree buffers and drivers
     - ``-``
     - ``-``
     - 2.498
     - 29.5%
     - ``-``
     - 2.445
   * - Spare cells
     - 30
     - ``-``
     - 0.043
     - 0.5%
     - 0.043
     - 0.043
   * - Flow-inserted
     - ``-``
     - ``-``
     - 0.213
     - 2.5%
     - ``-``
     - 0.209
   * - The rest
     - ``-``
     - ``-``
     - 0.000
     - 0.0%
     - ``-``
     - 0.000
   * - All units with the banks
     - 6,049
     - 72
     - 8.474
     - 100%
     - 4.996
     - 8.431

The banks draw 4.14 mW, nearly half the logic, and the clock tree 2.50 mW. The queues and the
FIFO hold 2,505 flops, 41% of all, for 0.24 mW, because their entries sit behind their
own 72 clock gates. The 30 spare scan flops are clocked by the core tree and cost
0.043 mW with no function. The clock switch and reset count holds the two latches of the
switch beside eight synchronizer flops.

.. list-table:: By class, mW
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree (buffers, inverters, drivers, 72 clock gates, switch and muxes)
     - 314
     - 0.744
     - 1.809
     - 0.013
     - 2.566
   * - Registers, at the clock pins
     - 6,049
     - 4.996
     - ``-``
     - ``-``
     - ``-``
   * - Registers, with data
     - ``-``
     - 0.216
     - 0.097
     - 0.016
     - ``-``
   * - Registers, together
     - 6,049
     - 5.213
     - 0.097
     - 0.016
     - 5.326
   * - Combinational
     - 15,246
     - 0.168
     - 0.407
     - 0.008
     - 0.582
   * - Logic
     - 21,617
     - 6.124
     - 2.313
     - 0.037
     - 8.474

Of the clock tree's 2.566 mW, the buffers, inverters and drivers take 2.498 mW, the clock
gates 0.059 mW and the switch and muxes 0.009 mW. Internal power is 72% of the logic,
switching 27% and leakage 0.4%. The registers' clock pins take 4.996 mW inside the
registers and 0.978 mW of the tree's switching, so 5.97 mW, 70% of the logic, is spent
clocking registers whether or not they load.

Against the sign-off's figure
-----------------------------

.. list-table:: ``func_high`` at TT, mW
   :header-rows: 1

   * - Figure
     - This breakdown
     - Sign-off power check
     - Difference
   * - Logic
     - 8.474
     - 8.431
     - +0.5%
   * - Clock tree
     - 2.566
     - 2.512
     - +2.1%
   * - Registers
     - 5.326
     - 5.317
     - +0.2%
   * - Combinational
     - 0.582
     - 0.602
     - −3.3%
   * - Internal / switching / leakage
     - 6.124 / 2.313 / 0.037
     - 6.139 / 2.271 / 0.037
     - −0.2% / +1.8% / +1.1%

The check gave 32.446 mW with 24.015 mW for the register files, so its logic is
8.431 mW. The 8.45 mW quoted for release 1.4 is the total less the specification's
24.00 mW, and the sign-off's 0.04 mW of leakage lies inside its three groups, not beside
them. The check simulates the workload on its own, and the per-unit figures of its
instance table lie within 2.1% of this breakdown's for every unit above 0.1 mW.

Register groups and gating
--------------------------

Release 1.5 puts each group below behind a clock gate of its own, per bank or once for the
configuration, 65 gates over 2,634 registers (the ``derivative_8bank_lp`` patch). The
enables were not in release 1.4's netlist, so they were measured through the registers that
hold them or follow them by one cycle. ``read_enable`` registers ``update_read ||
sweep_read``, ``read_done`` follows it, ``data_valid`` and ``check_valid`` are the check and
decide enables themselves, and ``port_valid`` follows ``sweep_read``. Where the enable is
an OR of several such terms, its duty lies between the largest term and their sum, and the
table gives that range. ``config_write`` is ``in_valid`` with a type match, so only an upper
bound comes from ``in_valid``.

.. list-table:: Register groups over the eight banks, mW (clock pins with their load)
   :header-rows: 1

   * - Group
     - Gate
     - Flops
     - Clock pins
     - Other register power
     - Output toggles a cycle
     - Enable high
     - Clock-pin power while the enable is low
   * - Read row
     - ``u_read_gate``
     - 56
     - 0.090
     - 0.006
     - 3.8%
     - 11.2%
     - 0.080
   * - Data (stored, syndrome, parity error)
     - ``u_data_gate``
     - 512
     - 0.854
     - 0.021
     - 1.7%
     - 11.2%
     - 0.759
   * - Write row and entry
     - ``u_write_gate``
     - 512
     - 0.847
     - 0.027
     - 1.8%
     - 9.2 to 12.9%
     - 0.738 to 0.769
   * - Sweeper state and cursor
     - ``u_state_gate``
     - 80
     - 0.135
     - 0.003
     - 1.3%
     - 6.0 to 6.7%
     - 0.126 to 0.127
   * - Sweeper history
     - ``u_history_gate``
     - 224
     - 0.358
     - 0.020
     - 3.8%
     - 5.2 to 20.8%
     - 0.283 to 0.339
   * - Sweeper pipeline front
     - ``u_front_gate``
     - 136
     - 0.220
     - 0.011
     - 3.4%
     - 6.0 to 18.0%
     - 0.180 to 0.207
   * - Sweeper pipeline check
     - ``u_check_gate``
     - 536
     - 0.889
     - 0.029
     - 2.0%
     - 6.0%
     - 0.836
   * - Sweeper pipeline decide
     - ``u_decide_gate``
     - 552
     - 0.914
     - 0.029
     - 2.1%
     - 6.0%
     - 0.859
   * - Configuration
     - ``u_config_gate``
     - 26
     - 0.044
     - 0.000
     - 0.0%
     - at most 41.5%
     - 0.026 to 0.044
   * - All groups
     - ``-``
     - 2,634
     - 4.352
     - 0.145
     - ``-``
     - ``-``
     - 3.887 to 4.020

Every group of the banks holds in at least 79% of cycles, and all but the history and
the front in 87% or more. The configuration registers did not change after the setup
writes, though ``in_valid`` bounds their enable only loosely. The 128 valid and control
registers of the banks stay on the free-running clock, with 0.216 mW at their clock pins.
The other 3,287 registers outside the groups (stages, queues, FIFO, output, timer, clock
switch, spares) take 1.406 mW there.

From this, the nine gates can save about 3.9 to 4.0 mW of the 8.47 mW of
logic in this workload, before the gates' own power and the tree that feeds them. The
data, write, check and decide groups give about 80% of it, and the read and configuration
gates together 0.11 to 0.12 mW.

What this run does not cover
----------------------------

* The saving is the clock-pin power of the grouped registers in the cycles when the
  enable is low. The gates' own internal power, the clock nets between the tree and the
  gates, and any change of the tree in release 1.5 are not counted.
* The enable duties belong to the testbench's workload (15,000 updates over 34.3 µs) and
  are bounds where the enable is an OR of terms.
* Sharing out the unnamed synthesis logic by connection is this record's own rule. It moves at
  most the 0.369 mW of those cells between units.
* A register's clock-pin power leaves the state-dependent weights of its pins as the run
  had them. On 897 registers the data part comes out below zero by at most 0.2 nW, which
  bounds the error of the split.
* Glitch power is left out, as the simulation has no delays, and the register files are
  the specification's estimate, as in *Power per mode*.
