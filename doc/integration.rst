Integration notes
=================

The block is hardened flat and placed 48 times, once per match-action stage.
Its outline is an L, a box less a notch of 35% of its width and 45% of its
height at the upper right, which holds the neighbouring stage's TCAM. The match
bus comes in on the notch edge from that stage, and the record stream leaves
on the far edge toward the DMA spine. The outline figures are recorded in the
placement run record, and the LEF gives them exactly.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - Variants
   * - GDS
     - the routed block merged with the kit's cells. The register-file macro
       has no layout in the kit, and its ten instances are empty.
     - one
   * - LEF
     - outline, signal pins, supply pins on M7, obstructions on M1 to M7
     - one
   * - Liberty
     - timing of the routed block with its built clock trees, each corner
       written in a session of its own from an SDC without driving cells
     - SS, TT, FF
   * - Netlist
     - Verilog of the routed block with scan chains and clock trees
     - one
   * - SPEF
     - parasitics of the routed block
     - one, since ASAP7 has one set of extraction rules
   * - SDC
     - constraints of the block
     - ``func_high``, ``func_low``, ``scan_shift``
   * - Scan description
     - each chain's flops in order, with the polarity of each stage
     - one
   * - Switchover record
     - the switchover simulation in both directions and its result
     - one

Outline and notch
-----------------

The notch holds no cell, pin or wire of the block, and is kept for the
neighbour's TCAM. The LEF must describe the outline as the L, so that the
top can place the TCAM there. The block's own placement blockage and routing
obstructions over the notch serve only its own flow.

The block routes signals on M1 to M7. M8 and M9 belong to the top, over the
whole box.

Pins
----

The exact coordinates and layers of every pin are in the LEF. The edges and
the order along them follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge
     - Pins, in order
   * - notch, vertical edge
     - from the inner corner upward: ``match_valid``,
       ``match_type[1:0]``, ``match_data[63:0]`` from bit 0
   * - left, far outer edge
     - from the bottom upward: ``record_tready``, ``record_tvalid``,
       ``record_tdata[63:0]`` from bit 0
   * - bottom, long outer edge
     - from the left: ``clk_dma`` and ``rst_dma_n`` at the DMA end, then
       ``clk_hi``, ``clk_lo``, ``rate_select``, ``scan_clk``, ``scan_mode``
       and ``rst_core_n`` beside the clock switch below the L's centroid, then
       ``scan_en``, ``scan_in`` and ``scan_out``

The port budgets are those of *Specification*, section *Port budgets*. Each
input is timed with a ``BUFx2_ASAP7_75t_R`` driving it and each output with 5
fF of load. The top must drive no weaker, and must buffer the stream outputs
close to the pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Tree
     - From
     - Insertion delay
     - Skew
   * - ``clk_core``
     - ``clk_hi`` or ``clk_lo`` pin
     - 380 ps or less
     - 80 ps or less
   * - ``clk_dma_tree``
     - ``clk_dma`` pin
     - 350 ps or less
     - 80 ps or less

The core figure holds in ``func_high`` and ``func_low`` and includes the
switch and test mux. The top balances the neighbouring stages on the same
trunk to the latency that the Liberty views give. ``scan_clk`` has no
insertion target.

Both ``clk_hi`` and ``clk_lo`` must run at power-up until the clock switch has
settled, and from any change of ``rate_select`` until the switch is complete.
The switch has no reset and settles by itself within a few cycles of each
clock.

Reset sequencing
----------------

* At power-up, with all three functional clocks running, both resets must be
  held together for at least 32 ``clk_dma`` cycles (64 ns). This lets the FIFO
  clear handshake run. They may be released in any order.
* Later, either reset may be asserted alone. It must be held for at least four
  cycles of its domain's clock so that the synchronizer sees it.
* After ``rst_core_n`` rises, upstream should send nothing until the match
  port is open (see *Interface*, section *Resets*). Earlier words are dropped
  and counted.

Rate select
-----------

``rate_select`` comes from the chip clock controller and is synchronized
inside the block. It must change only while upstream is drained, and must not
change back before the switch is complete (16 ``clk_lo`` cycles). What the
match port requires meanwhile is given in *Interface*, section *Clock switch*.

Power and IR drop
-----------------

The block's supply pins are its M7 straps. They run vertically, 0.544 µm wide,
with one VDD and one VSS strap every 10.8 µm. The top's M8 straps cross them,
and the vias at those crossings are the feed points. The block was signed off
with M8 straps of each net every 20 µm, VDD from y = 5 µm and VSS from y =
15 µm, which gives 65 VDD and 54 VSS feed points. A top with a coarser M8
pitch must check the block's drop again.

The block's limit is 2% per rail (14 mV at 0.7 V), measured from these feed
points to every cell. The drop in the top's M8 and M9, from the bumps to the
feed points, is not part of it and must be budgeted by the top. The sign-off
command reads the feed points from ``[power]`` in the sign-off configuration,
where ``scripts/ir_sources.py`` lists them from the routed layout.

We estimate the block at 55 to 65 mW at 1.125 GHz, about 93 mA per rail at 65
mW, with each of the ten register files taken as 3 mW. The sign-off power
report gives the figure from the workload run.

Scan
----

``scan_mode`` is static and is 1 only in test, where ``scan_clk`` clocks both
trees. There are ``SCAN_CHAINS`` chains, each core chain with at most 900
flops and the DMA domain on a chain of its own. The chains are stitched by
location in layout, and their order is known only from the scan description.
The polarity changes along a chain, because the kit's scan flop has only an
inverted output. The reset synchronizers and the clock switch are not on any
chain.
