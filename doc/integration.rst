Integration notes
=================

The block is hardened flat and placed 48 times, in four pipelines of 12, once
per match-action stage. Its outline is an L, a box less a notch of 35% of its
width and 45% of its height at the upper right, and each copy's notch holds
the neighbouring stage's TCAM. The match bus comes in on the notch edge from
that stage, and the record stream leaves on the far edge toward the DMA spine.
The outline figures are recorded in *Outline and placement at ten banks*,
and the LEF gives them exactly.

Unless a figure names another run, it comes from the layout of release 1.0.2, which the
flow of commit f3cb8b0 built, and from its record run at 1dba441 with the views of that
commit (*Pin sides of every layout*). The sign-off command passed all 29 of its checks on
that layout. Release 1.0.2 and the point releases of the other configurations come from
release commit 4c95de8.

Release 1.1
-----------

Release 1.1.1 (``flow_counter_eco``) is release 1.1's ECO on the routed database of
release 1.0.2, and changes one thing for the host. An idle-timeout record
(kind 3) carries payload bit 3, which is 1 when the entry still holds counts or its
saturate flag (*Interface*, section *Records*). The host then needs a read-and-clear after
a timeout only when the bit is 1, which saves the read, two eviction credits and two
stream words for a flow that was read and cleared before it went idle. Every other
record, the stream word outside that bit, pacing and credits are unchanged.

Nothing changed at the pins. The outline, the pins and their order are those of release
1.0.2 (``views/release_1_1/flow_counter_pins.csv`` equals ``views/flow_counter_pins.csv``),
and the ECO moved no cell of the start. The hand-off views of release 1.1.1 are in
``views/release_1_1`` and come from the ECO layout. Compared table by table with those of
release 1.0.2, the Liberty models differ by at most 0.63 ps (the clock tree path of
``clk_hi``) outside the scan outputs and the minimum period. The scan outputs'
clock-to-output arcs move by up to 10.8 ps at SS (``scan_out[3]``), because the ECO changed
the chains. The minimum period of ``clk_hi`` at SS rises from 767.7 to 879.6 ps, and at TT
from 591.4 to 606.1 ps. It follows the worst setup path, which is now in the timeout
queue's grant of the new bit (+25.7 ps at SS in the record run). At FF it changes by
0.1 ps.

The ECO added 43 flops to the core scan chains, which now hold 826, 828, 837, 819, 820,
822, 820 and 822 flops, and the DMA chain still 71. ``scan_out`` is inverted on the chains
of odd length (2, 3 and the DMA chain) and true on the others (``make eco-scan-shift``).
The scan description of release 1.1.1 is its own ``flow_counter_scan_chains.txt``.

1.25 GHz grade
--------------

The grade ``flow_counter_1250`` (release 1.2.2) runs ``clk_hi`` at 800 ps, with release
1.1's function and the counts-left bit. It takes the slot of release 1.0.2: the outline,
the notch, the pin shapes, their order and edges are unchanged
(``views/release_1_2_1/flow_counter_pins.csv`` equals ``views/flow_counter_pins.csv``), and
the sign-off's ``[frozen]`` table holds them against the routed release. Everything inside
was laid out anew (*Layout of the 1.25 GHz grade*, *Pin sides of every layout*).
``clk_lo``, ``clk_dma``, ``scan_clk``, the modes, the ports and the record stream are
those of the release. Release 1.2.2 is release 1.2.1 on the new layout. Its sweepers pace
each pass, so that the all-idle timeout drain fits the bench's 16 passes (*Release notes*,
*Release 1.2.1*).

The grade's constraints are the release's at 800 ps: 24 ps of setup uncertainty on
``clk_hi`` and ``clk_core`` in ``func_high``, a ``match_*`` input budget of 320 ps, and a
bound of 800 ps on the crossings and asynchronous inputs. The hand-off views of release
1.2.2 are in ``views/release_1_2_1`` and are built by ``make grade-views``, with the
switchover record ``runs/grade_1250_switchover_record.txt``.

Release 1.3.1 (``flow_counter_1250_eco``) is release 1.3's metal-only change on the routed
database of release 1.2.2. Its sweepers wait on the record path instead of the
fixed pace (*Specification*, section *Pacing*). The change uses 10 of the grade's 252 spare
cells (*Plan of the release 1.3 metal-only change*). On the new layout ``make
grade-eco-masks`` finds 12 of the 39 GDS layers changed, V1 to M7, while M1 and every base
layer are unchanged. The outline, the pins, the ports, the clocks and
the modes are those of release 1.2.2. The hand-off views of release 1.3.1 are in
``views/release_1_3`` and are built by ``make grade-eco-views``, with the switchover record
``runs/grade_1250_eco_switchover_record.txt``. The layout figures that follow are those of
release 1.2.2 from its record run on the layout of f3cb8b0. Release 1.3.1's record run,
which passed all 30 of its checks, and its own checks repeat them: the same clock
arrivals, ``clk_core`` skew and insertion (``make grade-eco-clock-check``), the same
shortest phases, IR drop of 1.13% and 1.94%, and 44.45 mW in ``func_high`` at TT over the
workload run.

Mean clock arrival at the port registers from the clock pin, in ps, by the record run of
release 1.2.2:

=========================  =====  =====  =====
Clock, mode                SS     TT     FF
=========================  =====  =====  =====
``clk_hi``, ``func_high``  214.2  162.6  135.5
``clk_lo``, ``func_low``   217.6  165.3  137.9
``clk_dma``, functional    110.2  83.0   68.6
``scan_clk``, shift        217.1  165.8  139.3
=========================  =====  =====  =====

