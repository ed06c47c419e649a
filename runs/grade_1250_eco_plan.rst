Plan of the release 1.3 metal-only change
=========================================

Release 1.3 replaces the fixed pace of the 1.25 GHz grade's idle pass with a wait on
the record path (*Specification*, section *Pacing*). The change is made in metal only,
on the routed and signed-off database of release 1.2.1, with the spare cells that
release 1.2 placed. This plan maps the change onto named cells of that database. It
comes from a read of the 1.2.1 netlist and of ``spare_cells.txt``, and its net count
is an estimate that the run replaces with its own figure. The plan was revised once
before the layout that was kept: the review of the change found that a slow sink holds
the pace too long (R56), and the floor added one gate and made the go gate a NAND3.

The change
----------

In release 1.2.1 the pass timer frees rows 0 to 31 at the pass start and then one
row every 3 core cycles, counted by ``pace_phase``. In release 1.3 the timer frees
one row a cycle from cycle 32, unless the timeout queue holds 25 records or more
while the stream moves. The stream counts as moving while a timeout record left the
queue in the current or the last window of 32 cycles, counted on the low five bits
of the pass timer. A floor frees a row at least every 16 cycles, when the timer's low
four bits are 0, whatever the queue holds. ``pace_cycle``, the reload values and the
late-pass term stay as they are.

The phase count has no use in the new pace, so its two flops take the two window
flags (``stream_seen`` and ``stream_moving`` in the RTL). They are already on the
core clock tree and at places 551 and 585 of scan chain 6, so no spare flop is used
and the chains stay as released. The dead phase logic stays in place, as every cell
of 1.2.1 must.

In the 1.2.1 netlist the pace's enable is ``_33454_`` (AO21), the OR of the reload
with the AND of "32 cycles done, row not at 127" and "phase at 0" on its pin A2.
Moving A2 from the phase term to the new go signal gives the new enable with no
other cell of the timer touched.

Gates on spare cells
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 24 46

   * - Spare
     - Master
     - Output net
     - Function
   * - ``spare_4_6``
     - NOR2x1
     - ``eco13_count_3_4``
     - count bits 4 and 3 both set
   * - ``spare_4_5``
     - NAND3x1
     - ``eco13_count_0_2``
     - any of count bits 0 to 2 set
   * - ``spare_4_4``
     - NAND2x1
     - ``eco13_count_24_31_n``
     - count not in 25 to 31
   * - ``spare_4_21``
     - NAND2x1
     - ``eco13_near_full``
     - count at 25 or more
   * - ``spare_3_4``
     - NAND2x1
     - ``eco13_floor_wait``
     - timer's low four bits not all 0
   * - ``spare_3_5``
     - NAND3x1
     - ``eco13_pace_go``
     - not (near full, stream moving and no floor step)
   * - ``spare_3_28``
     - INVx1
     - ``eco13_window_open``
     - timer's low five bits not all 0
   * - ``spare_3_23``
     - AOI21x1
     - ``eco13_seen_next_n``
     - next ``stream_seen``, inverted, into ``pace_phase[0]``
   * - ``spare_3_26``
     - OR2x2
     - ``eco13_seen_or_pop``
     - seen or pop
   * - ``spare_3_10``
     - AOI22x1
     - ``eco13_moving_next_n``
     - next ``stream_moving``, inverted, into ``pace_phase[1]``

The flops keep only QN, so each flag is stored inverted and read as QN. Cluster 4
lies 12 µm from the count flops and takes the compare, so one wire crosses to
cluster 3, the cluster nearest the timer (about 27 µm away), which takes the rest.
Cluster 4 keeps 32 spare cells and cluster 3 keeps 30; the other five clusters keep
their 36. No spare flop is used.

Nets cut and made
-----------------

* Three pins of 1.2.1 cells move: ``_33454_/A2`` from ``_17633_`` (phase at 0) to
  ``eco13_pace_go``, and the D pins of ``pace_phase[0]`` and ``pace_phase[1]``
  from the phase logic (``_22191_``, ``_22194_``) to the two AOI outputs.
* Ten nets are made, one for each spare output.
* Twelve nets gain a load: the six inverted count bits ``_06330_`` to ``_06335_``,
  the queue's pop ``_11343_``, the timer's window end ``_17586_``, its low three
  bits at 0 ``_17584_`` and inverted bit 3 ``_04133_``, and the two flag outputs
  ``_06344_`` and ``_06345_``.
* Four tie nets lose the pins that the gates now take: the low and high ties of
  clusters 3 and 4.

That is 29 nets whose wiring changes, counting ``_17633_``, ``_22191_`` and
``_22194_``, which lose a pin. ``_17633_`` keeps its other pin and may keep its wiring,
so the estimate is 28, and the goal on ``nets_rerouted`` is 28 with half as many again
allowed, 42. The first plan counted 26 and 39.

Layers
------

The changed nets are routed between M2 and M4, the layers that their 1.2.1 wiring
uses, so V1, M2, V2, M3, V3 and M4 may change. M1 and every layer from V4 up stay as
they are. A spare output has no via yet, and the router may also reach a moved pin
at another access point, so new V1 vias (VIA12) appear. Their M1 enclosure lies on
the cells' own M1 pins. The sign-off counts such a via on M1, so the changed nets
are listed as exceptions of the M1 check, and a comparison of the two GDS files
shows whether the merged M1 drawing is unchanged.

Frozen table and targets
------------------------

* ``start`` is the 1.2.1 final DEF. ``keep`` holds ports, base layers, clock tree,
  pins, pin order and outline. ``layers`` holds M1 and V4 to M9.
* Goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at 0, and ``nets_rerouted`` at most 42.
* Every target of release 1.2.1 holds again, with setup repaired only by spare cells
  or wiring. The new paths run from the count flops through four gates and a
  wire of about 60 µm to ``_33454_`` and on into ``pace_row``, and from the queue's
  pop to the two flags. Both lie far from the worst 1.2.1 paths, which end in the
  register files.
