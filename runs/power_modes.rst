Power per mode
==============

The sign-off power check measures ``func_high`` alone, on the workload run of
the testbench. We measured all three modes on the routed layout, each with
activity of its own, using ``make power-modes`` (``tools/power.mk``). The
figures below are from the layout of flow commit f398ad8, with the rebuilt
clock switch.

Method
------

Each mode's run simulates the final netlist in the simulator, without delays,
and dumps the activity of every net and cell pin below the design's top as
VCD. OpenSTA reads the netlist, the TT libraries, the extracted SPEF of the
layout and the mode's SDC, takes the activity from the VCD (``read_vcd``) and
gives ``report_power``. Clocks are propagated through the tree.

* ``func_high``: testbench run ``workload`` with ``clk_hi`` at 0.8889 ns, the
  run that the sign-off power check uses, over its whole length (50 µs).
* ``func_low``: the same run with ``+rate_select=1``, a testbench option that
  holds ``rate_select`` high from power-up, so that the clock switch passes
  ``clk_lo`` at 1.3333 ns before the core leaves reset (67 µs). The testbench
  passes in this run.
* ``scan_shift``: the harness of the scan-shift check, ``scan_mode`` and
  ``scan_en`` high, random data into all nine chains for 2,000 cycles of
  ``scan_clk`` at 10 ns. The flops start from random contents, so that no
  chain has to fill first. The data is found at every chain's output after as
  many cycles as the chain has flops.

The cells are modelled from their Liberty functions, as in the scan-shift
check. Register files use the testbench's model, and their Liberty copy has
its power set to zero. Their power is the specification's 3 mW at 1.125 GHz,
scaled by the frequency at their clock pins.

Results
-------

.. list-table:: Power at TT, mW, layout of flow commit f398ad8
   :header-rows: 1

   * - Mode
     - Internal
     - Switching
     - Leakage
     - Logic
     - Register files (estimate)
     - Total
   * - ``func_high``
     - 7.16
     - 2.55
     - 0.037
     - 9.75
     - 30.00
     - 39.75
   * - ``func_low``
     - 4.82
     - 1.73
     - 0.037
     - 6.59
     - 20.00
     - 26.59
   * - ``scan_shift``
     - 1.61
     - 0.99
     - 0.031
     - 2.64
     - 2.67
     - 5.30

From the target's output::

  func_high   total  39.75 mW  logic  9.75 (internal 7.16, switching 2.55, leakage 0.037)  register files 30.00 (estimate)  pins annotated 100.0%  core clock 1.1249 GHz
  func_low    total  26.59 mW  logic  6.59 (internal 4.82, switching 1.73, leakage 0.037)  register files 20.00 (estimate)  pins annotated 100.0%  core clock 0.7500 GHz
  scan_shift  total   5.30 mW  logic  2.64 (internal 1.61, switching 0.99, leakage 0.031)  register files  2.67 (estimate)  pins annotated 100.0%  core clock 0.1000 GHz
  calibration func_high logic 9.75 mW against 9.72 mW of the sign-off record (runs/signoff.csv), +0.3%, tolerance 5%

All 108,925 pins took their activity from the runs. The parasitics cover every
driver but 791 full-adder ``CON`` outputs, which drive no load.

.. list-table:: Before and after, mW
   :header-rows: 1

   * - Mode
     - Integration notes before
     - Layout of f988d8b
     - Layout of f398ad8
   * - ``func_high``
     - 39.7 (sign-off record run)
     - 39.76
     - 39.75
   * - ``func_low``
     - about 26.5 (scaled estimate)
     - 26.60
     - 26.59
   * - ``scan_shift``
     - not measured
     - 5.32
     - 5.30

The rebuilt clock switch changed nothing visible in power. In ``func_low`` the
scaled estimate was close: the core logic follows the clock ratio, and the
DMA domain at 500 MHz adds a little more than the ratio allows.

Register files
--------------

.. list-table:: Register-file pins, mean of the ten macros
   :header-rows: 1

   * - Mode
     - Clock toggles per ns
     - Read enable high
     - Write enable high
   * - ``func_high``
     - 2.250
     - 8.8%
     - 4.5%
   * - ``func_low``
     - 1.500
     - 9.1%
     - 5.0%
   * - ``scan_shift``
     - 0.200
     - 49.8%
     - 37.6%

The register files are clocked in ``scan_shift``, by ``scan_clk`` through the
core tree, and their enables come from flops on the chains. They are therefore
read and written at random rows while the chains shift. Their 2.67 mW assumes
both ports in every cycle, as the specification's figure does.

Checks
------

The target fails when a mode's activity file is missing, when fewer than 95%
of the pins take their activity from the run (the bar of the sign-off power
check), when a line of the power report or the simulation log cannot be read,
when the testbench fails, when the shifted data is not found at a chain's
output, when the register files' clock differs from the mode's by more than
1%, or when ``func_high`` logic lies more than 5% from the sign-off record.
Each was seen to fail once:

* A dump written elsewhere (``+vcd`` given twice): ``scan_shift FAIL
  scan_shift: activity file .../scan_shift/activity.vcd is missing or empty``.
* A dump of the top's ports alone: ``scan_shift FAIL scan_shift: 0.1% of pins
  annotated from the run, 95% needed``.
* A wrong scope for ``read_vcd``: ``no pin is annotated from the VCD``.
* A power report with a damaged total: ``unparsed power report``.

OpenSTA's VCD reader takes an identifier that begins with ``#`` after a real
value for a time and stops (``Error: stoll``), so the real values of the
register file model are dropped from the dump before it is read.

Not measured
------------

* Register-file power, which stays the specification's figure on a
  typical-only view.
* Glitches, since the runs have no delays, and the SS and FF corners.
* Scan capture cycles and a switch between the two core clocks.
* The calibration compares layouts: the sign-off record's 9.72 mW is from
  the layout of 26f3046. The sign-off power check was not run on f398ad8.
* IR drop in ``func_low`` and ``scan_shift``, which draw less than
  ``func_high``.