``make grade-clock-check`` reads a ``clk_core`` skew of 31.8 ps at SS in both modes, with
insertion of 224.4 to 256.2 ps from ``clk_hi`` and 228.0 to 259.8 ps from ``clk_lo``, and
``clk_dma`` at 1.1 ps of skew and 119.6 to 120.7 ps of insertion. The shortest
``clk_core`` phase on the final netlist, in steady state and around switches, is 399.8 ps
at SS and 399.7 ps at FF, against 399.6 ps.

Static IR drop is 1.13% on VDD and 1.94% on VSS (13.6 mV, at ``macro_clock_driver_10``)
at 44.53 mW, with the top's feed points of release 1.0.2. VSS has 0.4 mV in hand, so a top
that feeds the grade must give it those feed points exactly. Power at TT by ``make
grade-power``, the register files at their estimate of 3.33 mW each at 1.25 GHz:

==============  ========  =====  ==============
Mode            Total     Logic  Register files
==============  ========  =====  ==============
``func_high``   44.52 mW  11.19  33.33
``func_low``    26.81 mW  6.81   20.00
``scan_shift``  5.36 mW   2.69   2.67
==============  ========  =====  ==============

``func_high`` is taken over the whole workload run. ``func_low`` and ``scan_shift`` come
from ``make grade-power GRADE_POWER_MODES="func_high func_low scan_shift"`` on the same
layout, in the build of the release run of 4c95de8, which gave ``func_high`` the same
44.52 mW.

What the host sees of the sweepers in release 1.3 follows. When every flow goes idle at
once, the last timeout comes 9.9 passes later at 800 ps and at 888.9 ps, about 17.4 µs and
19.4 µs at a ``SWEEP_PERIOD`` of 2,200. Each row gives one timeout a pass and holds up to
ten flows, so this is the least the table allows. The drain by sink and host
(*Record-path pace of release 1.3*):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Drain, release 1.3
     - 800 ps
     - 888.9 ps
   * - sink at full rate
     - 9.9 passes
     - 9.9 passes
   * - sink at full rate, host reads and clears each flow as its timeout arrives
     - 11.1 passes
     - 12.4 passes
   * - sink on every other ``clk_dma`` cycle, measured only
     - 9.4 passes
     - 9.5 passes
   * - the same with host clears, measured only
     - 13.1 passes
     - 11.5 passes

``make grade-eco-timeout-drain`` runs the first two rows again on release 1.3.1. With host
clears the RTL of releases 1.2.1 and 1.2.2 takes 19.9 passes at 800 ps and 14.8 at
888.9 ps (``make grade-drain-clears``). A sink
that stalls delays the last timeout by more passes, and no timeout is lost.

An idle pass visits rows 0 to 31 from its start and later rows at one a cycle while the
record path keeps up, so with no records owed it visits row 127 at cycle 127 (317 in
release 1.2.2). While the timeout queue holds 25 records or more and the stream moves, the
later rows wait, but a row is freed at least every 16 cycles. The grade's sweep bound of
2,200 cycles needs upstream to leave a free slot in every 16 consecutive cycles, and then
holds at any sink rate. Free slots bunched at the pass start can make a pass late
(*Specification*, section *Known risks*).

The core chains hold 827 flops each, the last 821, and the DMA chain 71. Every
``scan_out`` is inverted, since every chain has an odd length. The scan description is
the grade's own ``flow_counter_scan_chains.txt``.

Spare cells
~~~~~~~~~~~

The grade carries 252 spare cells for metal-only changes, in seven clusters of 36 beside
the logic that such a change would touch. Each cluster holds 4 ``INVx1``, 2 ``INVx2``, 3
``BUFx2``, 1 ``BUFx4``, 3 ``NAND2x1``, 1 ``NAND3x1``, 3 ``NOR2x1``, 1 ``NOR3x1``, 2
``AOI21x1``, 2 ``OAI21x1``, 1 ``AOI22x1``, 1 ``OAI22x1``, 2 ``AND2x2``, 1 ``AND4x1``, 2
``OR2x2``, 1 ``AO21x1`` and 1 ``OA21x2`` in RVT, and 5 ``SDFHx1`` scan flops in LVT.

The cluster points were chosen on the layout of release 1.2.1 and are locked with release
1.3's scripts. On the new layout the FIFO and the stream output sit by the bottom
edge, so cluster 5 is now the one beside them. The centres below are the means of each
cluster's cell places in ``spare_cells.txt`` of the grade's layout (f3cb8b0):

=======  ==============  ==================================================
Cluster  Centre (µm)     Beside
=======  ==============  ==================================================
0        16.50, 103.62   banks 6 and 7
1        55.20, 106.11   banks 4 and 5
2        17.94, 72.76    banks 8 and 9
3        59.28, 54.81    the update core
4        13.17, 33.91    the timeout queue
5        37.11, 19.31    the eviction queue, the FIFO and the stream output
6        100.32, 35.91   banks 0 to 3
=======  ==============  ==================================================

The cells are named ``spare_<cluster>_<n>``. Every input is tied to the cluster's
``spare_tie_<cluster>_low`` or ``_high`` cell (NOR, OR, OAI and OA gates high, the
others low), and every output is open. The gates, tie cells and tie nets carry
dont_touch, which a change must clear on the cells and nets that it rewires. The spare
flops are clocked by ``clk_core`` from a tree leaf, with D, SI and SE tied low, and are
on no scan chain. The list with each cell's place is ``spare_cells.txt`` in the grade's
results.

