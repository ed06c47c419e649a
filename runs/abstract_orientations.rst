Abstract in four orientations
=============================

The block is placed 48 times, and the pipelines place it mirrored, so the
abstract must route at a top in every orientation the chip uses. ``make views``
now builds one test top for each of R0, MX, MY and R180. A top of its own per
orientation keeps each result apart, lets every side of the L face an edge of
the top directly, and needs no routing between copies of the block. Each top
places the block with 4.608 µm around it and wires the first, middle and last
port of the bottom, left and notch sides to the edge of the top that the side
faces after mirroring, the match ports across the notch. A
``BUFx2_ASAP7_75t_R`` is placed in the notch, 2 µm from the notch side and
4 µm from the notch floor, and drives ``match_data[17]`` from a pin of the
top, so that the router also reaches a cell inside the notch. That gives 11
nets and 22 terminals per top.

The routing step stops before it routes if the buffer overlaps the
``OVERLAP`` shape or any obstruction of the placed abstract, lies within
0.135 µm (half a row) of the L, or lies outside the block's box. It stops after
routing on a routing violation or a net without wire. A separate check reads
the routed DEF with the technology LEF, the abstract and the cell LEF, joins
the wires, vias and pin shapes of each net, and fails on an open or a wire
joined to no terminal.

Run
---

The test tops were first routed by ``make views`` on the release 1.0 layout (flow of
f988d8b), and again on the release 1.0.1 layout (flow of c112058), whose block pins are
the same. Both runs gave the figures below, to the nanometre of wire. Each routing
session took under a second.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Block origin (µm)
     - Bottom / left / notch side face
     - Nets
     - Violations
     - Opens
     - Wire (µm)
     - Vias
     - Result
   * - R0
     - 4.608, 4.608
     - S / W / E
     - 11
     - 0
     - 0
     - 214.038
     - 6
     - pass
   * - MX
     - 4.608, 134.808
     - N / W / E
     - 11
     - 0
     - 0
     - 214.548
     - 6
     - pass
   * - MY
     - 124.248, 4.608
     - S / E / W
     - 11
     - 0
     - 0
     - 214.242
     - 6
     - pass
   * - R180
     - 124.248, 134.808
     - N / E / W
     - 11
     - 0
     - 0
     - 214.698
     - 6
     - pass

No orientation fails. The router's own wire length and the one the wiring
check adds up from the routed DEF agree to the nanometre::

    top_route: MX 11 nets routed, no violation, 214.548 um of wire, BUFx2_ASAP7_75t_R clear of the L by 0.135 um
    top_wiring: MX 11 nets join all 22 terminals, no open, 214.548 um of wire, 6 vias

Origin in a mirrored axis
-------------------------

The block origin in the table is the point where the block's own (0, 0) lands.
It sits on the 0.192 µm grid in an axis that is not mirrored and 0.024 µm off
it in a mirrored one. The platform's M4 and M5 tracks have an offset of 12 nm,
and mirroring turns a pin on such a track to −12 nm, half a pitch away. The
probe therefore moves the origin along a mirrored axis until every probed pin
is on a track of the top. Placed on the grid instead (``--no-track-search``),
the router found no access point on the seven M4 pins of the MX top and on all
ten block pins of the R180 top::

    [ERROR DRT-0073] No access point for u_block/match_data[0] (flow_counter). 7 pins have none

Checks seen to fail
-------------------

``make views`` runs the first two of these every time, and stops if either
passes.

* The buffer moved 2 µm into the L (``--cell-at -2 4``) in the MX top. The
  session stopped before routing with ``u_notch (BUFx2_ASAP7_75t_R) overlaps
  the block's OVERLAP shape``.
* ``match_data[0]`` moved up one M4 track (48 nm) in a copy of the abstract,
  read against the routed R0 top. The wiring check reported
  ``net_match_data[0] is open``.
* By hand, the buffer 0.06 µm from the notch side in the R180 top. The session
  stopped with ``is within 0.135 um of the L``. With the buffer 50 µm from the
  notch side in the R0 top it stopped with ``is not in the notch of the
  block's box``.
* By hand, the top pin of ``match_data[33]`` moved onto the track of
  ``match_data[0]`` in the R0 top. The router left 4 violations (two
  Lef58EolKeepOut, one RightWayOnGridOnly, one Short) and the session failed.
* By hand, on routed DEFs of this run. The wiring check reported an open when
  the V1 via to the buffer's output was removed (R0), when a wire stopped
  short of its top pin (R0), and on all 10 block nets when the MX block was
  read as placed N. A loose M6 wire added to a net was reported as wire
  joined to no terminal.

Not checked
-----------

The tops have no power grid, and the buffer's supply pins are left
unconnected. The only rule check is the router's own, on the top's wiring.
No DRC deck or LVS was run on the tops, and no timing or parasitics. Only 10
of the 160 signal ports are wired, plus one through the buffer, and the M7
supply straps are not reached from M8. One buffer stands in for the
neighbour's TCAM, so a macro the size of the notch was not tried. The tracks
are the platform's, and a chip top with other track offsets needs the origin
rule worked out again. Rotated placements (R90, R270) were not built.
