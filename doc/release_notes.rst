Release notes
=============

Releases 1.0.2, 1.1.1, 1.2.2, 1.3.1, 1.4.1 and 1.5.1
----------------------------------------------------

Every configuration was laid out again with the pins on the sides that the requirements
give them. The earlier layouts had the clock group on the bottom edge and the record
stream on the left edge, the other way round, and the floorplan check held the clock group
to the bottom edge, so it passed on the wrong side (*Pin sides of every layout* in
``runs/``). The new layouts are point releases, all from release commit 4c95de8:

=====================================  ==========  =========
Configuration                          Release     Replaces
=====================================  ==========  =========
``flow_counter``                       1.0.2       1.0.1
``flow_counter_eco``                   1.1.1       1.1
``flow_counter_1250``                  1.2.2       1.2.1
``flow_counter_1250_eco``              1.3.1       1.3
``flow_counter_8bank``                 1.4.1       1.4
``flow_counter_8bank_lp``              1.5.1       1.5
=====================================  ==========  =========

What the top sees
~~~~~~~~~~~~~~~~~

* The clock group (``clk_hi``, ``clk_lo``, ``clk_dma``, ``scan_clk``, both resets,
  ``rate_select`` and the scan ports, 27 pins on M4) is on the long outer edge, the left
  edge of 130.140 µm, at y = 32.4 to 57.4 µm in every configuration.
* The record stream (66 pins on M5) is on the far outer edge, the bottom edge, at x = 46.2
  to 58.7 µm at ten banks and 39.4 to 51.9 µm at eight.
* The match bus stays on the notch edge at the same places.
* No shape of the block reaches into the notch any more (it was 22 nm), so the TCAM needs
  only the kit's spacing from the notch edges.
* Ports, function, clocks, modes, constraints, the outline and the feed points are
  unchanged. The clock arrivals, IR drop and power moved with the layouts (*Integration
  notes*).

The pin order files and every other view are in the same folders as before:
``views/`` (1.0.2), ``views/release_1_1`` (1.1.1), ``views/release_1_2_1`` (1.2.2),
``views/release_1_3`` (1.3.1), ``views/release_1_4`` (1.4.1) and ``views/release_1_5``
(1.5.1).

Closure changes
~~~~~~~~~~~~~~~

* The foot's row under the notch floor stops at the notch, as the rows above it do. Its
  VSS rail lay on the notch floor, where no M5 strap reached it, and the first layout of
  release 1.4.1 read 2.45% of static drop on VSS against 2%.
* Release 1.0.2's post-route ECO repairs the match bus for hold as if it arrived 35 ps
  ahead of its port reference (``eco/port_budgets.tcl``), because release 1.1.1's ECO
  moves the register that the port budgets count from.
* The grade's post-route ECO repairs with 8 fF on each of the twelve nets that release
  1.3.1 taps (``grade_1250/eco_taps.tcl``), and the grade's layout keeps its synthesized
  logic through repair, so that every cell that release 1.3.1 names stays.
* Release 1.4.1's post-route ECO adds the functional modes' hold budget of ``scan_in[8]``
  (``eco/dma_chain_budget.tcl``). The flow times every chain on ``scan_clk``, while
  sign-off times that port on ``clk_dma`` from a register of the DMA tree, and the first
  record run of the layout failed there by 1.1 ps.

Release 1.3.1's change is the same netlist change as release 1.3's, with its wires on V1
to M7 of the new layout (12 masks by ``make grade-eco-masks``, against 6 in release 1.3).

Figures
~~~~~~~

The sign-off figures come from the record runs on the final layouts, those of f3cb8b0 and
for release 1.4.1 that of 6c67625 (``flow_counter`` and ``flow_counter_eco`` ran at
1dba441). The ``clk_core`` skew comes from the own checks on the same layouts (``make
clock-check`` and its ``eco-``, ``grade-``, ``grade-eco-``, ``derivative-`` and ``lp-``
forms). The previous release's figures, from
its section below, stand in parentheses. Setup is the worst over the modes at SS, hold the
worst at FF, power ``func_high`` at TT with the register files estimated, and skew is at
SS.

.. list-table::
   :header-rows: 1
   :widths: 18 16 13 12 17 12 12

   * - Release
     - Sign-off
     - Setup at SS
     - Hold at FF
     - IR drop VDD / VSS
     - Power
     - ``clk_core`` skew
   * - 1.0.2 (1.0.1)
     - PASS, 29 checks (PASS)
     - +59.0 ps (+37.4)
     - +3.9 ps (+4.9)
     - 1.11% / 1.73% (1.02% / 1.70%)
     - 39.80 mW (39.75)
     - 40.5 ps (39.9)
   * - 1.1.1 (1.1)
     - PASS, 30 checks (PASS)
     - +25.7 ps (+28.2)
     - +4.0 ps (+5.0)
     - 1.11% / 1.73% (1.02% / 1.70%)
     - 39.83 mW (39.77)
     - 40.9 ps (39.9)
   * - 1.2.2 (1.2.1)
     - PASS, 30 checks (PASS)
     - +36.1 ps (+36.0)
     - +7.8 ps (+7.8)
     - 1.13% / 1.94% (1.13% / 1.86%)
     - 44.53 mW (44.55)
     - 31.8 ps (35.2)
   * - 1.3.1 (1.3)
     - PASS, 30 checks (PASS)
     - +36.2 ps (+36.0)
     - +7.8 ps (+7.8)
     - 1.13% / 1.94% (1.13% / 1.86%)
     - 44.45 mW (44.47)
     - 31.8 ps (35.2)
   * - 1.4.1 (1.4)
     - PASS, 29 checks (PASS)
     - +127.6 ps (+103.1)
     - +7.5 ps (+5.5)
     - 1.41% / 1.61% (0.87% / 1.61%)
     - 32.63 mW (32.45)
     - 32.6 ps (36.6)
   * - 1.5.1 (1.5)
     - PASS, 30 checks (PASS)
     - +106.1 ps (+98.7)
     - +3.8 ps (+1.7)
     - 0.97% / 1.99% (1.18% / 1.53%)
     - 28.38 mW (28.40)
     - 44.6 ps (34.6)

Every own check passed on all six layouts: clock check, SLVT share, four-state run, scan
shift, power, drains, floorplan check, feed points, spares, gate groups and places, and
lockstep, and the switchover runs on each layout passed 192 of 192 (shortest ``clk_core``
phase 444.2 / 444.2 ps at SS / FF at ten banks, 444.3 / 444.1 ps in release 1.4.1 and
444.2 / 444.2 ps in release 1.5.1 against 444 ps, and 399.8 / 399.7 ps in the grade
against 399.6 ps). The drains and every other RTL figure are those of the previous
releases, whose RTL is unchanged.

The first record run of release 1.4.1's layout, before its ECO took the DMA chain's budget,
failed on ``scan_in[8]`` at −1.1 ps of hold at FF. On the final layout the worst hold end
is a register-file write of bank 1 (+7.5 ps), and the ECO's two hold buffers on that port
move the Liberty models by at most 0.05 ps.

Open items
~~~~~~~~~~

* Release 1.5.1's worst hold end at FF is ``scan_in[8]`` into a scan input of the FIFO
  (+3.8 ps, ``u_fifo.read_pointer_gray[1]``), the port that release 1.4.1's ECO now
  budgets. Release 1.5.1's ECO does not take that budget, nor does the grade's, whose
  worst hold end in the functional modes is the same port (+7.8 ps into
  ``u_fifo.read_pointer_gray[1]``). Both meet it by the margin of their flows.
* VSS drop is close to its limit in the grade (1.94%, 13.6 mV of 14 mV) and in release
  1.5.1 (1.99%, 13.9 mV), so a top must feed them at exactly the listed feed points.
* The switch's sensitivity to other pin slews was timed on an earlier layout only, and
  ``make known-risks`` and ``make switch-duty`` ran on release 1.0.2's layout only.
  *Integration notes* gives those figures with the layout that they come from.
* The all-idle and host-clears drains of releases 1.0.2 and 1.1.1 still miss the bench's
  16 passes over the clock sets of ``make eco-drain-clocks``, since their RTL is that of
  releases 1.0.1 and 1.1.
* The open items of the previous releases on the register file's typical-only view, the
  surviving mutants and the shortest ``clk_core`` phase hold.

Release run
~~~~~~~~~~~

The release commit is 4c95de8; later commits change only documents, run records and a
comment. ``make signoff`` ran from a clean clone of it placed beside the locked copy of
the sources, so that ``lock`` applied, with an empty ``build/`` and an empty ``HOME``, and
with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM`` in the
environment. It took 156 min 20 s, of which the first 21 minutes shared the machine with a
CI run of 4b26417 and 8 minutes with ``make known-risks`` in the same build, and exited 0.
It rebuilt the six layouts with their views, ran the six sign-off configurations whole and
the project's own checks on each layout, and every own check passed. The six DEF files are
byte for byte those of the builds that the record runs judged (sha256 ``100eafab3378…``,
``c369655a4b21…``, ``b98839103e4d…``, ``da689b0c39d7…``, ``f3cf551b24bd…`` and
``c83b6a422844…`` in the order of the table).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``flow_counter`` (1.0.2)
     - SIGNOFF PASS
     - 30
   * - ``flow_counter_eco`` (1.1.1)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_1250`` (1.2.2)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_1250_eco`` (1.3.1)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_8bank`` (1.4.1)
     - SIGNOFF PASS
     - 30
   * - ``flow_counter_8bank_lp`` (1.5.1)
     - SIGNOFF PASS
     - 31