Release 1.3 uses ten spare gates in the two clusters nearest the timeout queue and the
pass timer:

=======  ==============  ===========  ==========================================
Cluster  Cell            Master       Use
=======  ==============  ===========  ==========================================
4        ``spare_4_6``   ``NOR2x1``   queue count bits 3 and 4 both set
4        ``spare_4_5``   ``NAND3x1``  any of queue count bits 0 to 2 set
4        ``spare_4_4``   ``NAND2x1``  queue count not in 25 to 31
4        ``spare_4_21``  ``NAND2x1``  queue count at 25 or more
3        ``spare_3_4``   ``NAND2x1``  not a floor step
3        ``spare_3_5``   ``NAND3x1``  pace not held
3        ``spare_3_28``  ``INVx1``    window not ending
3        ``spare_3_23``  ``AOI21x1``  next ``stream_seen``, inverted
3        ``spare_3_26``  ``OR2x2``    ``stream_seen`` or a record leaving
3        ``spare_3_10``  ``AOI22x1``  next ``stream_moving``, inverted
=======  ==============  ===========  ==========================================

242 spare cells are left: 30 in cluster 3, 32 in cluster 4 and 36 in each other cluster.
No spare flop is used. The two window flags take the two flops of release 1.2.2's phase
counter, which the new pace leaves without use, and they stay on scan chain 5 where those
flops are on the new layout, so the chains are those of release 1.2.2.

Eight-bank derivative
---------------------

The derivative ``flow_counter_8bank`` (release 1.4.1) holds the same 1,024 flows in eight
register files, with release 1.3's function at release 1.0.2's clocks, modes, ports,
constraints and budgets. It is laid out in a smaller L, so it does not take the slot of
releases 1.0.2 to 1.3.1: a top that places it needs its own outline, pin places and feed
points, which this section and ``views/release_1_4`` give. Its hand-off views are built by
``make derivative-views``, with the switchover record
``runs/derivative_8bank_switchover_record.txt``. The figures below come from its record
run on the layout of 6c67625 and from ``make derivative-checks`` on the same layout
(*Layout of the eight-bank derivative*, *Pin sides of every layout*).

The box is 105.192 × 130.140 µm, 14.364 µm narrower than release 1.0.2's, and the notch
runs from (63.396, 71.820) µm to the upper right corner. It keeps the TCAM's
41.796 × 58.320 µm, so the notch is 39.7% of the width instead of 35%. The pins keep their
edges, layers and order:

* The match pins keep their places relative to the notch's inner corner
  (``match_data[0]`` at 0.114 µm left of the notch edge and 1.008 µm above the corner),
  so the neighbour's side of the interface is that of release 1.0.2.
* The clock group is on the left edge at the same heights, y = 32.4 to 57.4 µm.
* The record stream is centred on the L's centroid along the bottom edge, x = 39.4 to
  51.9 µm (46.2 to 58.7 µm in release 1.0.2).

The post-route ECO of release 1.4.1 times ``scan_in[8]``, the DMA chain's input, for hold
on ``clk_dma`` as the functional modes do (``eco/dma_chain_budget.tcl``). The flow times
every chain on ``scan_clk``, while sign-off times that port on ``clk_dma`` from a register
of the DMA tree, which on this layout is clocked about 11 ps ahead of the chain's first
flop at FF. Without the budget the layout missed hold at that port by 1.1 ps.

Mean clock arrival at the port registers from the clock pin, in ps, by the record run:

=========================  =====  =====  =====
Clock, mode                SS     TT     FF
=========================  =====  =====  =====
``clk_hi``, ``func_high``  209.3  158.9  132.4
``clk_lo``, ``func_low``   217.3  164.8  137.1
``clk_dma``, functional    115.4  87.0   71.8
``scan_clk``, shift        213.7  163.3  137.1
=========================  =====  =====  =====

``make derivative-clock-check`` reads a ``clk_core`` skew of 32.6 ps at SS in both modes,
with insertion of 216.2 to 248.8 ps from ``clk_hi`` and 225.1 to 257.6 ps from
``clk_lo``, and ``clk_dma`` at 1.6 ps of skew and 124.5 to 126.1 ps of insertion. The
shortest ``clk_core`` phase on the final netlist is 444.3 ps at SS and 444.1 ps at FF,
against 444 ps, with the switch done within 3.80 ``clk_lo`` cycles.

The grid is release 1.0.2's strap plan on the new box. The top's M8 straps, every 20 µm
for each net, cross the block's M7 straps at these feed points:

======  ====================================  =============================  ======
Net     M8 strap heights (µm)                 M7 strap x (µm)                Points
======  ====================================  =============================  ======
VDD     5, 25, 45, 65                         4.316 + 10.8 k, k = 0 to 9     40
VDD     85, 105, 125                          4.316 + 10.8 k, k = 0 to 5     18
VSS     15, 35, 55                            3.132 + 10.8 k, k = 0 to 9     30
VSS     75, 95, 115                           3.132 + 10.8 k, k = 0 to 5     18
======  ====================================  =============================  ======

Static IR drop from those points is 1.41% on VDD and 1.61% on VSS at 32.63 mW. Power at
TT by ``make derivative-power``, the register files at the specification's 3 mW each:

==============  ========  =====  ==============
Mode            Total     Logic  Register files
==============  ========  =====  ==============
``func_high``   32.66 mW  8.66   24.00
``func_low``    21.85 mW  5.85   16.00
``scan_shift``  4.47 mW   2.34   2.13
==============  ========  =====  ==============

