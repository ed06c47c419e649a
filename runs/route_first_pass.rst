First pass through clock tree and routing
=========================================

We took the ten-bank placement through the clock tree, global and detailed
routing, fill and GDS in six runs (A to F). The last one routes with no
violation and passes the sign-off checks of slack, clocks and electrical rules
in every mode at every corner. Three runs failed on pin positions of the
floorplan, which had not been routed before.

Clock tree
----------

We take each register file's ``rclk`` and ``wclk`` off the core clock net
before the tree is built and hang them on a buffer of their own after it. That
buffer stands in the channel beside the pin edge and is fed from the net one
stage above the nearest leaf buffer, so the macro is clocked about when its
neighbouring flops are and no leaf carries the 50 fF of the pair. The tree builder then sees
only flops and clock gates behind the switch and the test mux.

* Root, trunk and tree buffers are SLVT. Run D left 33 LVT and 21 RVT buffers on
  the switch's synchronizer branches, on gated queue branches and on a few
  leaves. Run E limits the tree to SLVT buffers and keeps the built tree out of
  timing repair, which may swap cells to other threshold voltages.
* The tree is built for 50 ps of skew, so that routing has 30 ps of the 80 ps
  target.
* After the tree the constraints are read again, because the port budgets count
  from the mean clock arrival, and setup and hold are repaired at both corners
  with a hold margin of 20 ps.
* All clock nets route on M5 and M6 from run F on. Before that only the nets
  above the leaf buffers did, and the leaf nets used M2 to M7.
* ``scan_en`` reaches all 6,619 scan flops through a tree of buffers and
  inverters, 3 to 12 levels deep.

Macro pins off the M4 tracks (run A)
------------------------------------

Global routing stopped at pin access because none of the 2,100 macro signal
pins had an access point. Every pin centre of the macro lies 12 nm above a
multiple of 48 nm from the macro origin, and the M4 tracks run at 12 nm plus
multiples of 48 nm from the die origin, so a macro is on track only where its
y is a multiple of 48 nm. The floorplan put the macros on rows (1.08 µm plus
multiples of 0.27 µm), and none of the four row positions used was on track.

The floorplan now moves each macro to the nearest row at which its pins are on
track. Rows and tracks agree every 2.16 µm. A macro goes down where it stays in
the core and clear of the others, and up otherwise.

.. list-table::
   :header-rows: 1

   * - Banks
     - y before (µm)
     - y after (µm)
   * - 0, 1 (foot, lower)
     - 1.08
     - 2.16
   * - 2, 3 (foot, upper)
     - 34.83
     - 36.72
   * - 4 to 7 (head)
     - 95.31
     - 95.04
   * - 8, 9 (under the far head pair)
     - 61.56
     - 60.48

The upper foot pair now ends 1.5 µm below the notch instead of 3.4 µm.

M5 tracks through the pin columns (run B)
-----------------------------------------

With the pins on track, detailed routing stopped after six rounds with 1,146
violations, 1,003 of them at the pin edges of banks 1, 3, 7 and 9,
and the final extraction refused the layout. These four macros are placed R0.
An M5 track ran through their pin column (through the middle of each 24 nm pin
at x = 26.784 µm, along its edge at 110.052 µm), so the router dropped a via on
every pin onto that one track. Banks whose pins lie between two M5 tracks were
reached along M4 and routed clean. The floorplan now moves each macro by up to
seven sites until its pin column lies between two M5 tracks: banks 1 and 3 moved
one site left, banks 7 and 9 three sites left and bank 4 two sites right.

Match pins at the notch edge (runs B and C)
-------------------------------------------

The 67 match pins on the notch edge were placed 1 µm above the inner corner at
a pitch of 0.192 µm, which put them 8 nm off the M4 tracks. Snapped to the
tracks in run C, they still broke spacing against the notch obstruction, which
counts as wide metal and needs 72 nm. The pins are now 84 nm long and end 72 nm
short of the notch edge.

Results
-------

WNS, TNS and hold are the flow's own figures for its constraints, at both
corners together. Area is the standard-cell area without fill, against 2,809 µm²
of macros. Runtime is for the stages after placement on 8 threads. Placement
itself takes about a minute on 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
     - Runtime
   * - A
     - first tree
     - global route, stopped at pin access
     - +9.5 (tree)
     - 0
     - +12.2 (tree)
     - not reached
     - not reached
     - 4,296
     - 1 min
   * - B
     - macro rows on M4 tracks
     - detailed route, 6 rounds
     - +30.4 (global route)
     - 0
     - +20.0
     - 0
     - 1,146
     - 4,911
     - 2 min
   * - C
     - pin columns clear of M5 tracks, match pins on tracks
     - GDS
     - not kept
     - not kept
     - not kept
     - 0
     - 67
     - 4,922
     - 1.5 min
   * - D
     - match pins 72 nm short of the notch
     - GDS
     - +33.4
     - 0
     - +14.7
     - 0
     - 0
     - 4,927
     - 1.5 min
   * - E
     - SLVT tree cells only, tree kept out of repair
     - GDS
     - +35.1
     - 0
     - +15.3
     - 0
     - 0
     - 4,942
     - 1.5 min
   * - F
     - every clock net on M5 and M6
     - GDS
     - +22.8
     - 0
     - +14.4
     - 0
     - 0
     - 4,943
     - 1.2 min

