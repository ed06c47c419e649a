Power per mode
==============

The sign-off power check measures ``func_high`` alone, on the workload run of
the testbench. We measured all three modes on the routed layout, each with
activity of its own, using ``make power-modes`` (``tools/power.mk``). The
figures below are from the release 1.0.1 layout, the flow of commit c112058.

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

.. list-table:: Power at TT, mW, layout of flow commit c112058
   :header-rows: 1

   * - Mode
     - Internal
     - Switching
     - Leakage
     - Logic
     - Register files (estimate)
     - Total
   * - ``func_high``
     - 7.17
     - 2.58
     - 0.036
     - 9.79
     - 30.00
     - 39.78
   * - ``func_low``
     - 4.83
     - 1.75
     - 0.036
     - 6.61
     - 20.00
     - 26.61
   * - ``scan_shift``
     - 1.61
     - 0.99
     - 0.030
     - 2.63
     - 2.67
     - 5.29

From the target's output::

  func_high   total  39.78 mW  logic  9.79 (internal 7.17, switching 2.58, leakage 0.036)  register files 30.00 (estimate)  pins annotated 100.0%  core clock 1.1249 GHz
  func_low    total  26.61 mW  logic  6.61 (internal 4.83, switching 1.75, leakage 0.036)  register files 20.00 (estimate)  pins annotated 100.0%  core clock 0.7500 GHz
  scan_shift  total   5.29 mW  logic  2.63 (internal 1.61, switching 0.99, leakage 0.030)  register files  2.67 (estimate)  pins annotated 100.0%  core clock 0.1000 GHz
  calibration func_high logic 9.79 mW against 9.72 mW of the sign-off record (runs/signoff.csv), +0.7%, tolerance 5%

All 109,646 pins took their activity from the runs. The parasitics cover every
driver but 781 full-adder ``CON`` outputs, which drive no load. The sign-off
command's own power check gave 39.74 mW on the same layout, so the ``func_high``
logic of this target (9.79 mW) lies 0.5% above its 9.74 mW.

.. list-table:: Before and after, mW
   :header-rows: 1

   * - Mode
     - Integration notes of release 1.0
     - Layout of f988d8b (release 1.0 switch)
     - Layout of c112058 (release 1.0.1)
   * - ``func_high``
     - 39.7 (sign-off record run)
     - 39.76
     - 39.78
   * - ``func_low``
     - about 26.5 (scaled estimate)
     - 26.60
     - 26.61
   * - ``scan_shift``
     - not measured
     - 5.32
     - 5.29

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
* The target's calibration compares with ``runs/signoff.csv`` as committed
  when it ran. On the release layout the sign-off power check and this target
  agree to 0.5%.
* IR drop in ``func_low`` and ``scan_shift``, which draw less than
  ``func_high``.