The eight core chains hold 740 flops each, the last 736, and the DMA chain 71.
``scan_out`` is true on the chains of even length and inverted on the DMA chain
(``make derivative-scan-shift``). The scan description is the derivative's own
``flow_counter_scan_chains.txt``.

What the host sees of the sweepers is release 1.3's, with eight flows in a row instead of
up to ten. When every flow goes idle at once, the last timeout comes within the drain that
*Interface*, section *Sweep visits*, gives for the eight-bank derivative, with or without
a host that reads and clears each flow as its timeout arrives. Every pass ends within 2,048
cycles at full load with any of the bench's sinks.

The derivative carries 216 spare cells, six clusters of the grade's mix, named and tied as
in the grade. The cluster points are those of release 1.4's plan. On the new layout the
FIFO and the stream output sit by the bottom edge, beside cluster 5. The centres are the
means of each cluster's cell places in ``spare_cells.txt`` of the derivative's layout:

=======  ==============  ==================================================
Cluster  Centre (µm)     Beside
=======  ==============  ==================================================
0        18.60, 105.86   banks 4 and 5
1        18.60, 71.84    banks 6 and 7
2        85.20, 35.91    banks 0 to 3
3        49.29, 54.88    the update core
4        13.26, 33.81    the timeout queue
5        37.53, 18.83    the eviction queue, the FIFO and the stream output
=======  ==============  ==================================================

None is used (``make derivative-spares``).

Release 1.5
-----------

