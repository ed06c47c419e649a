Outline and placement at ten banks
==================================

With ``NUM_BANKS`` set to 10 and the constant record-side registers removed,
synthesis gives 21,628 cells and 6,649 registers. After the scan swap the cells
take 4,029 µm² and the ten macros 2,809 µm².

Cause
-----

The eight-bank arrangement puts four banks in the foot and every further pair
on the top edge of the head. A third head pair makes the head, and so the box,
wider than the area needs. On this netlist the box grew to 145.5 × 130.1 µm,
the channels shrank to the 10 µm minimum and the starting utilization fell to
44.1%. The farthest bank's pins lay 125 µm from the notch's inner corner.

::

   outline: 1 foot column pairs and 3 head pairs need 145.5 x 130.0 um
   outline: starting utilization 44.1 % (target 54 %)

Fix
---

The head keeps two facing pairs along its top edge, and banks 8 and 9 stand
under the far pair on the left edge, where they share its channel. The foot
keeps banks 0 to 3. The width is then set by the area alone, and the left edge
below the stack stays free for the FIFO read side and the record pins.

We also worked out a pair on the bottom edge of the body. Beside the foot it
would stand over the clock switch (the L's centroid is at x = 52.5 µm), and at
the left end its pins would be 122 µm from the inner corner, against 108 µm for
the stack.

::

   outline: die 119.502 x 130.140 um, notch from (77.706, 71.820)
   outline: cells 4029.1 um2, 10 macros 2809.0 um2, L core 12686.8 um2, channels 17.15 um
   outline: starting utilization 53.9 % (target 54 %)
   outline: 2 head pairs and 1 stacked under them, the farthest pin edge 108.4 um from the inner corner
   scan_stitch: 6548 core flops on 8 chains, 71 DMA flops on 1

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Box (µm)
     - Channels (µm)
     - Starting utilization
     - Farthest pins (µm)
   * - Eight-bank rule, third pair in the head
     - 145.5 × 130.1
     - 10.0
     - 44.1%
     - 125
   * - Pair stacked on the left edge
     - 119.5 × 130.1
     - 17.2
     - 53.9%
     - 108

Result
------

Floorplan and placement took 72 s on 4 threads. The floorplan check passes
(54.1% by its own count). Placed timing at SS with the scan flops in, ideal
clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS (ps)
     - Worst setup path
     - Hold WNS (ps)
   * - func_high
     - +210.5
     - ``g_bank[6].u_bank.write_entry[53]`` to bank 6 ``wdata_in[4]``
     - −8.3
   * - func_low
     - +251.2
     - ``record_tready`` to ``u_stream.output_data[39]``
     - −8.3
   * - scan_shift
     - +756.6
     - clock switch synchronizer to its ``clk_hi`` gate
     - −8.3

The worst core path in func_high ends at bank 6, the farthest bank. The hold
misses are scan-in connections between abutting queue flops, and they are left
to hold repair after the clock tree is built.

Not checked
-----------

* Clock tree, routing and congestion were not run.
* Hold was not repaired, and the fast corner was not timed.
* The six-, seven- and nine-bank outlines were only floorplanned. At six and
  seven banks the 10 µm channel sets the width, so the starting utilization
  stays at 49.4% and 51.5%.

Floorplan check on bad inputs
-----------------------------

The floorplan and scan check was run on copies of the placed DEF made bad on
purpose, outside the repository. It exited 1 on a cell moved into the notch
(``lies in the notch``), on bank 8 moved 10 µm right (the channel to bank 9
fell to 7.14 µm), and on a configuration asking a reach of 100 µm and 52%
utilization. It exited 2 on a DEF cut short (``cannot read``). The unchanged
DEF passes.