Overflow counts the gcell edges over their full capacity. About 100 edges
exceed the capacity after the global router's 25% derating, all of them with
free tracks.

Sign-off of run F, with extracted parasitics (``signoff run --only
slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - func_high
     - +35.7
     - +313.1
     - +39.1
     - +15.9
   * - func_low
     - +296.4
     - +567.2
     - +39.1
     - +15.9
   * - scan_shift
     - +551.9
     - +675.2
     - +39.1
     - +15.9

The worst setup path in func_high runs from the input register
(``u_input.in_data[9]``) through the issue stage's decode to the sweeper cursor
of bank 4, 22 cells deep. The worst hold paths are scan-in connections between
neighbouring sweeper flops. Run D, with leaf clock nets on the signal layers,
had +44.4 ps of setup in func_high at SS.

The clock check of sign-off passes in all three modes. It reports 30.5 ps of
skew, a clock slew of at most 46.3 ps at the typical corner (60 allowed) and
19.2 ps between port registers. The mean arrival at the registers at SS is
206.8 ps for ``clk_hi`` in func_high, 205.9 ps for ``clk_lo`` in func_low,
201.4 ps for ``scan_clk`` in scan_shift and 112.8 ps for ``clk_dma``.

Clock arrivals at the slow corner from ``make clock-check`` on run F, counted
from the block's clock pin. Skew is over the flops. The latest arrival includes
the macro clock pins, which come 229 to 255 ps after the edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - Flops
     - Skew (ps)
     - Earliest (ps)
     - Latest (ps)
     - Target skew / insertion (ps)
   * - func_high
     - clk_core from clk_hi
     - 6,560
     - 34.5
     - 212.3
     - 254.5
     - 80 / 380
   * - func_low
     - clk_core from clk_lo
     - 6,560
     - 34.5
     - 211.3
     - 253.5
     - 80 / 380
   * - both
     - clk_dma
     - 85
     - 1.2
     - 122.0
     - 123.2
     - 80 / 350

Run E, with leaf nets on the signal layers, measured 33.2 ps of skew and
251.3 ps of insertion for the core tree. Moving the leaves to M5 and M6 gained
nothing in the tree and cost about 10 ps of setup, but it is what the clock
budget assumes.

Supply feed points
------------------

The M7 straps stay as placed: 0.544 µm wide, one VDD and one VSS strap every
10.8 µm, 1.18 µm apart. Of the 11 straps of each net, 7 run the full height
and 4 stop below the notch. We assume the top's M8 straps of each net every
20 µm, VDD from y = 5 µm and VSS from y = 15 µm, which gives 65 VDD and 54 VSS
feed points where they cross M7 of the same net. ``scripts/ir_sources.py`` lists them from the final DEF for the
sign-off configuration.

The router's own grid analysis gave a first estimate at SS (0.63 V) with
vectorless activity of 0.2, 15 mW of logic and the platform's macro view
(2.2 mW a macro, against the specification's 3 mW):

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed
     - VDD drop
     - VSS drop
   * - M5 straps every 5.4 µm (routed)
     - every M7 strap
     - 1.30% (logic only)
     - 1.49% (logic only)
   * - M5 straps every 5.4 µm (routed)
     - M8 every 20 µm
     - 1.63%
     - 1.86%
   * - M5 straps every 2.7 µm (trial)
     - M8 every 20 µm
     - 1.29%
     - 1.74%

The worst drop lies in the rows of the channels beside banks 6 to 9, where
hold buffers are dense, and most of it is below M7. The trial grid routed clean
only once its M5 straps were kept 0.27 µm from every macro pin edge, because a
strap just inside a pin edge puts its via onto the macro's M4 supply pin next
to the signal pins. It was not adopted, since it gains little on VSS.

Not checked
-----------

* Hold repair added about 7,900 buffers, a quarter of the cells. Most sit on
  scan-in connections between neighbouring flops, which miss hold at the fast
  corner by up to 36 ps before repair. A smaller hold margin would save some of
  them, at the price of the 16 ps that hold now has at sign-off.
* The tree builder balances the switch's own synchronizer flops against the
  core tree with a chain of buffers (10 on the ``clk_lo`` side). This costs a few
  cells and was left.
* Sign-off's IR drop, power, DRC, LVS, antenna and the routed netlist's
  equivalence were not run. The logic power of the real workload may be up to
  twice the estimate above, so the 2% limit is at risk. ASAP7 has no antenna
  rules, and the router found no antenna fault.
* The register file has only a typical timing view, so every path to or from a
  macro is an estimate.