Release 1.5.1 (``flow_counter_8bank_lp``) takes release 1.4.1's slot as a drop-in: the
same box and notch, the same pins in the same places and order, the same eight macro
places and the same 106 feed points (``signoff/flow_counter_8bank_lp_sources.toml``, equal
to release 1.4.1's list). Its ports behave cycle for cycle as release 1.4.1's. The
sign-off's ``frozen`` check holds ports, pins, pin order and outline to release 1.4.1's
DEF, and ``views/release_1_5/flow_counter_pins.csv`` equals ``views/release_1_4``'s. It
clock-gates the registers that hold in the bank slices, the sweepers and the
configuration, so its power falls and its clock arrivals move. Its hand-off views are
built by ``make lp-views`` with the switchover record
``runs/derivative_8bank_lp_switchover_record.txt``. The figures below come from its
record run on the layout of f3cb8b0 and ``make lp-checks`` on the same layout (*Power
recovery of the derivative (release 1.5)*, *Pin sides of every layout*).

Mean clock arrival at the port registers from the clock pin, in ps, by the record run:

=========================  =====  =====  =====
Clock, mode                SS     TT     FF
=========================  =====  =====  =====
``clk_hi``, ``func_high``  222.0  169.8  143.2
``clk_lo``, ``func_low``   224.9  172.1  145.4
``clk_dma``, functional    114.2  85.3   69.9
``scan_clk``, shift        226.7  174.3  148.0
=========================  =====  =====  =====

The core clock arrives about 13 ps later than in release 1.4.1, since the tree is
balanced through the gates' delay, at the port registers as at the rest. ``make
lp-clock-check`` reads a ``clk_core`` skew of 44.6 ps at SS in both modes, with insertion
of 228.8 to 273.4 ps from ``clk_hi`` and 231.5 to 276.1 ps from ``clk_lo``, and
``clk_dma`` at 1.8 ps of skew and 123.2 to 124.9 ps of insertion. The shortest
``clk_core`` phase on the final netlist is 444.2 ps at SS and at FF, against 444 ps, with
the switch done within 3.80 ``clk_lo`` cycles.

Static IR drop from the feed points is 0.97% on VDD and 1.99% on VSS (13.9 mV, at
``macro_clock_driver_10``) at 28.38 mW. VSS keeps 0.05 mV of its 14 mV, so a top must
give the block exactly these feed points. Power at TT by ``make lp-power``, the register
files at the specification's 3 mW each:

==============  ========  =====  ==============
Mode            Total     Logic  Register files
==============  ========  =====  ==============
``func_high``   28.37 mW  4.37   24.00
``func_low``    18.99 mW  2.99   16.00
``scan_shift``  4.52 mW   2.38   2.13
==============  ========  =====  ==============

In ``scan_shift`` every gate is held open by ``scan_en``, so the shift draws about what
release 1.4.1's does. The chains are release 1.4.1's in length and clock domain (eight
core chains of 740 flops, the last 736, and the DMA chain of 71), with ``scan_out`` true on
the chains of even length and inverted on the DMA chain (``make lp-scan-shift``). The scan
description is release 1.5.1's own ``flow_counter_scan_chains.txt``, since the flops'
order on the chains follows its own placement. The 216 spare cells stand in release
1.4.1's six clusters, none used.

Outline and notch
-----------------

The notch holds no cell, pin or wire of the block and is kept for the
neighbour's TCAM, which may use any layer there. The LEF describes the
outline as the L (see *Abstract*), so that the top can place the TCAM in the
notch. The placement blockage and routing obstructions that the block's own
database has over the notch serve only its own flow and are not in the LEF.

Over the L the block uses M1 to M7. Its signals are routed on M2 to M7 in every
layout, and its supply straps are on M7. M8 and M9 belong to the top over the whole
box, and the top's M8 straps feed the block (see *Power and IR drop*). The foot's row
under the notch floor stops at the notch, as the rows above it do, so no cell or rail of
the block reaches into the notch (see *Abstract*).

Pins
----

The edges and the order along them follow the data flow. The clock group is on the long
outer edge (the left edge, 130.140 µm) and the record stream on the far outer edge (the
bottom edge), toward the DMA spine. ``views/flow_counter_pins.csv`` gives every pin's layer
and position, as the routed DEF has them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins, in order
   * - notch side, vertical, M4
     - from the inner corner upward, y = 72.8 to 85.5 µm: ``match_data[0]`` to
       ``match_data[63]``, ``match_type[0]``, ``match_type[1]``, ``match_valid``
   * - left, long outer edge, M4
     - from the bottom upward, y = 32.4 to 57.4 µm: ``scan_in[0]`` to ``scan_in[8]``,
       ``scan_en``, ``scan_mode``, ``scan_clk``, ``rst_core_n``, ``rate_select``,
       ``clk_hi``, ``clk_lo``, ``clk_dma``, ``rst_dma_n``, ``scan_out[0]`` to
       ``scan_out[8]``
   * - bottom, far outer edge, M5
     - from the left, x = 46.2 to 58.7 µm: ``record_tdata[0]`` to ``record_tdata[63]``,
       ``record_tready``, ``record_tvalid``

The port budgets are those of *Specification*, section *Port budgets*. Each
input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and each output with 5
fF of load. The top must drive no weaker, and must buffer the stream outputs
close to the pins.

Clocks
------

``clk_core`` is ``clk_hi`` in ``func_high`` or ``clk_lo`` in ``func_low``,
taken through the clock switch and the test mux at the left edge, and
``clk_dma_tree`` is ``clk_dma`` through its own test mux. In test ``scan_clk``
clocks both trees and has no insertion target. The limits are 380 ps of
insertion on the core tree, 350 ps on the DMA tree and 80 ps of skew on
each (*Specification*, section *Clock insertion*).

``make clock-check`` reads the trees at SS with the flow's own parasitics, counting from
the clock pin. The flop column spans the 6,563 core flops (85 on ``clk_dma_tree``), and
the macro column the 20 register-file clock pins. On the layout of release 1.0.2 it
reads:

.. list-table:: Clock trees at SS, ``make clock-check`` on the layout of f3cb8b0, ps
   :header-rows: 1
   :widths: 16 18 12 18 18 18

   * - Mode
     - Tree
     - Skew
     - Flops, earliest to latest
     - Macro clock pins
     - Limit, skew / insertion
   * - ``func_high``
     - ``clk_core`` from ``clk_hi``
     - 40.5
     - 220.4 to 260.9
     - 201.1 to 252.6
     - 80 / 380
   * - ``func_low``
     - ``clk_core`` from ``clk_lo``
     - 40.5
     - 224.6 to 265.1
     - 205.2 to 256.8
     - 80 / 380
   * - both
     - ``clk_dma``
     - 4.0
     - 129.8 to 133.8
     - none
     - 80 / 350

Mean clock arrival at the port registers from the clock pin, in ps, by the record run of
release 1.0.2 with the sign-off extraction:

=========================  =====  =====  =====
Clock, mode                SS     TT     FF
=========================  =====  =====  =====
``clk_hi``, ``func_high``  208.8  160.6  136.2
``clk_lo``, ``func_low``   212.8  163.7  138.9
``clk_dma``, functional    124.4  93.5   76.9
``scan_clk``, shift        214.1  165.6  141.3
=========================  =====  =====  =====

Release 1.1.1's arrivals are within 0.4 ps of these. On the layout of release 1.0.2 the
earliest early arrival at a sink is 160.3 ps at SS and 108.0 ps at FF from ``clk_hi``
(``make known-risks`` in the build of the release run of 4c95de8, *Known-risk timing on
the release 1.0.2 layout*, section *Clock trees*). It was not measured on the other
layouts.
The top balances the neighbouring stages on the same trunk to the latency that the
Liberty views give.

Both ``clk_hi`` and ``clk_lo`` must run at power-up until the clock switch has
settled, and from any change of ``rate_select`` until the switch is complete.
The switch has no reset and settles by itself within a few cycles of each
clock.

The path from the ``clk_hi`` pin through the port buffer, the switch's gate
and its merge passes every phase of ``clk_hi`` on within 0.44 ps, so that no
``clk_core`` phase is shorter than 444 ps (*Specification*, section
*Switchover*). On the layout of release 1.0.2 the path lengthens the high phase by
0.16 ps at SS and shortens it by 0.23 ps at FF, with the slews that the constraints'
driver, a ``BUFx2_ASAP7_75t_R``, gives the pin there: 14.1 ps rising and 13.0 ps falling
at SS, 6.4 and 6.0 ps at FF (``make switch-duty`` in the build of the release run of
4c95de8). The pin's sensitivity to other slews was timed only on an earlier layout of the
switch, of flow commit fe328ec (*Clock switch duty cycle*, in ``runs/``, section *Pin
slew*): a falling slew 1 ps longer than the rising one lengthened the high phase by about
0.25 ps, and equal slews of 16 ps lengthened it by 0.58 ps at SS. The top should
drive ``clk_hi`` through a ``BUFx2_ASAP7_75t_R`` or a driver of the same rise
and fall slews, or run ``make switchover-layout`` again with its own driver.

Reset sequencing
----------------

* At power-up, with all three functional clocks running, both resets must be
  held together for at least 32 ``clk_dma`` cycles (64 ns). This lets the FIFO
  clear handshake run. They may be released in any order.
* Later, either reset may be asserted alone. It must be held for at least four
  cycles of its domain's clock so that the synchronizer sees it.
* After ``rst_core_n`` rises, the block clears its table for 128 core cycles
  and the match port stays closed. Upstream should send nothing before the
  131st core edge after the rise, or the 132nd when the synchronizer takes an
  extra cycle (*Interface*, section *Resets*). Earlier words are dropped and
  counted.

Rate select
-----------

``rate_select`` comes from the chip clock controller and is synchronized
inside the block. It must change only while upstream is drained, so that
``match_valid`` is low at every ``clk_core`` edge until the switch is
complete, and it must not change back before then. The switch completes
within 16 ``clk_lo`` cycles (21.3 ns) of the change, and the top must hold
both conditions for that long. *Interface*, section *Clock switch*, gives the
edges. The longest switch in the switchover record of release 1.0.2 is 3.96 ``clk_lo``
cycles, in a run of the final netlist with the layout's delays (``make
switchover-layout`` on the layout of f3cb8b0).

