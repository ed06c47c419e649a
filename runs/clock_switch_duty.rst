Clock switch duty cycle
=======================

The specification allows no ``clk_core`` high or low phase shorter than 444 ps, in
the switchover runs on the final netlist with SS and FF delays as well as on the
RTL. Half of ``clk_hi``'s period is 444.44 ps, so the path from the ``clk_hi`` pin
to the merge output may lengthen or shorten a phase by 0.44 ps at most. Release 1.0
missed this with the layout's delays. This record holds the cause, the change to the
bench, and the three attempts at the switch, each judged by ``make switchover-layout``
on its own layout.

Every phase below is from the simulator at a time precision of 1 fs, shown rounded
down to 0.1 ps. The distortion is how much longer a high phase leaves the merge than
it entered the pin, from ``make switch-duty``, which times the path in OpenSTA with
the same SDF settings (latest delays at SS, earliest at FF). A positive distortion
shortens the low phase.

Cause in release 1.0
--------------------

The gate was an integrated clock gate (``ICGx1_ASAP7_75t_SL``) and the merge and test
mux one ``AO222x2_ASAP7_75t_SL``, whose output drove the tree's root buffer 35 µm
away (7.5 fF). The tree builder also put a root buffer of its own on the ``clk_hi``
port net. At SS the ``AO222`` fell in 43.0 ps and rose in 37.6 ps from its ``clk_hi``
input, and its fall took 5 ps longer while ``scan_clk`` stood high, since its
conditional arcs depend on the level of the scan clock input.

Bench
-----

The bench ran at 1 ps with ``clk_hi``'s half period rounded to 444 ps. It now runs at
1 fs with the exact periods. The delays had a second fault. OpenSTA writes a driving
cell's own delay onto the wires from its port, so the constraints' driver
(``BUFx2_ASAP7_75t_R``), which rises 1.5 ps later than it falls at SS, was part of
every simulated clock path. ``scripts/port_drivers.tcl`` now gives the clock ports the
driver's slews without its delay, so the clock edges stand at the pins.

.. list-table:: Release 1.0 layout (flow of 26f3046), shortest phases, high / low
   :header-rows: 1

   * - Bench
     - SS
     - FF
   * - 1 ps, driver delay in the SDF (the release 1.0 record)
     - 450 / 428 ps
     - 447 / 437 ps
   * - 1 fs, driver delay in the SDF
     - 450.2 / 432.5 ps
     - 446.6 / 438.9 ps
   * - 1 fs, edges at the pins
     - 451.3 / 431.4 ps
     - 446.8 / 438.6 ps

In the last row every bench error of the netlist runs is a short ``clk_core`` low
phase: 13,562, 9,690 and 13,524 errors for seeds 1 to 3, at both corners.

The new switch
--------------

Each gate holds its enable in a latch (``DLLx1_ASAP7_75t_SL``) that is open while its
source clock is low, and passes the clock through a ``NAND3`` whose output idles high.
The merge is a ``NAND3`` of both gates and of ``scan_clk`` gated by ``scan_mode``. A
rising edge of ``clk_hi`` leaves the gate falling and the merge rising, and a falling
edge the other way round, so the two stages' rise and fall times largely cancel. The
rest is balanced by the cells. The layout keeps the gate and merge cells as written
(the tree builder resizes them, and they get their cells back after it), takes the
tree builder's buffers off the source clock nets, and puts the port buffer beside the
gate and the root driver beside the merge, so the loads and slews that the cells were
chosen for do not depend on the tree.

Attempts
--------

.. list-table:: Attempts, each judged on its own layout
   :header-rows: 1
   :widths: 8 24 24 14 16 14

   * - Attempt
     - Cells: port buffer, gate, merge, root driver
     - Worked out from
     - Distortion SS / FF
     - Phases SS, high / low
     - Phases FF, high / low
   * - 1
     - none, ``NAND3x2_L``, ``NAND3x1_SL``, ``BUFx6f_SL``
     - Liberty tables in a chain model, with the port at 3.3 fF and 0.2 to 0.4 fF
       of wire; predicted +0.02 / −0.11 ps
     - +1.27 / +0.18 ps
     - 445.7 / 443.1 ps, missed
     - 444.6 / 444.2 ps
   * - 2
     - none, ``NAND3x1_L``, ``NAND3x1_SL``, ``BUFx6f_SL``
     - 180 sets of gate, merge and root driver cells timed in place on attempt 1's
       layout
     - +0.15 / −0.08 ps
     - 444.5 / 444.2 ps
     - 444.3 / 444.5 ps
   * - 3
     - ``BUFx2_SL``, ``NAND3x2_L``, ``NAND3x2_SL``, ``BUFx16f_SL``
     - 564 sets timed in place on a layout with a port buffer; predicted
       +0.20 / −0.15 ps
     - +0.16 / −0.23 ps
     - 444.6 / 444.2 ps
     - 444.2 / 444.6 ps