Each configuration counts one check more here than in its record run (29 or 30 checks,
*Pin sides of every layout*); the record runs' lists of checks were not kept, so which
check that is was not read. The own checks in that run gave the figures of the record
builds: ``clk_core`` skew at SS 40.5 / 40.9 / 31.8 / 31.8 / 32.6 / 44.6 ps in the order of
the table, SLVT 3.9 / 3.8 / 2.4 / 2.4 / 3.3 / 2.5%, switchover 192 of 192 on each layout,
four-state 26, scan shift 39 and every scan flop on its chain, power calibration within
0.5% of the record runs, 106 feed points equal in both derivatives, and in release 1.5.1
lockstep 23 of 23, 65 gates within 9.8 µm of their registers, drain within 7.9 passes and
queue peak 29 of 32.

Release 1.5
-----------

Release 1.5 (``flow_counter_8bank_lp``) is release 1.4 with clock gating, for power, as a
drop-in for release 1.4's slot. Its ports behave cycle for cycle as release 1.4's, and its
outline, pins, pin order, macro places and feed points are release 1.4's. Releases 1.0.1
to 1.4 stay built and signed off.

Changes
~~~~~~~

* 65 clock gates through the ``clock_gate`` wrapper on the registers that hold: in each
  bank slice the read row, the data register and the write register; in each sweeper the
  pass state, the cancel history's rows and the pipeline stages; and the configuration
  registers. Each gate is enabled by the condition that loads its registers at the next
  edge, and its test enable is ``scan_en`` (*Specification*, section *Power recovery of
  the derivative*). The sources are the copy that ``make lp-source`` builds from release
  1.4's copy and ``derivative_8bank_lp/derivative_8bank_lp.patch``.
* The clock tree runs through the gates, each of which stands by its registers (median
  0.9 µm from their centroid, ``make lp-gate-places``).
* The post-route ECO stage downsizes cells and moves them to higher thresholds with the
  slack beyond the layout's worst setup slack. It saved 7.5 µW.
* The bench, patched: R64's two checks of ``sweep_bound`` are back in the sign-off's
  twelve runs, and new cases catch mutants 5, 30, 105 and 110 of release 1.4's extra
  draws. The workload run counts each gate's pulses against its registers' loads.
* New checks: ``make lp-lockstep`` (every port of release 1.4's and release 1.5's RTL in
  every time step of the bench's 23 runs), the macro places against release 1.4's, the
  gating plan and the gates' places, and power by unit and by class (``make
  power-breakdown``).

What the host sees
~~~~~~~~~~~~~~~~~~

Nothing changes at the ports. The core clock arrives about 21 ps later at the port
registers (*Integration notes*, *Release 1.5*), and the block draws 4.05 mW less in
``func_high``. The hand-off views are in ``views/release_1_5``.

Figures
~~~~~~~

From the record run of ``flow_counter_8bank_lp`` (sources of cc47b6d) and ``make
lp-checks`` on its layout (*Power recovery of the derivative (release 1.5)*):

* power 28.395 mW in ``func_high`` at TT (goal 31.0), logic 4.38 mW against release
  1.4's 8.43 mW; 19.00 mW in ``func_low`` and 4.51 mW in ``scan_shift``
* die 13,689.7 µm² (the locked goal of 13,690), 18,178 cells after synthesis, 3,739.7 µm²
  of cells, 146,067 µm of wire, 0 routing violations
* setup at SS +98.7 ps in ``func_high``, +166.1 ps in ``func_low``, +336.8 ps in
  ``scan_shift``, hold at FF +1.7 ps
* ``clk_core`` skew 34.6 ps and insertion up to 280.4 / 285.2 ps, ``clk_dma`` 2.3 / 128.7
  ps, SLVT 2.8%
* IR drop 1.18% on VDD and 1.53% on VSS
* shortest ``clk_core`` phase 444.3 ps at SS and 444.2 ps at FF against 444 ps, 192 of 192
  switchover checks, the switch within 3.80 ``clk_lo`` cycles
* nine scan chains flushed (eight of 740 and 736, DMA 71), four-state run 26 passed
* coverage 100% of lines and 99.4% of branches, mutants 30 of 30 and 19 of 20 caught
* host-clears drain 8.5 passes in the sign-off's run, 9.1 in ``make lp-timeout-drain``,
  all-idle drain 7.9 passes, update rate 93.75%, longest sweep 2,048 cycles with every
  sink, timeout queue peak 29 of 32
* lockstep with release 1.4: 23 of 23 runs equal at every port

Open items
~~~~~~~~~~

* The worst hold end at FF, ``scan_in[8]`` into a scan input of the stream output, keeps
  +1.7 ps (release 1.4: +5.5 ps at ``scan_in[2]``). The flow reads this port path 8 ps
  better than the sign-off, so a larger ECO hold margin added 195 hold cells without
  moving it (*Power recovery of the derivative (release 1.5)*, *Hold margin*).
* Mutant 102 survives: it drops the reset of bank 5's read enable, which is mutant 99 of
  release 1.0.1, and by the reasoning in *Specification*, section *Verification*, no port
  shows it.
* The configuration registers' branch for a clock edge with neither reset nor a write
  cannot be reached behind their gate, which opens only for those two, so branch coverage
  is 160 of 161.
* The bench counts gate pulses only where the kit cells' models run. A netlist run counts
  none and says so, and an RTL run without those models would do the same.
* The power recovery gave 7.5 µW. With the registers gated, combinational logic is
  0.5 mW and leakage 0.04 mW of the logic, so sizing has little left to take.
* Register-file paths, power and IR drop rest on the typical-only view, and the shortest
  ``clk_core`` phase keeps 0.2 ps, as in release 1.4.

Release run
~~~~~~~~~~~