In those runs the shortest ``clk_core`` phase is 444.2 ps at SS and at FF,
against the 444 ps that *Interface* promises, in steady running as well as
around a switch. That holds for the ``clk_hi`` driver that *Clocks* describes.

Power and IR drop
-----------------

The block's supply pins are its M7 straps. They run vertically, 0.544 µm wide,
with one VDD and one VSS strap every 10.8 µm. The top's M8 straps cross them,
and the vias at those crossings are the feed points. The block was signed off
with M8 straps of each net every 20 µm, VDD from y = 5 µm and VSS from y =
15 µm above the block's origin, which gives 65 VDD and 54 VSS feed points. A
top with a coarser M8 pitch or another offset must check the block's drop
again.

The block's limit is 2% per rail (14 mV at 0.7 V), measured from these feed
points to every cell. The drop in the top's M8 and M9, from the bumps to the
feed points, is not part of it and must be budgeted by the top. The sign-off
command reads the feed points from ``[power]`` in the sign-off configuration,
where ``scripts/ir_sources.py`` lists them from the routed layout.

The static drop of the record run of release 1.0.2 (*Pin sides of every layout*, in
``runs/``), with the power of the ``func_high`` workload:

.. list-table:: Static IR drop, record run of release 1.0.2
   :header-rows: 1
   :widths: 14 22 64

   * - Rail
     - Drop
     - Worst cell
   * - VDD
     - 1.11% (7.74 mV)
     - ``macro_clock_driver_17``, (12.4, 92.1) µm
   * - VSS
     - 1.73% (12.1 mV)
     - ``macro_clock_driver_10``, (62.3, 126.9) µm, in the strip above the
       last row of VSS feed points at y = 115 µm

VSS has 1.9 mV in hand, and its worst cells sit above the last VSS row. A top that drops
that row or moves it down takes the margin away. The grade and release 1.5.1 keep less
(sections *1.25 GHz grade* and *Release 1.5*).

.. list-table:: Power per mode at TT, mW
   :header-rows: 1
   :widths: 14 9 22 13 42

   * - Mode
     - Total
     - Logic (internal, switching, leakage)
     - Register files (estimate)
     - Run
   * - ``func_high``
     - 39.84
     - 9.84 (7.24, 2.56, 0.042)
     - 30.0
     - testbench run ``workload``, ``clk_hi`` at 0.889 ns
   * - ``func_low``
     - 26.65
     - 6.65 (4.87, 1.74, 0.042)
     - 20.0
     - testbench run ``workload`` with ``+rate_select=1``, ``clk_lo`` at
       1.333 ns
   * - ``scan_shift``
     - 5.31
     - 2.64 (1.63, 0.98, 0.035)
     - 2.7
     - random data shifted through all nine chains, 2,000 ``scan_clk``
       cycles at 10 ns

Every figure is from ``make power-modes`` on the layout of release 1.0.2 (f3cb8b0). The
target simulates the final netlist with each run's stimulus, and OpenSTA takes the
activity of every pin from that simulation, with the layout's extracted parasitics, the
mode's constraints and the TT libraries. The method is recorded in *Power per mode*, in
``runs/``.

The register files are not simulated for power. Each is taken as the
specification's 3 mW at 1.125 GHz with both ports active every cycle
(*Specification*, section *Power*), scaled by the frequency of its clock: 2.0
mW at 750 MHz and 0.27 mW at the 100 MHz of ``scan_clk``. These figures are
estimates, since the register file has only a typical view, and the totals
rest on them. In ``scan_shift`` the register files are clocked by ``scan_clk``
through the core tree, and their read and write enables come from flops on
the chains. In the shift run on the layout of release 1.0.1 the read enables were
high for half of the time and the write enables for 38% of it, so the register files
are read and written at random rows while the chains shift. That share was not
measured again on the new layout. Their 2.7 mW assumes both ports
in every cycle and is the upper end.

In ``func_high`` the logic agrees within 0.5% with the 9.80 mW that the power check of
the record run gave for the same workload on the same layout. ``clk_dma`` stays at
500 MHz in ``func_low``, whose logic power is 68% of that of ``func_high`` where the clock
ratio alone gives 67%. The shift
run keeps the functional clocks running at their pins, as in a test with the
chip's clocks left on. Scan capture, glitches and the other corners are not
measured. At 39.8 mW and 0.7 V the block draws about 57 mA per rail in
``func_high``, the worst mode.

Scan
----

``scan_mode`` is static and is 1 only in test, where ``scan_clk`` clocks both
trees. There are nine chains (``SCAN_CHAINS``). The eight core chains hold
819 flops each but one of 818, and the DMA domain is on a chain of its own
(``scan_in[8]`` to ``scan_out[8]``) with 71 flops. Core chains may hold 900
flops and any chain 1,000 (*Specification*, section *Size*).

