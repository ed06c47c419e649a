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

Hand-off views
--------------

``make views`` builds the hand-off views from the final routed layout. It
reads ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` from the flow's
results folder, or from the folder given as ``VIEWS_RESULTS``, and writes to
``build/views/`` (``VIEWS_DIR``). Each step runs in a session of its own on two
threads. On the routed database of commit 358d1fa the target took about four
minutes, and two builds into different folders gave byte-identical files.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``flow_counter.gds``
     - the flow's filled and merged GDS, copied unchanged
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
* a test top routes three ports of each side to its own edges, the match
  ports across the notch, with no violation
* no text view holds a path of the build machine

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
  from the pin out to the notch side, 72 nm wider on either hand. With the
  windows taken out, the router wired three match ports of the test top
  through the obstruction, and OpenROAD's router found no access point on
  ``match_data[0]``.
* The signal pins on the bottom (M5) and left (M4) sides, and the VDD and VSS
  straps on M7 (11 of each), are the shapes of the DEF.

The kit's technology LEF declares ``OVERLAP`` only in a comment. The top must
read a technology LEF that declares it, and we read a copy with the three
lines restored. OpenROAD drops every obstruction of a macro after an
undeclared layer with only a warning (ODB-0176), so the abstract puts
``OVERLAP`` last. Read with the stock technology LEF, the metal obstructions
are kept and only the overlap shape is lost.

The test top places the block at (4.608, 4.608) µm, which keeps its pins on
the platform's M4 and M5 tracks of the top. In a first trial at (5, 5) µm,
OpenROAD's router found no access point on ``clk_hi``. The block's origin
should therefore lie on a multiple of 0.192 µm, the common multiple of the M4
to M7 pitches.

Two things in the GDS are not in the abstract. The rails and the cells of the
row under the notch reach up to 22 nm into it (the gate cut layer, and 9 nm
on M1, M2, V0 and V1), because the kit's cells draw their rails across the
row edge. The TCAM needs a halo on its lower edge that covers these shapes
with the kit's spacing. The GDS
also marks the whole box on the die area layer (235/0) and the notch on the
layer that the stream-out gives the placement blockage (31/0). Both mark
areas only, and a merge at the top should drop them. These figures come from
``make views`` on the routed database of commit 358d1fa.

Timing models
-------------

Each model is written in a session of its own, from the final database, the
SPEF of its corner and the mode's resolved SDC without its
``set_driving_cell`` lines. A driving cell would be counted into every arc,
and the top times its own drivers. The output loads of the SDC do not change
the model. The library is named ``flow_counter_<mode>_<corner>``, the cell
``flow_counter``. Times are in ps and capacitances in fF.

The clock pins carry the insertion delay of the built trees, so that the top
can balance its trunk. The figures below are the models' minimum and maximum
clock tree paths for a rising edge with an ideal slew at the pin. They include
the 5% early and late derates, and they leave out the input driver that the
clock check counts.

.. list-table:: Insertion delay in the committed models, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - ``clk_hi`` in ``func_high``
     - ``clk_lo`` in ``func_low``
     - ``clk_dma``
   * - SS
     - 180.0 to 221.7
     - 179.2 to 220.4
     - 97.7 to 104.8
   * - TT
     - 135.8 to 171.4
     - 135.1 to 170.4
     - 73.8 to 79.5
   * - FF
     - 112.0 to 145.6
     - 111.4 to 144.5
     - 60.9 to 65.7

The idle source clock also has a clock tree path in each mode, to the
registers of its own side of the clock switch. Note the following about the
models:

* The router leaves exceptions that have ``-to`` or ``-through`` out of a
  model. In this block these are the bounds of the crossings and of the clock
  switch, which lie inside it.
* The resets and ``rate_select`` appear with setup checks against the clocks
  of their synchronizers, and without hold checks because of their hold false
  paths.
* ``scan_shift`` has no model.
* The cell's area (7,609 µm² in the ``func_high`` SS model) is not the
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
straps. Where the *Pins* section above differs, the file holds.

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