Attempt 1 missed because the port net carried 4.8 fF, not 3.3: the gate's 2.6 fF pin,
the enable latch, the two synchronizer flops and 0.8 fF of wire. Its slews at SS were
41 ps rising and 33 ps falling, and the chain model had assumed 27 and 22.

Attempt 2 met the phases in every run (192 checks passed), but the sign-off command
failed it: with the tree's root buffers taken off, ``clk_hi`` and ``clk_lo`` met logic
with no buffer between (``electrical``, ``port_buffers``). Attempt 3 puts a port
buffer of its own on each source clock. A port buffer rises and falls in times of
its own (a ``BUFx2_ASAP7_75t_R`` there fell 1.6 ps later than it rose at SS) and sets
the slews that the gate sees, so its cell was chosen together with the gate, the
merge and the root driver. The set chosen has the largest margin at both
corners, 0.24 ps at SS and 0.29 ps at FF in the prediction and 0.28 ps and 0.21 ps on
its own layout. Attempt 3 passed all 192 checks of ``make switchover-layout`` (seeds 1
to 3 at SS and FF, and the runs without delays), and the sign-off command's
``electrical`` and ``slack`` groups on its layout.

Attempt 3 was judged on the layout of flow commit fe328ec. Its changed cells had
grown the derived outline by 0.378 µm, so the flow now takes the outline frozen with
the RTL from its settings, and the release layout (flow commit c112058) has the
frozen box and the pins of release 1.0. On it the distortion is +0.15 ps at SS and
−0.24 ps at FF, and ``make switchover-layout`` passed all 192 checks with shortest
phases of 444.5 / 444.2 ps at SS and 444.2 / 444.6 ps at FF (high / low). Its record
is ``runs/switchover_record.txt``. Every netlist run there has no bench error of any
kind.

Pin slew
--------

The balance holds for the slews that the constraints' driver gives the ``clk_hi``
pin: 14.9 ps rising and 13.6 ps falling at SS, 6.7 and 6.2 ps at FF. The port
buffer's own distortion follows those slews. Timed in place on the layout of fe328ec
with other slews at the pin:

.. list-table:: Distortion at other pin slews, ps
   :header-rows: 1

   * - Pin slew, rise / fall
     - SS
     - FF
   * - 8 / 8
     - +0.25
     - −0.06
   * - 12 / 12
     - +0.35
     - +0.20
   * - 16 / 12.8
     - −0.28
     - −0.17
   * - 16 / 16
     - +0.58
     - +0.50
   * - 20 / 20
     - +0.83
     - +0.81
   * - 30 / 30
     - +1.67
     - +1.62

Each picosecond by which the falling slew exceeds the rising one lengthens the high
phase by about 0.25 ps. A top that drives ``clk_hi`` with other slews must run the
switchover again with its own driver.

Not checked
-----------

* The tree below the root driver adds its own difference between rise and fall, 3.2 ps
  at SS at the flops of the path that ``make switch-duty`` reports. The specification's limit is taken at the merge output, and
  the sign-off command checks the flops' pulse width.
* The ``clk_lo`` path was not balanced. Its phases have more than 200 ps in hand.
* Corners other than SS and FF, and on-chip variation of the switch cells, were not
  simulated. The margin left, 0.2 to 0.3 ps, is smaller than the derates that timing
  applies.

Release 1.0.2 layout
--------------------

``make switch-duty`` ran again at commit 4c95de8 on the layout of release 1.0.2, with the
clock group on the left edge, in the build of the release run of that commit (routed
netlist and flow parasitics of ``6_final.def``, sha256 ``100eafab3378…``), and took
19 min 19 s. The pin slews that the constraints' driver gives ``clk_hi`` there are
14.1 ps rising and 13.0 ps falling at SS, 6.4 and 6.0 ps at FF. The path as timed, rising
and falling edge from the pin, in ps:

.. list-table::
   :header-rows: 1

   * - Point
     - SS rise / fall
     - FF rise / fall
   * - ``clock_port_buffer_hi/Y``
     - 25.087 / 25.298
     - 12.367 / 12.447
   * - ``u_clock_reset.u_clock_switch.u_gate_hi.u_nand/Y``
     - 39.661 / 46.174
     - 18.309 / 20.966
   * - ``u_clock_reset.u_core_mux.u_cell/Y`` (merge output)
     - 56.677 / 56.836
     - 26.503 / 26.270

The distortion is +0.159 ps at SS and −0.232 ps at FF, against +0.15 and −0.24 ps on the
release 1.0.1 layout, and ``make switchover-layout`` on this layout in the same release
run passed all 192 checks with shortest phases of 444.6 / 444.2 ps at SS and 444.2 /
444.6 ps at FF (high / low). The distortion at other pin slews was not timed again on this layout.
