Floorplan of the eight-bank derivative
======================================

The derivative ``flow_counter_8bank`` holds the 1,024 flows in eight banks of one
``fakeregfile_128x64`` each, so every row of every bank holds exactly one flow. Its outline
is drawn anew from its first synthesis. We wrote this plan after the outline script had
sized the box on that synthesis, in two placement runs of the floorplan stage (the second
one counts the spare cells), and before the clock tree and the first routing.

First synthesis
---------------

The synthesis script of release 1.0.1 on the derivative's copy (``make derivative-synth``)
gives 19,016 cells, 6,019 registers and 3,102.6 µm² of cell area besides the eight
macros. The plan's estimate was about 18,700 cells. Ten banks gave 22,257 cells on the
release 1.3 copy, so the two banks cost 3,241 cells. ``NUM_BANKS`` is 8 from here on,
and the design is neither padded nor cut.

Outline
-------

The notch holds the neighbouring stage's TCAM array, so it keeps its size of
41.796 × 58.320 µm at the upper right corner. The foot below it keeps banks 0 to 3 as two
stacked facing pairs, so the height stays 130.140 µm with the notch's floor at
71.820 µm. The width follows from a starting utilization of 54% of the L:

* cells after the scan swap 3,584.8 µm², spare cells 28.1 µm², macros 2,247.2 µm², in
  all 5,860.1 µm², which needs an L core of 10,852 µm²;
* L core = (W − 2.16) × 127.98 − (41.796 − 1.08) × (58.32 − 1.08), so W = 105.16 µm,
  rounded up to the site grid: 105.192 µm.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Derivative
   * - Box (die)
     - 119.556 × 130.140 µm, 15,559.0 µm²
     - 105.192 × 130.140 µm, 13,689.7 µm²
   * - L (box less notch)
     - 13,121.5 µm²
     - 11,252.2 µm² (−14.2%)
   * - L core
     - 12,693.8 µm²
     - 10,855.5 µm²
   * - Notch share of the width
     - 35.0%
     - 39.7%
   * - Starting utilization
     - 54.1%
     - 54.0%

The die's 13,689.7 µm² is 12.0% below release 1.0.1's and within the goal of
13,800 µm². The outline script takes the notch's absolute size (``FLOOR_NOTCH_SIZE``) and
the floorplan check holds the layout's notch to it. With the notch 1 µm narrower (its
placement blockage moved 1 µm right in copies of the floorplan and placement DEFs) the
check reported ``FAIL notch is 40.796 x 58.320 um, not 41.796 x 58.320`` and the match
pins as off the notch edge.

Macros and channels
-------------------

.. list-table::
   :header-rows: 1

   * - Banks
     - Place (lower left, µm)
     - Orientation
   * - 0, 1
     - (67.770, 2.160), (95.742, 2.160)
     - MY, R0 (pins face the channel)
   * - 2, 3
     - (67.770, 36.720), (95.742, 36.720)
     - MY, R0
   * - 4, 5
     - (1.134, 95.040), (29.106, 95.040)
     - MY, R0
   * - 6, 7
     - (1.134, 60.480), (29.106, 60.480)
     - MY, R0

* The foot's pairs stand against the right edge as in release 1.0.1. Its width sets the
  channel: 41.796 µm less the margin, the gap to the notch and two macros leaves
  19.57 µm, which is also the head's channel.
* The head above the foot has 57.2 µm of rows, less than two stacked macros, so banks 4
  to 7 stand as two facing pairs stacked against the head's left edge (the plan's first
  choice). The lower pair reaches 11.3 µm below the notch's floor, on the left, away
  from the inner corner.
* That leaves 25.9 µm of rows between the stacked pairs and the notch edge, up to the
  top edge, and the whole body below, for the input register and the update core beside
  the match pins. The farthest macro pin edge is 93.9 µm from the inner corner (limit
  110 µm; release 1.0.1 108.4 µm).
* Each macro keeps a halo of 2.16 µm, and is moved to put its pins on M4 tracks and
  between M5 tracks, as in release 1.0.1.

The alternative, both head pairs side by side on the top edge in a box about 1 µm wider,
is kept for the case that the corner's channels or the timing show the need.

Pins
----

* The 64 match pins enter on the notch edge from 1 µm above the inner corner, at
  0.192 µm pitch on M4, the same places relative to the corner as in release 1.0.1, so
  the neighbour's side of the interface is unchanged.
* The record stream stays on the left edge on M4, centred on half the notch floor's
  height (y = 29.7 to 42.2 µm, as in release 1.0.1).
* Clocks, resets and scan stay on the bottom edge on M5 in release 1.0.1's order,
  centred on ``clk_hi`` below the L's centroid, which moves from x = 52.5 µm to 45.7 µm.

Clock
-----

The clock switch, its gates and merge, and the test muxes stand at the bottom edge below
the centroid, as in release 1.0.1, with the same port buffer and root driver cells, and the tree spans a
box 14.4 µm narrower. Skew,
insertion and the switch's shortest clk_core phase are measured again on the routed
layout, since the switch kept only 0.2 ps on the shortest phase in release 1.0.1.

Power grid
----------

Release 1.0.1's strap plan on the new box: M1 and M2 rails, M5 straps at 5.4 µm, M6 at
5.4 µm and M7 at 10.8 µm, each shifted so that the notch edge falls between two straps.
The feed points are where the top's M8 straps (every 20 µm for each net, VDD from
y = 5 µm, VSS from y = 15 µm) cross the block's M7 straps. They are derived again from
the routed DEF. The box is 14.4 µm narrower, so each M8 strap crosses one or two M7
straps fewer, and the macros draw 20% less power (24 mW for 30 mW).

Spare cells
-----------

Six clusters of 36 cells (216, 1.1% of the synthesized cells), the 1.25 GHz grade's mix,
created after global placement with their inputs tied, gates kept and flops on clk_core
leaves off the chains:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Point (µm)
     - Near
   * - 0
     - (19.3, 106.0)
     - channel of banks 4 and 5
   * - 1
     - (19.3, 72.0)
     - channel of banks 6 and 7
   * - 2
     - (85.7, 36.0)
     - channel of the foot (banks 0 to 3)
   * - 3
     - (50.0, 55.0)
     - the update core near the inner corner
   * - 4
     - (14.0, 34.0)
     - FIFO, timeout queue and record path at the left edge
   * - 5
     - (38.0, 19.0)
     - eviction queue

Judging the layout
------------------

The placement and global route are judged on the macros' channels, the corner's free
rows, the distance from the match pins to the input register, and the picture. The
outline and the RTL are frozen once the first full pass is routed.