The chains are stitched by location after global placement, in horizontal strips walked
from the left edge where the scan ports are, and ordered again after the clock tree,
which makes the flops of each leaf buffer neighbours. Their order is therefore known
only from the scan description,
``flow_counter_scan_chains.txt`` of ``make views``. It is the flow's
``scan_chains.txt``, written after the tree and copied unchanged, with one
line per flop giving the chain, the position from ``scan_in`` and the
instance.

Each stage inverts, because the kit's scan flop has only an inverted output.
A chain of odd length therefore delivers the complement of what entered, and
the check below found ``scan_out`` inverted on the seven chains of 819 and the
DMA chain, and true on the chain of 818. The reset synchronizers and the clock
switch are not on any chain.

``make scan-shift`` traced every chain of the final netlist of release 1.0.2 against the
scan description and shifted a pattern through each, and all 39 of its checks passed.

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed layout. It
reads ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` from the flow's
results folder, or from the folder given as ``VIEWS_RESULTS``, and writes to
``build/views/`` (``VIEWS_DIR``). Each step runs in a session of its own on two
threads. The committed views were built by ``make views`` at 1dba441 from the layout of
f3cb8b0, whose database checksum the manifest holds. The pin order is that of the new pin
sides (see *Pins*). On the routed database of commit 358d1fa two builds into different
folders gave byte-identical files, and that was not repeated on the current layouts.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``flow_counter.gds``
     - the flow's filled and merged GDS, written again without timestamps so that two builds give the same file
   * - ``flow_counter.lef``
     - the abstract, described under *Abstract*
   * - ``flow_counter.v``
     - the final netlist without fill, tap and decap cells
   * - ``flow_counter_physical.v``
     - the final netlist with every cell and the supply connections
   * - ``flow_counter_SS.spef``, ``_TT``, ``_FF``
     - parasitics extracted from the final database with the platform's
       rules, one corner per session. The three files are equal, because
       ASAP7 has one set of extraction rules.
   * - ``flow_counter_<mode>.sdc``
     - the sign-off constraints of ``func_high``, ``func_low`` and
       ``scan_shift``, each resolved into one file
   * - ``flow_counter_<mode>_<corner>.lib``
     - timing models for ``func_high`` and ``func_low`` at SS, TT and FF
   * - ``flow_counter_pins.csv``
     - the pin order
   * - ``flow_counter_scan_chains.txt``
     - the scan description of the flow, copied
   * - ``switchover_record.txt``
     - the switchover record from ``runs/``, copied
   * - ``manifest.txt``
     - name, size and SHA-256 of each view, and the checksum of the database
       they come from

The switchover record holds the RTL runs and the runs of the final netlist,
without delays and with the layout's delays at SS and FF. The runs with delays
meet the 444 ps phase (see *Rate select*).

The models, the three SDC files, the pin order and the manifest of the last
build are committed in ``views/``. The target ends by comparing the committed
pin order with the one just built and stops on a difference, and the sign-off
command compares the other committed files. A new layout therefore needs a
``make views`` and a fresh copy of these files.

The target also checks what it writes:

* every model has each port of the DEF, a capacitance on every input, the
  clock tree paths of the mode's clocks, setup, hold and clock-to-output arcs,
  and no date, build path or tool line
* the abstract agrees with the DEF, as described below, and the same check
  must refuse a copy that has an M3 obstruction in the notch
* OpenROAD reads the abstract with and without the ``OVERLAP`` layer and finds
  the macro's size, all 162 pins and the obstructions
* no shape of the GDS reaches more than half a row (0.135 µm) into the notch
* four test tops, with the block in R0, MX, MY and R180, route three ports of
  each side that has pins to their own edges, the match ports across the
  notch and a cell in the notch, with no violation and no open
* no text view holds a path of the build machine

On the layout of release 1.0.2 every one of these checks passed (``make views`` at
1dba441), and each test top routed its 11 nets with no violation and no open.

Abstract
--------

LEF has only a box for a macro's size, so the abstract gives the block as
119.556 × 130.140 µm and describes the L with obstructions. The database
takes a polygon die area, but in a trial with the L set as the die area the
router's abstract writer still wrote the box, and obstructions over all of
it. ``scripts/views/lef_outline.py`` keeps that abstract's pins and draws the
obstructions again:

* M1 to M7 are obstructed over the L only. The notch carries no obstruction
  on any layer.
* The L itself is one polygon on the ``OVERLAP`` layer, so that a placer can
  put the neighbour's TCAM in the notch.
* The match pins stop 72 nm short of the notch side. Each has a window on M4
  from the pin out to the notch side, 72 nm wider on either hand. In a trial
  on the layout of release 1.0.1 with the windows taken out, the router wired
  three match ports of the test top through the obstruction, and OpenROAD's
  router found no access point on ``match_data[0]``.
* The signal pins on the bottom (M5) and left (M4) sides, and the VDD and VSS
  straps on M7 (11 of each), are the shapes of the DEF.

The kit's technology LEF declares ``OVERLAP`` only in a comment. The top must
read a technology LEF that declares it, and we read a copy with the three
lines restored. OpenROAD drops every obstruction of a macro after an
undeclared layer with only a warning (ODB-0176), so the abstract puts
``OVERLAP`` last. Read with the stock technology LEF, the metal obstructions
are kept and only the overlap shape is lost.

The test top places the block at (4.608, 4.608) µm, which keeps its pins on
the platform's M4 and M5 tracks of the top. In a trial on the layout of release
1.0.1 at (5, 5) µm, OpenROAD's router found no access point on ``clk_hi``. The
block's origin should therefore lie on a multiple of 0.192 µm, the common multiple
of the M4 to M7 pitches.

The block is also placed mirrored, so ``make views`` builds the test top four
times, with the block in R0, MX, MY and R180. Each top wires the first, middle
and last port of the bottom, left and notch sides to the edge of the top that
the side then faces, the match ports across the notch, and places a
``BUFx2_ASAP7_75t_R`` in the notch that drives one more match port from a pin
of the top. The routing step fails on a routing violation or a net without
wire, and on a notch cell that overlaps the ``OVERLAP`` shape or any
obstruction of the placed abstract or comes within 0.135 µm of the L. A check
of its own then follows the routed shapes of each net and fails on an open.
The grid rule above holds only in an axis that is not mirrored. Mirroring
turns the 12 nm offset of the platform's M4 and M5 tracks into −12 nm, so in a
mirrored axis the block's origin must lie 0.024 µm off the 0.192 µm grid (in y
for MX, in x for MY, in both for R180). In a trial on the layout of release 1.0.1 with
the origin of the MX top on the grid, the router found no access point on any of its
seven M4 pins (*Abstract in four orientations* in ``runs/``). On the current layouts all
four tops of every configuration routed their 11 nets with no violation and no open
(``make views`` and the other views targets at 1dba441 on the layouts of f3cb8b0, and
``make derivative-views`` at e6f00d3 on release 1.4.1's layout of 6c67625). The tops
have no power grid, and no DRC deck or LVS was run on them.

No shape of the block reaches into the notch. The foot's row under the notch floor stops
at the notch, as the rows above it do, and ``make views`` reads the deepest shape at
0.000 µm into the notch on every layout, against its limit of half a row (0.135 µm). The
block's shapes reach the notch edges, so the TCAM must keep the kit's spacing from them
(18 nm on V0 to M2 in the kit's technology LEF). The gate cut layer has no rule in that
LEF, and the spacing was not checked with the kit's DRC deck at a top. The GDS also marks
the whole box on the die area layer (235/0) and the notch on the layer that the
stream-out gives the placement blockage (31/0). Both mark areas only, and a merge at the
top should drop them. These figures come from the same views runs.

Timing models
-------------

Each model is written in a session of its own, from the final database, the
SPEF of its corner and the mode's resolved SDC without its
``set_driving_cell`` lines. A driving cell would be counted into every arc,
and the top times its own drivers. The output loads of the SDC do not change
the model. The library is named ``flow_counter_<mode>_<corner>``, the cell
``flow_counter``. Times are in ps and capacitances in fF.

The clock pins carry the insertion delay of the built trees, so that the top
can balance its trunk. The table gives the models' minimum and maximum clock
tree paths for a rising edge with an ideal slew at the pin, read from the
committed models of release 1.0.2 (``views/``, ``make views`` at 1dba441). They
include the 5% early and late derates, and they leave out the input driver of the
SDC.

.. list-table:: Clock tree paths in the committed models, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - ``clk_hi`` in ``func_high``
     - ``clk_lo`` in ``func_low``
     - ``clk_dma``, either mode
   * - SS
     - 18.71 to 241.28
     - 19.02 to 244.83
     - 104.32 to 112.87
   * - TT
     - 14.17 to 192.93
     - 14.40 to 195.81
     - 79.67 to 86.33
   * - FF
     - 11.59 to 169.38
     - 11.78 to 171.72
     - 66.20 to 72.09

The minimum on ``clk_hi`` and ``clk_lo`` is not a tree sink. It is the
switch's own synchronizer flops, which hang on their gate's clock net at the
root of the tree, and the timer counts them as registers of the source clock.
The top must balance to the maximum and must not take the minimum as the
tree's early arrival (see *Clocks* for the early arrival at the sinks). The idle
source clock has a clock tree path in each mode to the synchronizers of its own side
only (``clk_lo`` in ``func_high`` 19.02 to 22.57 ps at SS).

Note the following about the models:

* The router leaves exceptions that have ``-to`` or ``-through`` out of a
  model. In this block these are the bounds of the crossings and of the clock
  switch, which lie inside it.
* The resets and ``rate_select`` appear with setup checks against the clocks
  of their synchronizers, and without hold checks because of their hold false
  paths.
* ``scan_shift`` has no model.
* The cell's area (7,051 µm² in the ``func_high`` SS model) is not the
  footprint of the L (13,121 µm²).

Constraints as handed over
--------------------------

Each mode's SDC is read in a session with all three corners and their SPEF
loaded and the clock trees taken as built, and written back as one file. The
port budgets then name their reference registers by pin, and each reference
register is the one nearest the mean clock arrival at all three corners. The
file sources nothing, keeps the driving cells and loads, and names leaf pins
of this layout, so it holds for this layout only.

Pin order
---------

``flow_counter_pins.csv`` is read from the routed DEF and lists the ports
counterclockwise from the lower left corner of the L, followed by the supply
straps.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``port``
     - port name
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``clock``, ``power`` or ``ground``
   * - ``clock``
     - the clocks that time the port in ``func_high``, ``func_low`` and
       ``scan_shift``, in that order. A port that is held by case analysis
       or only bounded by a maximum delay has ``-``.
   * - ``edge``
     - ``bottom``, ``right``, ``notch floor``, ``notch side``, ``top`` or
       ``left``, or ``strap`` for a supply strap
   * - ``layer``
     - the pin's layer
   * - ``x_um``, ``y_um``
     - the centre of the pin shape