The release commit is ce1028e; later commits change only documents. ``make signoff`` ran
from a clean clone of it placed beside the locked copy of the sources, so that ``lock``
applied, with an empty ``build/`` and an empty ``HOME``, and with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM`` in the environment. It took
130 min 29 s, of which the first 18 minutes shared the machine with a CI run of the same
commit, and exited 0. It rebuilt the six layouts with their views, ran the six sign-off
configurations whole and the project's own checks on each layout, and every own check
passed. The DEF files of release 1.0.1, release 1.4 and release 1.5 are byte for byte
those of the builds that their record runs judged (sha256 ``94c1abdeb180…``,
``58d45a02a9ca…`` and ``90e1865c8279…``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks
   * - ``flow_counter`` (1.0.1)
     - SIGNOFF PASS
     - 30
   * - ``flow_counter_eco`` (1.1)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_1250`` (1.2.1)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_1250_eco`` (1.3)
     - SIGNOFF PASS
     - 31
   * - ``flow_counter_8bank`` (1.4)
     - SIGNOFF PASS
     - 30
   * - ``flow_counter_8bank_lp`` (1.5)
     - SIGNOFF PASS, ``frozen`` 4 of 4, goals 5 of 5, record 29 of 29
     - 31

Release 1.5's own checks in that run: gating plan 65 gates over 2,634 registers, gates
within 8.2 µm of their registers, lockstep 23 of 23, switchover 192 passed, four-state
26, scan shift 39, power calibration −0.3%, drains 7.9 and 9.1 passes, queue peak 29 of
32, SLVT 2.8%, macro places and floorplan PASS, 106 feed points equal, 216 spares unused.

Release 1.4
-----------

Release 1.4 is an eight-bank derivative of the block, ``flow_counter_8bank``, laid out
anew in a smaller L for area and power (*Layout of the eight-bank derivative* in
``runs/``, planned in *Floorplan of the eight-bank derivative*). It has release 1.3's
function at release 1.0.1's clocks, modes, ports and constraints. Releases 1.0.1 to 1.3
stay built and signed off.

Changes
~~~~~~~

* Eight register files instead of ten, with the hash bank = f[2:0] xor f[5:3] xor f[8:6],
  row = f[9:3], so that every entry holds one flow (*Specification*, section *Eight-bank
  derivative*). Two register files and about 3,200 cells fall away. The sources are a
  copy that ``make derivative-source`` builds under ``build/8bank/source`` from the
  locked RTL with the release 1.1 patch, the RTL part of the grade's patch, the release
  1.3 patch and ``derivative_8bank/derivative_8bank.patch``, which changes the bank count
  in the RTL, bench, model and tests, and the outline and spare cells in the flow
  settings.
* The outline is a 105.192 × 130.140 µm box less the unchanged 41.796 × 58.320 µm notch,
  which keeps the neighbouring TCAM's size (*Floorplan of the eight-bank derivative*). The
  die is 13,689.7 µm², 12.0% below release 1.0.1's 15,559.0 µm², and the L 14.2% below.
* The match pins keep their places relative to the notch's inner corner. The other pins
  keep their edges and order, at new places along the bottom edge. The feed points of
  the top's M8 straps are new (*Integration notes*, *Eight-bank derivative*).
* 216 spare cells in six clusters, for later metal-only changes.
* The sign-off's twelve bench runs take the slow-sink run in place of ``sweep_bound``,
  which now runs in ``make derivative-timeout-drain`` (R64).

.. image:: ../runs/derivative_8bank_routed.png

The routed layout of release 1.4 has eight register files, with banks 4 to 7 stacked at
the left edge of the head. The six spare clusters are shown in green.

What the host sees
~~~~~~~~~~~~~~~~~~

Records, their order rules, the stream and every port behave as in release 1.3. At the
bench's own clocks the all-idle drain takes 7.9 passes at 888.9 ps, and 9.1 with a host
that reads and clears each flow as its timeout arrives, within the bench's 16
(*Interface*, section *Sweep visits*, gives the worst over the clocks' tolerance). A pass
ends within 2,048 cycles at full load with the sink full, half-rate, slow, stalled or in
DMA reset. The hand-off views are in ``views/release_1_4``.

Figures
~~~~~~~

The sign-off figures come from the record run of ``flow_counter_8bank`` on the sources of
7c687fc (figures in ``runs/signoff.csv`` from 2452051), and the own checks from ``make
derivative-checks`` on the same layout at 2452051. *Layout of the eight-bank derivative*
sets release 1.0.1's figures beside them.

.. list-table::
   :header-rows: 1
   :widths: 28 20 30 22

   * - Target
     - Limit
     - Release 1.4
     - Run
   * - Die area (bounding box)
     - at most 13,800 µm² (goal)
     - 13,689.7 µm², 12.0% below release 1.0.1
     - record run, ``goals``
   * - L area (die less notch)
     - as small as the rules allow
     - 11,252.2 µm², 14.2% below release 1.0.1's 13,121.5 µm²
     - *Floorplan of the eight-bank derivative*
   * - Power, ``func_high`` at TT over the workload
     - at most 34.0 mW (goal)
     - 32.45 mW, 18.4% below release 1.0.1's 39.74 mW (register files estimated)
     - record run, ``goals``
   * - Power, ``func_low`` / ``scan_shift`` at TT
     - measured
     - 21.73 / 4.47 mW
     - ``make derivative-power``
   * - Setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - at least 0
     - +103.1 / +235.6 / +335.3 ps
     - record run
   * - Hold at SS and FF, every mode
     - at least 0
     - +5.5 ps (FF), +28.1 ps (SS)
     - record run
   * - Port budgets, uncertainties, 5% OCV
     - those of release 1.0.1
     - as limited
     - record run, ``sdc``, ``clocks``
   * - ``clk_core`` skew, ``func_high`` / ``func_low``
     - at most 80 ps
     - 36.6 / 36.6 ps
     - ``make derivative-clock-check``
   * - ``clk_core`` insertion from the pin, ``func_high`` / ``func_low``
     - at most 380 ps
     - 258.6 / 261.5 ps
     - ``make derivative-clock-check``
   * - ``clk_dma`` skew / insertion
     - at most 80 / 350 ps
     - 3.7 / 128.9 ps
     - ``make derivative-clock-check``
   * - SLVT share of cells
     - at most 25%
     - 3.7%
     - ``make derivative-slvt-share``
   * - Static IR drop, VDD / VSS
     - at most 2%
     - 0.87% / 1.61%
     - record run, feed points held by ``make derivative-ir-sources``
   * - Scan chains, flushed in the final netlist
     - at most 1,000 flops, DMA apart
     - 8 core chains of 740 and 736, DMA chain of 71
     - ``make derivative-scan-shift``
   * - Switchover, shortest ``clk_core`` phase on the netlist, SS / FF
     - at least 444 ps
     - 444.2 / 444.2 ps, 192 of 192 checks passed
     - ``make derivative-switchover-layout``
   * - Switchover, time to the new clock
     - at most 16 ``clk_lo`` cycles
     - 3.80 cycles at most
     - ``make derivative-switchover-layout``
   * - Update rate at full load, one free slot in 16
     - at least 93.75%
     - 93.75%
     - record run
   * - Full sweep at full load
     - at most 2,200 cycles
     - 2,048 cycles (slow sink), 2,033 (``sweep_bound``)
     - record run, ``make derivative-timeout-drain``
   * - All-idle / host-clears drain at 888.9 ps
     - at most 16 passes (bench)
     - 7.9 / 9.1 passes, and 8.5 host clears in the record run (goal)
     - ``make derivative-timeout-drain``, record run
   * - Pass with the sink full, half, slow, stalled, in DMA reset
     - at most 2,200 cycles
     - 2,048 loaded, at most 1,567 at zero load
     - ``make derivative-timeout-drain``
   * - Timeout queue peak
     - measured
     - 29 of 32 in the drain
     - ``make derivative-drain-figures``
   * - Cells
     - at most 100,000
     - 19,008 synthesized (the sign-off's count), 216 spares, 3,814 µm² of cells, 150,819
       µm of wire
     - record run
   * - Routing layers
     - M1 to M7
     - M2 to M7, 0 violations
     - record run
   * - DRC / LVS
     - no class beyond a stock block's
     - pass / pass
     - record run
   * - Coverage, lines / branches
     - at least 90%
     - 100% / 100%
     - record run
   * - Mutants, all / control
     - at least 85% / 70%
     - 96.7% / 95% (29 of 30, 19 of 20), 1 and 100 survive
     - record run
   * - Spare cells
     - about 1% of the cells
     - 216 in 6 clusters, none used
     - ``make derivative-spares``
   * - Floorplan and notch of fixed size
     - the plan
     - pass, and fails on a notch 1 µm narrower
     - ``make derivative-floorplan-check``
   * - Four-state run
     - pass
     - 26 passed
     - ``make derivative-four-state``

Open items
~~~~~~~~~~

* Two checks of ``sweep_bound`` run only outside the sign-off's twelve, in ``make
  derivative-timeout-drain``: pass starts within 24 cycles of ``SWEEP_PERIOD`` under load,
  and the last bank granted again with no other requester (R64).
* With eight banks ``sweep_sink`` traces three passes, and its check that a row still owes
  two timeouts at the end of the traced passes holds with no margin.
* Two other mutant draws of the derivative's bench (``--seed 2`` and ``3``), run outside
  the sign-off, left five survivors. A copy of the RTL with each mutant switched on ran
  the bench's 23 runs and compared the words at the ports:

  * Mutant 5 restarts the pace at cycle 151 of a pass as well, which holds rows above 31
    for 32 cycles. It changes the records or their timing in most runs, but within every
    bound that the bench checks. A trace of a partly loaded bank against the pace's end of
    pass would catch it.
  * Mutant 30 cancels a visit of bank 3 when the read-address register still holds the
    row from an older read. One record of ``random`` seed 2 changed (an age of 0 for 1),
    which the bench's loose age bound accepts. A directed test of the cancel window by
    distance would catch it.
  * Mutant 105 drops a pass start that comes while bank 1's pass is late. No run makes a
    pass late, since every one keeps a free slot in 16. A test that starves one bank past
    a period would catch it.
  * Mutant 110 writes back every visited invalid entry of bank 3, and mutant 93 removes
    the FIFO's write hold after a core reset. No port showed a change in any run. Mutant
    110 hides a double-bit error that lands in an empty row during its visit, and the FIFO
    unit bench catches mutant 93 (9 of 20 runs fail), but the sign-off runs only the
    top-level bench.

  The derivative's bench may change only with the bank count, so these tests wait for a
  release that may change the bench.
* Paths into and out of the register files, their power and the IR drop rest on the
  typical-only view. The worst setup path reads a register file. The shortest
  ``clk_core`` phase keeps 0.2 ps, as in release 1.0.1.
* R54, R57 and R59 of release 1.3 hold. The queue's peak in the derivative's drain is 29
  of 32.

Release run
~~~~~~~~~~~

The release commit is 74cd018. ``make signoff`` ran from a clean clone of it placed beside
the locked copy of the sources, so that ``lock`` applied, with an empty ``build/`` and an
empty ``HOME``, and with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TERM`` in the environment. It took 106 min 32 s, of which the first 16 minutes shared
the machine with a CI run, and exited 0. It rebuilt release 1.0.1, the release 1.1 ECO,
the grade, the release 1.3 ECO on the grade's database and the derivative, with the views
of all five, and ran the five sign-off configurations whole and the project's own checks
on each layout. The DEF files of release 1.0.1 and of the derivative are byte for byte
those of the builds that the record runs judged (sha256 ``94c1abdeb180…`` and
``58d45a02a9ca…``). For every configuration ``rebuilt`` found the committed views equal
to the rebuilt ones and ``record`` found the record figures repeated.

.. list-table::
   :header-rows: 1
   :widths: 15 17 17 17 17 17

   * - Step
     - Release 1.0.1 (``flow_counter``)
     - Release 1.1 (``flow_counter_eco``)
     - Release 1.2.1 (``flow_counter_1250``)
     - Release 1.3 (``flow_counter_1250_eco``)
     - Release 1.4 (``flow_counter_8bank``)
   * - Sign-off command
     - SIGNOFF PASS, 30 checks, ``goals`` 3 of 3, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 7 of 7, ``goals`` 6 of 6, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 4 of 4, ``goals`` 3 of 3, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 18 of 18, ``goals`` 9 of 9, ``record`` 20 of 20
     - SIGNOFF PASS, 30 checks, ``goals`` 5 of 5, ``record`` 20 of 20
   * - Clock check
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target (skew 36.6 ps, insertion 258.6 / 261.5 ps)
   * - SLVT share
     - 2.3%
     - 2.2%
     - 3.0%
     - 3.0%
     - 3.7%
   * - Switchover on the layout
     - 192 passed
     - 192 passed
     - 192 passed
     - 192 passed
     - 192 passed
   * - Four-state run, scan shift
     - 26, 39 passed
     - 26, 39 passed
     - 26, 39 passed
     - 26, 39 passed
     - 26, 39 passed
   * - Power, ``func_high`` at TT
     - not part of the target
     - 39.82 mW, logic +0.4% of the record
     - 44.53 mW, logic +0.4% of the record
     - 44.45 mW, logic +0.4% of the record
     - 32.47 mW, logic +0.3% of the record (``func_low`` 21.73, ``scan_shift`` 4.47)
   * - Other
     -
     -
     - bench at 888.9 ps 15 of 15, drain 9.9 passes, floorplan check pass
     - bench 23 of 23 at both clocks, drain 9.9 passes, host clears 11.1 / 12.4 passes,
       floorplan check pass, 10 spares used and 242 left, 6 layers changed
     - bench 23 of 23, drain 7.9 passes, host clears 9.1 passes, longest pass 2,048
       cycles with the sink full, half, slow, stalled and in DMA reset, floorplan check
       pass, 106 feed points equal, 216 spares unused

The sign-off figures equal those of the record runs: setup +37.4, +28.2, +36.0, +36.0 and
+103.1 ps, hold +4.9, +5.0, +7.8, +7.8 and +5.5 ps, power 39.745, 39.774, 44.550, 44.470
and 32.446 mW, die 13,689.7 µm² and host-clears drain 8.5 passes in the derivative.
Commits after 74cd018 change only documents.

Release 1.3
-----------

Release 1.3 is a metal-only change of the 1.25 GHz grade, ``flow_counter_1250_eco``, on
the routed and signed-off database of release 1.2.1, with 10 of its 252 spare cells. Its
sweepers wait on the record path instead of a fixed pace (*Record-path pace of release
1.3* in ``runs/``). Release 1.2.1 stays built and signed off, as do releases 1.0.1 and
1.1.

Changes
~~~~~~~

* The pace frees rows 0 to 31 at the pass start and then one row a cycle, unless the
  timeout queue holds 25 records or more while the stream moves. A floor frees a row at
  least every 16 cycles (*Specification*, sections *Pacing* and *Late sweeper records*).
  The RTL change is ``eco/release_1_3.patch`` on a copy of the grade's sources:
  ``sweep_timer``, two outputs of ``timeout_queue``, ``flow_counter`` and the package.
  Records, their order rules, the update pipeline, the queues, the FIFO and every port
  are unchanged.
* The layout is made in metal only by ``make grade-eco-layout`` (``eco/release_1_3``): ten
  spare cells and three pins of release 1.2.1 cells are rewired, and 29 nets are routed
  again (*Metal-only ECO of release 1.3*, planned in *Plan of the release 1.3 metal-only
  change*). No cell is added, removed, moved or resized, and the clock tree, the pins and
  the outline of release 1.2.1 stay.
* The test patch adds the ``host_clears`` and ``sweep_sink`` runs, ``+ecc_row`` and a
  corrected-count window of ``NUM_BANKS`` + 1 passes, and ``eco/tests/pace_tb.sv`` checks
  the pace against a model of the queue and the stream. The sign-off takes twelve bench
  runs at most, so release 1.3's twelve take ``host_clears`` in place of ``random`` seed
  2, whose clock switch to ``clk_lo`` and back the host-clears run now makes.

.. image:: ../runs/grade_1250_eco_routed.png

The routed layout of release 1.3, with the ten spare cells used and the 29 rerouted nets
highlighted.

Masks
~~~~~

``make grade-eco-masks`` compares the GDS of release 1.2.1 and 1.3 layer by layer. Six
masks change: V1, M2, V2, M3, V3 and M4. M1 is drawn over the same area (the new V1 vias
sit on the cells' own M1 pins), and every base layer and V4 to M7 are unchanged.

Spare cells used and left:

=======  ==========================================================  ====  ====
Cluster  Used                                                        Used  Left
=======  ==========================================================  ====  ====
3        ``spare_3_4``, ``_3_5``, ``_3_10``, ``_3_23``, ``_3_26``,   6     30
         ``_3_28``
4        ``spare_4_4``, ``_4_5``, ``_4_6``, ``_4_21``                4     32
0 to 2,  none                                                        0     36
5 and 6                                                                    each
=======  ==========================================================  ====  ====

No spare flop is used: the two flops of release 1.2.1's phase count, which the new pace
leaves without use, hold the stream window's flags and stay on scan chain 6.

What the host sees
~~~~~~~~~~~~~~~~~~

An idle pass with no records owed visits row 127 at cycle 127 again, as in release 1.1.
The all-idle drain takes 9.9 passes at 800 ps and at 888.9 ps, and with a host that reads
and clears each flow as its timeout arrives 11.1 and 12.4 passes, within the bench's 16
(release 1.2.1: 19.9 and 14.8). A pass ends within 2,200 cycles under the upstream rule at
any sink rate. The hand-off views are in ``views/release_1_3``, with the outline, pins and
pin order of release 1.2.1.

Figures
~~~~~~~

The sign-off figures come from the record run of ``flow_counter_1250_eco`` on the sources
of c221993 (figures in ``runs/signoff.csv`` from f590f96), and the own checks from ``make
grade-eco-*`` on the same layout at 86c313c (*Metal-only ECO of release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 28 20 30 22

   * - Target
     - Limit
     - Release 1.3
     - Run
   * - Setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - at least 0
     - +36.0 / +275.5 / +294.7 ps
     - record run
   * - Hold at SS and FF, every mode
     - at least 0
     - +7.8 ps (FF)
     - record run
   * - Paths of the change, setup at SS / hold at FF
     - at least 0
     - +261.6 / +63.2 ps
     - ``make grade-eco-paths``
   * - ``clk_core`` skew, ``func_high`` / ``func_low``
     - at most 80 ps
     - 35.2 / 35.2 ps
     - ``make grade-eco-clock-check``
   * - ``clk_core`` insertion from the pin, ``func_high`` / ``func_low``
     - at most 380 ps
     - 255.6 / 260.0 ps
     - ``make grade-eco-clock-check``
   * - ``clk_dma`` skew / insertion
     - at most 80 / 350 ps
     - 1.9 / 125.7 ps
     - ``make grade-eco-clock-check``
   * - SLVT share of cells
     - at most 25%
     - 3.0%
     - ``make grade-eco-slvt-share``
   * - Static IR drop, VDD / VSS
     - at most 2%
     - 1.13% / 1.86%
     - record run
   * - Power, ``func_high`` at TT
     - none
     - 44.47 mW over the workload run (register files estimated)
     - record run, ``make grade-eco-power``
   * - Scan chains, flushed in the final netlist
     - at most 1,000 flops, DMA apart
     - 8 core chains of at most 827, DMA chain of 71, as in release 1.2.1
     - ``make grade-eco-scan-shift``
   * - Switchover, shortest ``clk_core`` phase on the netlist, SS / FF
     - at least 399.6 ps
     - 399.8 / 399.7 ps, 192 of 192 checks passed
     - ``make grade-eco-switchover-layout``
   * - Switchover, time to the new clock
     - at most 16 ``clk_lo`` cycles
     - 4.15 cycles at most
     - ``make grade-eco-switchover-layout``
   * - Host-clears drain, at 800 / 888.9 ps
     - at most 16 passes
     - 11.4 (record run) / 12.4 passes, and 11.1 at 800 ps in the make target
     - record run goal, ``make grade-eco-timeout-drain``
   * - All-idle drain, at 800 / 888.9 ps
     - at most 16 passes
     - 9.9 / 9.9 passes
     - ``make grade-eco-timeout-drain``, ``make grade-eco-released-bench``
   * - Released bench, unchanged, at 800 and 888.9 ps
     - its 15 sign-off runs
     - 15 of 15 at each clock
     - ``make grade-eco-released-bench`` (added at 07eba65, after the release commit)
   * - Bench runs at 800 and 888.9 ps
     - every run
     - 23 of 23 at each clock
     - ``make grade-eco-timeout-drain``
   * - Pass under the upstream rule, any sink
     - at most 2,200 cycles
     - 2,055 (800 ps) / 2,048 (888.9 ps)
     - ``sweep_sink`` runs, ``make grade-eco-unit``
   * - Corrected-count case, every row
     - pass
     - rows 0 to 102 at seeds 1 to 4, both clocks
     - *Record-path pace of release 1.3*
   * - Update rate / full sweep at full load
     - at least 93.75% / at most 2,200 cycles
     - 93.75% / 2,035 cycles
     - record run
   * - Cells added / removed / moved / resized
     - 0
     - 0 / 0 / 0 / 0
     - record run, ``frozen``
   * - Nets rerouted
     - at most 42 (plan 28)
     - 29
     - record run, ``frozen``
   * - Base layers, clock tree, pins, pin order, outline, M1 and V4 to M9
     - unchanged
     - unchanged, M1 through its exception for the changed nets' V1 vias
     - record run, ``frozen``; ``make grade-eco-masks``
   * - Masks changed
     - fewest
     - V1, M2, V2, M3, V3, M4
     - ``make grade-eco-masks``
   * - Spare cells used / left
     - by cluster
     - 10 / 242
     - ``make grade-eco-floorplan-check``
   * - Coverage, lines / branches
     - at least 90%
     - 100% / 100%
     - record run
   * - Mutants, all / control
     - at least 85% / 70%
     - 93.3% / 95% (28 of 30, 19 of 20), 2, 19 and 101 survive
     - record run
   * - Four-state run
     - pass
     - 26 passed
     - ``make grade-eco-four-state``

Open items
~~~~~~~~~~

* The grade's sweep bound of 2,200 cycles needs a free slot in every 16 consecutive cycles
  (R43), and in release 1.3 it then holds at any sink rate. Free slots bunched at a pass
  start make passes late while the pace waits on the stream (R54). In the pace unit bench
  8 of 19 passes were late, the longest at 2,263 cycles, a figure that the bench measures
  but does not bound. At a ``SWEEP_PERIOD`` that is not a multiple of 32 a short stream
  window can let rows 32 to 34 be refused with a slow sink (R57). Both stay open, with
  their figures in *Specification*, *Known risks*.
* Mutant 19 (the floor held off) survives the sign-off's twelve runs. The ``sweep_sink``
  run with a slow sink catches it, and the twelve-run cap of the sign-off leaves that run
  to ``make grade-eco-timeout-drain``.
* The frozen check counts a V1 via on M1. The changed nets are listed as exceptions of
  the M1 check, with the GDS comparison as the evidence that the M1 mask is unchanged.
* The open items of release 1.2.1 on the register file's typical view, the ECO's hold
  margin and release 1.1 hold. R41 and R47 are closed: 824 forced-row runs of the
  corrected-count case pass, and the host-clears drain takes 11.1 and 12.4 passes.

Release run
~~~~~~~~~~~

The release commit is c5a7cda. ``make signoff`` ran from a clean clone of it placed beside
the locked copy of the sources, so that ``lock`` applied, with an empty ``build/`` and an
empty ``HOME``, and with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TERM`` in the environment. It took 73 min 46 s, of which the first 12 minutes shared the
machine with a CI run, and exited 0. It rebuilt release 1.0.1, the release 1.1 ECO, the
grade and the release 1.3 ECO on the grade's database, with the views of all four, and ran
the four sign-off configurations whole and the project's own checks on each layout. The
DEF files of release 1.0.1, of the grade and of release 1.3 are byte for byte those of the
builds that the record runs judged. Commits after c5a7cda change documents, add ``make
grade-eco-released-bench``, and change nothing that ``make signoff`` builds.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Step
     - Release 1.0.1 (``flow_counter``)
     - Release 1.1 (``flow_counter_eco``)
     - Release 1.2.1 (``flow_counter_1250``)
     - Release 1.3 (``flow_counter_1250_eco``)
   * - Sign-off command
     - SIGNOFF PASS, 30 checks with ``lock``, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 7 of 7, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 4 of 4, ``record`` 19 of 19
     - SIGNOFF PASS, 31 checks, ``frozen`` 18 of 18, ``goals`` 9 of 9, ``record`` 20 of 20
   * - Clock check
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
   * - SLVT share
     - 2.3%
     - 2.2%
     - 3.0%
     - 3.0%
   * - Switchover on the layout
     - 192 passed
     - 192 passed
     - 192 passed
     - 192 passed
   * - Four-state run, scan shift
     - 26, 39 passed
     - 26, 39 passed
     - 26, 39 passed
     - 26, 39 passed
   * - Power, ``func_high`` at TT
     - not part of the target
     - within 0.4% of the record
     - within 0.4% of the record
     - within 0.4% of the record
   * - Other
     -
     -
     - bench at 888.9 ps 15 of 15, drain 9.9 passes, floorplan check pass
     - bench 23 of 23 at both clocks, drain 9.9 passes, host clears 11.1 / 12.4 passes,
       floorplan check pass, 10 spares used and 242 left, 6 layers changed

The figures equal those of the record runs: setup +37.4, +28.2, +36.0 and +36.0 ps, hold
+4.9, +5.0, +7.8 and +7.8 ps, power 39.745, 39.774, 44.550 and 44.470 mW.

Release 1.2.1
-------------

Release 1.2.1 is the 1.25 GHz grade ``flow_counter_1250`` with its all-idle timeout drain
inside the bench's bound. It replaces release 1.2, whose sign-off stood open on that
bound, and is signed off. Releases 1.0.1 and 1.1 are unchanged and are still built and
signed off by ``make signoff``.

Changes
~~~~~~~

* The sweepers pace each pass (*Specification*, sections *Pacing* and *Late sweeper
  records*). The pass timer frees rows 0 to 31 at the pass start and one more row every 3
  core cycles from cycle 32, and a sweeper waits at a row that is not yet free. The change
  is in the RTL part of ``grade_1250/grade_1250.patch``: two package constants, the pace
  counter in ``sweep_timer``, one port through ``bank_slice`` and one condition in
  ``sweeper``. Release 1.1's function, records, their order rules, the update pipeline,
  the queues, the FIFO and every port are unchanged.
* The grade was synthesized and laid out again from RTL in the slot of release 1.0.1, with
  the same flow settings as release 1.2 and its 252 spare cells for metal-only changes
  (*Layout of the 1.25 GHz grade* in ``runs/``, planned in *Plan of the 1.25 GHz grade*).
  Its sources are the copy that make builds under ``build/grade/source`` from the locked
  sources, the release 1.1 patch and ``grade_1250/``.
* The sign-off takes power from the full workload run again, and ``signoff/pending`` is
  empty.
* ``make grade-timeout-drain`` now runs every sign-off run of the bench at 888.9 ps and
  the workload at 800 ps, and ``make grade-drain-figures`` prints the drain pass by pass.
* A unit bench of the pace, ``grade_1250/tests/pace_tb.sv``, checks the idle schedule,
  the loaded bound and the recovery after an overrun. ``make grade-unit`` runs it with
  the release's unit benches on the grade's copy, and CI runs both.

.. image:: ../runs/grade_1250_routed.png

The routed layout of the 1.25 GHz grade, with the register files in the slots of release
1.0.1 and the seven clusters of spare cells in green.

What the host sees
~~~~~~~~~~~~~~~~~~

When every flow goes idle at once, the last of the 1,024 timeouts comes 9.9 passes later
at 800 ps and at 888.9 ps, where release 1.2 took 19.8 and 15.8 passes (*All-idle timeout
drain of the 1.25 GHz grade* in ``runs/``). Release 1.2 kept release 1.1's idle pass, and
at 800 ps the timeout queue refused the same late rows in every pass. Each row now gives
one timeout in every pass until its flows are done. An idle pass visits its rows over 318
core cycles instead of 128, so a flow's timeout can come up to 190 core cycles later in
its pass. The bounds of *Interface*, section *Sweep visits*, hold unchanged. The bench is
the released one, unchanged, and the grade passes every one of its sign-off runs at 800
ps and at 888.9 ps, so a part of it can run ``clk_hi`` at 1.125 GHz.

The hand-off views are in ``views/release_1_2_1``. Release 1.2's views stay in the
history at f166b8e.

Figures
~~~~~~~

The figures come from the record run of ``flow_counter_1250`` (commit a3f9547, its layout
built by the flow from the sources of 2f224ea, its figures in ``runs/signoff.csv`` from
9736961) and from the grade's own checks on that layout (``make grade-*`` targets at
2f224ea to a3f9547, ``make grade-power`` with all three modes and ``make grade-unit`` at
9736961 to e9a2d73), recorded in *Layout of the 1.25 GHz grade*, *Release 1.2.1*. The
clean-checkout ``make signoff`` of c7cda82 rebuilt the same layout byte for byte and
repeated every sign-off figure and every own-check figure of the table.

.. list-table::
   :header-rows: 1
   :widths: 28 20 30 22

   * - Target
     - Limit
     - Release 1.2.1
     - Run
   * - Setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - at least 0
     - +36.0 / +275.6 / +294.7 ps
     - record run
   * - Hold at SS and FF, every mode
     - at least 0
     - +7.8 ps (FF)
     - record run
   * - ``clk_hi`` period and uncertainty, ``func_high``
     - 800 ps, 24 ps
     - as limited
     - record run, ``sdc``
   * - ``match_*`` input delay, ``func_high`` / ``func_low``
     - 320 / 533 ps
     - as limited
     - record run, ``sdc``
   * - ``clk_core`` skew, ``func_high`` / ``func_low``
     - at most 80 ps
     - 35.2 / 35.2 ps
     - ``make grade-clock-check``
   * - ``clk_core`` insertion from the pin, ``func_high`` / ``func_low``
     - at most 380 ps
     - 255.6 / 260.0 ps
     - ``make grade-clock-check``
   * - ``clk_dma`` skew / insertion
     - at most 80 / 350 ps
     - 1.9 / 125.7 ps
     - ``make grade-clock-check``
   * - SLVT share of cells
     - at most 25%
     - 3.0%
     - ``make grade-slvt-share``
   * - Static IR drop, VDD / VSS
     - at most 2%
     - 1.13% / 1.86%
     - record run
   * - Power, ``func_high`` at TT
     - none
     - 44.55 mW over the workload run (register files estimated)
     - record run, ``make grade-power``
   * - Scan chains, flushed in the final netlist
     - at most 1,000 flops, DMA apart
     - 8 core chains of 821 to 827, DMA chain of 71
     - ``make grade-scan-shift``
   * - Switchover, shortest ``clk_core`` phase, RTL / netlist SS / netlist FF
     - at least 399.6 ps
     - 400.0 / 399.8 / 399.7 ps, 192 of 192 checks passed
     - ``make grade-switchover-layout``
   * - Switchover, time to the new clock
     - at most 16 ``clk_lo`` cycles
     - 4.15 cycles at most
     - ``make grade-switchover-layout``
   * - Update rate at full load, one free slot in 16
     - at least 93.75%
     - 93.75%
     - workload run of the record run
   * - Full sweep at full load
     - at most 2,200 cycles
     - 2,035 cycles
     - bench ``sweep_bound``, record run
   * - All-idle timeout drain, at 800 / 888.9 ps
     - at most 16 passes (bench)
     - 9.9 / 9.9 passes
     - workload run of the record run, ``make grade-timeout-drain``
   * - Bench at 888.9 ps
     - every sign-off run
     - 15 of 15 pass
     - ``make grade-timeout-drain``
   * - Cells
     - at most 100,000
     - 22,309 synthesized, 252 spares, 4,401 µm² of cells placed
     - record run
   * - Die area, in the slot of release 1.0.1
     - at most 15,560 µm²
     - 15,559.02 µm²
     - record run, ``[frozen]`` outline
   * - Outline, pins, pin order and edges
     - those of release 1.0.1
     - unchanged
     - record run, ``[frozen]``; ``make grade-views``
   * - Routing layers
     - M1 to M7
     - M2 to M7, 0 violations
     - record run
   * - DRC / LVS
     - no class beyond a stock block's
     - pass / pass
     - record run
   * - Coverage, lines / branches
     - at least 90%
     - 100% / 100%
     - record run
   * - Mutants, all / control
     - at least 85% / 70%
     - 96.7% / 95% (29 of 30, 19 of 20), 2 and 99 survive as in release 1.1
     - record run
   * - Spare cells
     - about 1% of the cells
     - 252 in 7 clusters
     - ``make grade-floorplan-check``
   * - Four-state run
     - pass
     - 26 passed
     - ``make grade-four-state``

Open items
~~~~~~~~~~

* The bench's corrected-count case in ``ecc`` fails with seeds that draw rows 58 to 61,
  since it times its flip from release 1.1's idle pass. The sign-off's ``ecc`` run draws
  row 4 (*Design review*, R41).
* The grade's sweep bound needs a free slot in every 16 consecutive cycles, and its drain
  figure a sink that takes a word at least every 3 core cycles with no eviction records
  competing (R43, R47). With a host that reads and clears each flow as its timeout
  arrives, a copy of the bench measured the last timeout 19.9 passes late at 800 ps and
  14.8 at 888.9 ps (``make grade-drain-clears`` at bf383d2), against 22.8 and 20.8 in
  release 1.2. Release 1.3 closes this item and R41.
* The worst setup (+36.0 ps) and hold (+7.8 ps) paths touch a register file, whose view is
  typical only. VSS keeps 0.14 points of IR drop to the limit, with the register files'
  power an estimate.
* The post-route ECO keeps its hold margin of 10 ps for the two ways of timing a port
  from its clock tree (*Layout of the 1.25 GHz grade*).
* The open items of release 1.1 hold.

Release run
~~~~~~~~~~~

The release commit is c7cda82. ``make signoff`` ran from a clean clone of it with an
empty ``build/`` and an empty ``HOME``, and with only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM`` in the environment. It took 83 min 31 s, of
which the first 19 minutes shared the machine with a CI run, and exited 0. It rebuilt
release 1.0.1, the release 1.1 ECO on its database and the grade from its own synthesis,
with the views of all three, and ran the three sign-off configurations whole and the
project's own checks on each layout. The DEF files of release 1.0.1 and of the grade are
byte for byte those of the builds that the record runs judged.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Step
     - Release 1.0.1 (``flow_counter``)
     - Release 1.1 (``flow_counter_eco``)
     - Grade (``flow_counter_1250``)
   * - Sign-off command
     - SIGNOFF PASS, 29 checks, ``rebuilt`` 11 of 11, ``record`` 19 of 19
     - SIGNOFF PASS, 30 checks, ``frozen`` 7 of 7, ``goals`` 6 of 6, ``record`` 19 of
       19
     - SIGNOFF PASS, 30 checks, ``frozen`` 4 of 4, ``rebuilt`` 11 of 11, ``goals`` 3 of
       3, ``record`` 19 of 19
   * - Clock check
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
   * - SLVT share
     - 2.3%
     - 2.2%
     - 3.0%
   * - Switchover on the layout
     - 192 passed
     - 192 passed
     - 192 passed, at 399.6 ps
   * - Four-state run
     - 26 passed
     - 26 passed
     - 26 passed
   * - Scan shift
     - 39 passed
     - 39 passed
     - 39 passed
   * - Power, ``func_high`` at TT
     - not part of the target
     - within 0.4% of the record
     - within 0.4% of the record
   * - Other
     -
     -
     - bench at 888.9 ps 15 of 15, drain 9.9 passes at both clocks, floorplan check
       pass

The counts leave out ``lock``, which that clone did not apply because the locked copy of
the sources was not beside it. A clean-checkout ``make signoff`` of f394ebe with the lock
present exited 0 in 115 min 58 s with every own check passing and gave 30, 31 and 31
passed, ``lock`` among them. The figures equal those of the record runs:
setup +37.4, +28.2 and +36.0 ps, hold +4.9, +5.0 and +7.8 ps, power 39.745, 39.774 and
44.550 mW.

Release 1.2
-----------

Release 1.2 is the 1.25 GHz grade of the block, ``flow_counter_1250``: release 1.1's
function with ``clk_hi`` at 800 ps, synthesized and laid out anew in the slot of release
1.0.1, with spare cells for metal-only changes. The grade is not signed off. Its sign-off
run gives SIGNOFF OPEN, with every check passing except those that rest on the bench's
bound on the all-idle timeout drain, which ``signoff/pending`` lists. Releases 1.0.1 and
1.1 are still built and signed off as before.

Changes
~~~~~~~

* ``clk_hi`` runs at 800 ps, with 24 ps of setup uncertainty, a ``match_*`` input budget
  of 320 ps and a bound of 800 ps on the crossings (``grade_1250/grade_1250.patch`` on a
  copy of the sources under ``build/grade/source``). The RTL is release 1.1's, with no
  change of the grade's own.
* The layout is new from RTL with the release's flow scripts. The macros stand in the
  release's slots, and the outline, pins, pin order and edges are those of release 1.0.1
  (``[frozen]`` in ``signoff/flow_counter_1250.toml``).
* 252 spare cells in seven clusters (*Integration notes*, *Spare cells*).
* The post-route ECO stage of the grade repairs hold to 10 ps, since the sign-off read one
  scan-in path 6.8 ps below the flow (*Layout of the 1.25 GHz grade*).
* ``make signoff`` rebuilds and judges all three configurations and runs every own
  check on each layout. CI adds the grade's bench, placement, equivalence proof, early
  run and floorplan check.

The grade's hand-off views are in ``views/release_1_2``, and its switchover record is
``runs/grade_1250_switchover_record.txt``. ``make grade-views`` builds its GDS, LEF,
netlist and SPEF.

Figures
~~~~~~~

From the record run of ``flow_counter_1250`` and the grade's own checks (*Layout of the
1.25 GHz grade* in ``runs/``):

* setup at SS +33.6 ps in ``func_high``, +228.4 ps in ``func_low``, +295.1 ps in
  ``scan_shift``, hold at FF +3.3 ps in every mode
* 22,338 cells synthesized, 4,365 µm² of cells placed, 0 routing violations
* ``clk_core`` skew 38.8 ps and insertion up to 262.5 / 267.0 ps in ``func_high`` /
  ``func_low``, ``clk_dma`` 1.7 / 123.1 ps, SLVT 3.2%
* IR drop 1.13% on VDD and 1.89% on VSS, power 45.2 mW in ``func_high`` at TT over the
  sustained load
* shortest ``clk_core`` phase 399.7 ps against 399.6 ps, 192 of 192 switchover checks
* nine scan chains flushed, the core chains of 819 to 825 flops

Open items
~~~~~~~~~~

* The bench holds the last timeout after every flow goes idle to 16 passes, the figure
  of ``clk_hi`` at 1.125 GHz. At 800 ps it comes 19.8 passes late, with none lost
  (``make grade-timeout-drain``), which the specification allows. The bench stays as
  released, so its workload run, the sign-off's coverage and mutants (which need every
  run to pass), the netlist runs of the workload and the update-rate goal stand in
  ``signoff/pending``. The grade's RTL is release 1.1's, whose coverage and mutants the
  ECO's record run measured at 888.9 ps.
* The sign-off takes power from the run ``test=workload +frames=80`` over its load, which
  passes, and not from the full workload run.
* VSS keeps 0.11 points of IR drop to the limit.
* The open items of release 1.1 hold.

Release run
~~~~~~~~~~~

The release commit is f166b8e. ``make signoff`` ran from a clean clone of it with an
empty ``build/`` and an empty ``HOME``, in 89 min 39 s, and exited 0. It rebuilt release
1.0.1, the release 1.1 ECO on its database and the grade from its own synthesis, with the
views of all three, and ran the three sign-off configurations whole and the project's own
checks on each layout. The three DEF files are byte for byte those of the record runs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Step
     - Release 1.0.1 (``flow_counter``)
     - Release 1.1 (``flow_counter_eco``)
     - Grade (``flow_counter_1250``)
   * - Sign-off command
     - SIGNOFF PASS, 29 checks, ``rebuilt`` 11 of 11, ``record`` 19 of 19
     - SIGNOFF PASS, 30 checks, ``frozen`` 7 of 7, ``goals`` 6 of 6, ``record`` 19 of
       19
     - SIGNOFF OPEN, 25 checks pass, ``frozen`` 4 of 4, ``rebuilt`` 11 of 11,
       ``record`` 16 of 16; open bench, coverage, mutants, gatesim and goals, each on
       its ``signoff/pending`` row
   * - Clock check
     - both modes meet every target
     - both modes meet every target
     - both modes meet every target
   * - SLVT share
     - 2.3%
     - 2.2%
     - 3.2%
   * - Switchover on the layout
     - 192 passed
     - 192 passed
     - 192 passed, at 399.6 ps
   * - Four-state run
     - 26 passed
     - 26 passed
     - 26 passed
   * - Scan shift
     - 39 passed
     - 39 passed
     - 39 passed
   * - Power, ``func_high`` at TT
     - not part of the target
     - within 0.4% of the record
     - within 0.6% of the record
   * - Other
     -
     -
     - timeout drain and floorplan check pass

The counts leave out ``lock``, which that clone did not apply because the locked copy of
the sources was not beside it. A clean-checkout ``make signoff`` of f394ebe with the lock
present exited 0 in 115 min 58 s with every own check passing and gave 30, 31 and 31
passed, ``lock`` among them. The figures equal those of the record runs:
setup +37.4, +28.2 and +33.6 ps, hold +4.9, +5.0 and +3.3 ps, power 39.745, 39.774 and
45.201 mW.

Release 1.1
-----------

Release 1.1 adds the counts-left bit to the idle-timeout record, as a functional ECO on
the routed and signed-off database of release 1.0.1. Its release commit and the result of
``make signoff`` from a clean checkout of it are given under *Release run* below. The RTL,
constraints, flow scripts, testbench and ECO scripts of releases 1.0.1 and 1.1 are locked,
and make rebuilds their databases unchanged.

Changes
~~~~~~~

* An idle-timeout record (kind 3) carries payload bit 3, which is 1 when the entry's byte
  or packet count is not zero or its saturate flag is set at the visit that queues the
  record (*Interface*, section *Records*). A host then reads and clears a flow after a
  timeout only when the bit is 1. Nothing else changes for the host.
* The RTL of release 1.0.1 stays as it is. The change is ``eco/release_1_1.patch``: a
  register ``decide_counts`` in each sweeper, a 15-bit stored word in the timeout queue
  with the new bit on top, and the reference model, testbench and unit benches that
  predict the bit. make applies it to a copy under ``build/eco/source``.
* The layout is the routed database of release 1.0.1 with 477 cells added and 15 removed,
  and no cell of the start moved (*ECO of release 1.1*, planned in *Plan of the release
  1.1 ECO*). The outline, the pins and their order are unchanged.
* The change was reviewed before its RTL was written (design review R35 to R40). The
  review found that the stored word's layout was left open, and that either obvious
  reading broke the record or moved 396 flops.
* ``make signoff`` rebuilds and signs off release 1.0.1 and then the ECO, with the
  configurations ``flow_counter`` and ``flow_counter_eco``, and runs the project's own
  checks on both layouts. CI adds the patched copy's design, bench, model and unit checks.

The hand-off views of release 1.1 are in ``views/release_1_1``, and its switchover record
is ``runs/eco_1_1_switchover_record.txt``. The GDS, LEF, netlist and SPEF are built by
``make eco-views``.

Figures
~~~~~~~

From the record run of ``flow_counter_eco`` on the ECO layout and ``make eco-checks`` on
it (*ECO of release 1.1* in ``runs/``):

* setup at SS +28.2 ps in ``func_high`` (the queue's copy of the new bit), +336.1 ps in
  ``func_low``, +336.8 ps in ``scan_shift``, hold at FF +5.0 ps in every mode
* ``cells_moved`` 0, ``cells_added`` 477 (at most 765), ``cells_removed`` 15 (at most
  22), 1,323 nets rerouted
* ``clk_core`` skew 39.9 / 40.0 ps and insertion 249.8 / 256.0 ps in ``func_high`` /
  ``func_low``, ``clk_dma`` 1.5 / 129.5 ps, SLVT 2.2%
* IR drop 1.02% on VDD and 1.70% on VSS, power 39.77 mW in ``func_high`` at TT
* shortest ``clk_core`` phase 444.2 ps at SS and FF, 192 of 192 switchover checks, the
  switch within 3.96 ``clk_lo`` cycles (``runs/eco_1_1_switchover_record.txt``)
* nine scan chains flushed, the core chains of 819 to 841 flops, the DMA chain of 71
* coverage 100% of lines and branches, 96.7% of mutants caught (95% in control logic)

Open items
~~~~~~~~~~

``signoff/pending`` is empty. The known limitations of release 1.0.1 hold, and:

* The random runs accept either value of the counts-left bit when a flow's counts
  changed while its visit could have been taking place, 14 of 63 timeouts in the run
  of random seed 2 of the record run. The trace checker has no ``record_tready`` timing and accepts either value more
  often.
* The ECO's copy of the round-robin choice is the worst setup path, 9.2 ps shorter in
  slack than the worst path of 1.0.1.
* The all-idle drain misses the testbench's 16 passes once ``clk_hi`` and ``clk_dma``
  stand off nominal, with and without host clears. Over the 24 clock sets of ``make
  eco-drain-clocks`` (each clock within ±200 ppm, at random phases) the last idle flow
  of release 1.1's RTL times out up to 19.6 passes after the flows go idle, and up to
  22.6 with a host that sends a read-and-clear for each flow as its timeout arrives.
  Release 1.0.1, whose sweeper and record path are the same, gives the same figures
  (*Drain over clock phases and ratios* in ``runs/``).
  At the bench's own clocks the host-clears drain takes 20.8 passes on the final netlist
  of release 1.1's layout, without delays, and on its RTL (``make eco-drain-clears`` at
  4eb42d6). Releases 1.3 to 1.5 carry the fix, release 1.3's pace.

Release run
~~~~~~~~~~~

The release commit is 646b70f. ``make signoff`` ran from a clean clone
of it with an empty ``build/`` and an empty ``HOME``, in 49 min 28 s, and exited 0. It
rebuilt release 1.0.1 (synthesis, the layout through routing and its ECO stage, the
views), then the release 1.1 ECO on that database and its views, and ran both sign-off
configurations whole and the project's own checks on both layouts. The layouts' DEF files
are byte for byte those of the record runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Step
     - Release 1.0.1 (``flow_counter``)
     - Release 1.1 (``flow_counter_eco``)
   * - Sign-off command
     - SIGNOFF PASS, 29 checks, ``rebuilt`` 11 of 11, ``record`` 19 of 19
     - SIGNOFF PASS, 30 checks, ``frozen`` 7 of 7, ``goals`` 6 of 6, ``rebuilt``
       11 of 11, ``record`` 19 of 19
   * - Clock check
     - both modes meet every target
     - both modes meet every target
   * - SLVT share
     - 2.3%
     - 2.2%
   * - Switchover on the layout
     - 192 passed
     - 192 passed
   * - Four-state run
     - 26 passed
     - 26 passed
   * - Scan shift
     - 39 passed
     - 39 passed
   * - Power, ``func_high`` at TT
     - not part of the target
     - 39.82 mW, within 0.4% of the record

``lock`` was not applicable in the clone. Its figures equal those of the record runs:
setup +37.4 and +28.2 ps, hold +4.9 and +5.0 ps, power 39.745 and 39.774 mW.

Release 1.0.1
-------------

Release 1.0.1 closes the two open rows of release 1.0, measures power in every mode and
routes the abstract in every orientation. Its release commit and the result of ``make
signoff`` from a clean checkout of it are given under *Release run* below.

Changes
~~~~~~~

* The clock switch was rebuilt after the RTL freeze. Each gate holds its enable in a
  latch and passes its clock through a ``NAND3``, and the merge is a ``NAND3`` of both
  gates and the gated scan clock, so each ``clk_hi`` edge passes one rising and one
  falling output. Each source clock enters through a port buffer, and the merge drives
  one root driver, both placed beside the switch by the layout. The shortest
  ``clk_core`` phase in the netlist runs with the layout's delays is 444.2 ps at SS and
  at FF, against 444 ps (*Clock switch duty cycle* in ``runs/``). The DMA test mux lost
  its unused generate branch.
* The switchover bench runs at 1 fs with the exact clock periods, reports phases to 0.1
  ps, counts every error by kind, and drives the clock pins with the constraints'
  driver's slews without its delay.
* The specification's die-area goal allows 15,560 µm² for the frozen box of
  15,559.02 µm², and the flow takes that box from its settings.
* ``make power-modes`` measures ``func_high``, ``func_low`` and ``scan_shift`` power
  from each mode's own activity.
* ``make views`` routes the abstract at a test top in R0, MX, MY and R180.
* ``make switch-duty`` times the switch's path from the ``clk_hi`` pin.

Pins, outline and the views' format are those of release 1.0. The Liberty models, SPEF,
netlists and GDS are rebuilt from the new layout.

.. image:: ../runs/flow_counter_routed.png

The routed layout of release 1.0.1 has ten register files along both legs of the L, with
the notch at the upper right. The clock tree is drawn on M5 and M6.

Figures
~~~~~~~

From the record run of the layout (*Sign-off of release 1.0.1* in ``runs/``), the flow
of commit c112058, and the project's own checks on it:

* setup at SS +37.4 ps in ``func_high``, +336.2 ps in ``func_low``, +336.8 ps in
  ``scan_shift``; hold +4.9 ps at FF in every mode
* ``clk_core`` skew 39.9 ps in ``func_high`` and in ``func_low``, insertion 249.6 ps and
  255.8 ps, ``clk_dma`` skew 1.6 ps and insertion 129.5 ps in both modes, at SS (*Clock
  trees* below)
* static IR drop 1.02% on VDD and 1.70% on VSS
* power at TT 39.8 mW in ``func_high``, 26.6 mW in ``func_low`` and 5.3 mW in
  ``scan_shift``, with the register files estimated from the specification's 3 mW at
  1.125 GHz
* 21,921 cells after synthesis, 553 hold cells in layout, 2.3% SLVT
* shortest ``clk_core`` phase 444.2 ps at SS and FF, 192 of 192 switchover checks, the
  switch within 3.96 ``clk_lo`` cycles (``runs/switchover_record.txt``)
* nine scan chains flushed, the core chains of 818 and 819 flops, the DMA chain of 71
* coverage 100% of lines and branches, 96.7% of mutants caught (95% in control logic)

Clock trees
~~~~~~~~~~~

The sign-off record of release 1.0.1 gives no ``clk_dma`` figures and no ``clk_core``
skew per mode, so we measured them again on its layout. ``make route
FLOW_ROUTE_THREADS=4`` rebuilt release 1.0.1 in ``build/flow`` at e076542, with other work
in the tree that the target does not build. The late stages ran at 4 threads instead of
the flow's 8, and the routed DEF is still byte for byte that of the record run and the
release runs (sha256 ``94c1abdeb180…``). ``make clock-check FLOW_ROUTE_THREADS=4`` then
read the flow's parasitics at SS in both functional modes and passed:

.. code-block:: text

   tree      source    flops      skew       min       max    macros
   clk_core  clk_hi     6563      39.9     209.8     249.6 180.3-246.3
   clk_dma   clk_dma      85       1.6     127.9     129.5      none
   clock_check: func_high meets every target
   tree      source    flops      skew       min       max    macros
   clk_core  clk_lo     6563      39.9     216.0     255.8 186.5-252.5
   clk_dma   clk_dma      85       1.6     127.9     129.5      none
   clock_check: func_low meets every target

Arrivals are counted from the block's clock pin. Skew is the spread over the flops, and
the latest arrival includes the register files' clock pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - Flops
     - Skew (ps)
     - Earliest (ps)
     - Latest (ps)
     - Limit, skew / insertion (ps)
   * - ``func_high``
     - ``clk_core`` from ``clk_hi``
     - 6,563
     - 39.9
     - 209.8
     - 249.6
     - 80 / 380
   * - ``func_low``
     - ``clk_core`` from ``clk_lo``
     - 6,563
     - 39.9
     - 216.0
     - 255.8
     - 80 / 380
   * - both
     - ``clk_dma``
     - 85
     - 1.6
     - 127.9
     - 129.5
     - 80 / 350

The core skew and both insertions are those that the record run's own checks gave, and
every figure equals what *ECO of release 1.1* and *Integration notes* give for release
1.0.1.

Open items
~~~~~~~~~~

``signoff/pending`` is empty. Known limitations:

* Paths into and out of the register files, their power and the IR drop rest on the
  kit's typical-only register-file view and are estimates. About one hold cell stands
  on each register-file input.
* The switch passes every ``clk_hi`` phase on within 0.44 ps only for pin slews near
  those of the constraints' ``BUFx2_ASAP7_75t_R`` driver (14.9 ps rising, 13.6 ps falling
  at SS), with 0.2 ps of margin at SS and FF. Other slews change it by about 0.25 ps per
  ps of difference between rise and fall (integration notes, *Clocks*). The clock tree
  below the root driver adds 3.2 ps of its own at the flops, which the flops' pulse-width
  check covers.
* Mutants 2 and 99 survive. The specification's *Verification* section gives the
  reasons.
* The test tops of the abstract have no power grid, and no DRC or LVS was run on them.
  The rails of the row under the notch reach 22 nm into it, which the TCAM's halo must
  cover (integration notes, *Abstract*).
* ``scan_shift`` has no Liberty model.

Release run
~~~~~~~~~~~

The release commit is 7edd8bb. ``make signoff`` ran from a clean
clone of it with an empty ``build/`` and an empty ``HOME``, in 17 min 39 s. It rebuilt
synthesis, the layout through routing and the ECO stage, and the views, and then ran the
sign-off command whole and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Sign-off command
     - SIGNOFF PASS: 29 checks passed, ``rebuilt`` 11 of 11 (the committed views
       equal the built ones), ``record`` 19 of 19 (every figure within the
       record's tolerance of ``runs/signoff.csv``). ``lock`` was not applicable
       in the clone.
   * - ``clock-check``
     - both modes meet every target
   * - ``slvt-share``
     - 2.3% SLVT
   * - ``switchover-layout``
     - 192 passed, 0 failed: the RTL runs and the netlist runs without delays
       and with SS and FF delays
   * - ``four-state``
     - 26 passed
   * - ``scan-shift``
     - 39 passed

Its figures equal those of the record run: setup +37.4 ps and hold +4.9 ps, power
39.745 mW, cell area 4,285 µm², 21,921 cells after synthesis. A first clean run, of
ac584ac, gave the same verdict and figures; the release commit adds the known-risk
records and the cut of the switch's enable latches in ``scripts/known_risks.tcl``.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``flow_counter`` to chip integration. Its release
commit is 9997628. The result of ``make signoff`` from a clean checkout
of it is given under *Release run* below.

Contents
~~~~~~~~

* The RTL, frozen at commit 5892a6f, with 10 banks, and its self-checking testbench,
  reference model and model-checking models.
* Constraints for ``func_high``, ``func_low`` and ``scan_shift``, and the layout flow:
  synthesis, scan, floorplan, power grid, placement, clock tree, routing and the
  post-route ECO stage.
* The sign-off configuration with the specification's limits.
* The hand-off views, built by ``make views`` from the routed database: GDS, the abstract
  LEF of the L, the final netlist with and without physical cells, SPEF at SS, TT and FF,
  the SDC of each mode, Liberty models of ``func_high`` and ``func_low`` at SS, TT and FF,
  the pin order and the scan description. The Liberty models, the SDC files, the pin
  order and the manifest are also committed in ``views/``.
* The switchover record (``runs/switchover_record.txt``), with RTL runs and runs of the
  final netlist with the layout's delays at SS and FF.
* The integration notes, which tell the top what it must do to use the block.

Figures
~~~~~~~

The figures are those of the record run of the layout (*Sign-off of the recovered
layout* in ``runs/``), the flow of commit 26f3046:

* setup at SS +79.5 ps in ``func_high``, +321.0 ps in ``func_low``, +751.3 ps in
  ``scan_shift``; hold +5.0 ps at FF and +27.8 ps at SS in every mode
* ``clk_core`` skew 41.2 ps and insertion 269.2 ps (``func_high``) and 266.8 ps
  (``func_low``) at SS; ``clk_dma`` 1.5 ps and 127.6 ps
* static IR drop 1.02% on VDD and 1.75% on VSS; power 39.7 mW in the ``func_high``
  workload, of which 30.0 mW are the register files as specified
* 21,661 cells after synthesis, 776 of them hold cells in layout, 2.1% SLVT
* coverage 100% of lines and branches, 96.7% of mutants caught (95% in control logic)

Open items
~~~~~~~~~~

The block is not signed off. ``signoff/pending`` holds two rows:

* ``flow_counter:goals:die_area_um2``. The locked goal allows 15,559 µm², which is the
  area of the frozen box (119.556 × 130.140 µm, 15,559.018 µm²) rounded down. The
  outline frozen at RTL freeze is kept.
* ``switchover_layout_phase``. With the layout's delays the shortest ``clk_core`` low
  phase is 428 ps at SS and 437 ps at FF, against 444 ps, because the clock path falls
  more slowly than it rises. The RTL meets it.

Known limitations:

* Paths into and out of the register files, their power and the IR drop rest on the
  kit's typical-only register-file view and are estimates.
* About one hold cell stands on each register-file input (503 cells), set by that
  view's 50 ps hold.
* Power in ``func_low`` is estimated from the ``func_high`` figure by the clock ratio,
  and power in ``scan_shift`` was not measured.
* Mutants 2 and 99 survive. The specification's *Verification* section gives the reasons.
* The abstract was tried at a test top only with three ports a side, unmirrored. The
  rails of the row under the notch reach 22 nm into it, which the TCAM's halo must
  cover (integration notes, *Abstract*).
* ``scan_shift`` has no Liberty model.

Release run
~~~~~~~~~~~

``make signoff`` ran from a clean clone of 9997628 with an empty ``build/`` and an empty
``HOME``, in 47 min. It rebuilt synthesis, the layout through routing and the ECO stage,
and the views, and then ran the sign-off command whole and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - Sign-off command
     - SIGNOFF OPEN: 28 checks passed, ``goals`` open on the pending row for the
       die area, ``rebuilt`` 11 of 11 (the committed views equal the built
       ones), ``record`` 19 of 19 (every figure within the record's tolerance
       of ``runs/signoff.csv``). ``lock`` was not applicable in the clone.
   * - ``clock-check``
     - both modes meet every target
   * - ``slvt-share``
     - 2.1% SLVT
   * - ``switchover-layout``
     - 150 passed, 12 failed: the RTL runs pass, and the netlist runs with SS
       and FF delays fail the phase check only (428 and 437 ps), as the
       pending row states
   * - ``four-state``
     - 26 passed
   * - ``scan-shift``
     - 39 passed

Its figures equal those of the record run: setup +79.5 ps and hold +5.0 ps, power
39.717 mW, cell area 4,283.2 µm². The target ends with a failure because of the
switchover check, and the block is not signed off.
