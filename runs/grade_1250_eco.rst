Metal-only ECO of release 1.3
=============================

Release 1.3 of the 1.25 GHz grade was made by ``make grade-eco-layout`` on the routed
database of release 1.2.1, which make rebuilds byte for byte from the locked sources
(``build/grade/flow/results/asap7/flow_counter/base``). The change is the record-path pace
of *Record-path pace of release 1.3*, mapped onto spare cells as *Plan of the release 1.3
metal-only change* says. The routing session, the splice, the flow's final report and the
GDS merge took about two minutes together, of which the router took 2 s.

What the ECO does
-----------------

* ``eco/release_1_3/route.tcl`` reads the 1.2.1 database, clears dont_touch on the spare
  cells and tie nets, and checks that each of the ten spare cells named in
  ``eco/release_1_3/spares.tcl`` has the planned master and only tie nets on its inputs.
  It then moves those inputs to the change's nets, connects the ten outputs to new nets,
  and moves three pins of release 1.2.1 cells: A2 of the pace enable ``_33454_`` and the
  D pins of the two dead phase flops, which take the stream window's flags.
* It destroys the wiring of the 29 nets whose pins changed and writes the edited layout.
  Every other routed net (25,957) then becomes special wiring with the same shapes, so
  that the router keeps it and routes around it, and the changed nets are routed between
  M2 and M4 (606 µm of wire, 0 violations after three rounds).
* ``eco/release_1_3/splice.py`` puts the routes of the changed nets into the edited
  layout, checking that each net has the same pins in both, and the flow's final report
  and GDS steps run on the result in the flow variant ``eco13``.

No cell was added, removed, moved or resized, and no spare flop was used, so the scan
chains and the clock tree are those of release 1.2.1.

Sign-off
--------

``signoff run signoff/flow_counter_1250_eco.toml --record --out
build/signoff/flow_counter_1250_eco -j 8`` on the sources of c221993 passed every check, in 8 min:

.. code-block:: text

   PASS  frozen       18 of 18 items passed
         note: layer/M1: frozen.except allows 27 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        66 of 66 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS flow_counter_1250_eco: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found every cell, the clock tree, the ports, pins, pin order and outline of
release 1.2.1 unchanged, and no change on M1 or on V4 to M9 outside the changed nets.
Its figures: 0 cells added, removed, moved or resized, and 29 nets rerouted against the
plan's 28 (goal at most 42). The 27 changes that the M1 exception allows are V1 vias
(VIA12), whose M1 enclosure lies on a cell's M1 pin: the nine spare outputs and pins that
the router reached at another access point. ``make grade-eco-masks`` compares the two GDS
files layer by layer: the M1 drawing of 1.2.1 and 1.3 is the same area (6 more shapes,
no XOR), and six layers differ.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, 1.2.1
     - Shapes, 1.3
     - XOR area (µm²)
   * - M1
     - 533,856
     - 533,862
     - 0
   * - V1
     - 1,082,354
     - 1,082,360
     - 0.038
   * - M2
     - 379,661
     - 379,779
     - 1.048
   * - V2
     - 131,589
     - 131,666
     - 0.092
   * - M3
     - 277,391
     - 277,747
     - 4.516
   * - V3
     - 57,927
     - 58,083
     - 0.081
   * - M4
     - 130,823
     - 131,059
     - 6.528

Every other layer of the GDS, base layers and V4 to M7 included, is unchanged.

Before and after
----------------

Slacks in ps and IR drop, from the record run of release 1.2.1 (G4) and of release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1
     - Release 1.3
   * - Setup, ``func_high`` SS / TT / FF
     - +36.0 / +194.8 / +265.1
     - +36.0 / +194.8 / +265.2
   * - Setup, ``func_low`` SS / TT / FF
     - +275.5 / +319.5 / +334.2
     - +275.5 / +319.5 / +334.2
   * - Setup, ``scan_shift`` SS / TT / FF
     - +294.7 / +319.5 / +334.2
     - +294.7 / +319.5 / +334.2
   * - Hold, ``func_high`` SS / TT / FF
     - +24.7 / +15.9 / +7.8
     - +24.7 / +15.9 / +7.8
   * - Hold, ``func_low`` SS / TT / FF
     - +25.3 / +16.2 / +7.8
     - +25.3 / +16.2 / +7.8
   * - Hold, ``scan_shift`` SS / TT / FF
     - +28.0 / +16.4 / +7.8
     - +28.0 / +16.4 / +7.8
   * - IR drop, VDD / VSS
     - 1.13% / 1.86%
     - 1.13% / 1.86%
   * - Power, ``func_high`` at TT over the workload
     - 44.55 mW
     - 44.47 mW

The worst paths of the block are those of 1.2.1, and both touch a register file whose
view is typical only: setup in ``func_high`` at SS is the read of bank 7 (+36.0 ps), and
hold at FF the write data of bank 5 (``write_entry[28]`` to ``wdata_in[35]``, +7.8 ps).

Paths of the change
-------------------

``make grade-eco-paths`` times the paths through the ten new nets, and every path into
the timer's pace and flag flops, at SS and FF in ``func_high`` with the record run's
extraction. The worst setup path runs from the queue's count to ``pace_row[3]``, +261.6
ps:

.. code-block:: text

   234.3 ^ u_timeout_queue.count[3]$_DFF_P_/CLK
   356.5 ^ u_timeout_queue.count[3]$_DFF_P_/QN
   405.3 v spare_4_6/Y (NOR2x1)
   439.2 ^ spare_4_4/Y (NAND2x1)
   495.5 v spare_4_21/Y (NAND2x1)
   597.4 ^ spare_3_5/Y (NAND3x1)       about 60 µm from cluster 4
   643.5 ^ _33454_/Y (AO21x2)
   718.8 ^ u_sweep_timer.pace_row[3]$_DFFE_PP_/D

Every endpoint of the timer keeps at least +158.0 ps of setup at SS and +62.3 ps of hold
at FF, and the paths through the change keep +63.2 ps of hold at FF. No repair was needed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Outcome
   * - E1, candidate B, nine spare cells
     - Routed with 0 violations. ``frozen`` failed only on two exception names that matched
       no change, and ``equiv``, ``rtl`` and ``slack`` passed (+36.0 / +7.8 ps). The review
       then found the slow-sink case (R56), and the floor was added.
   * - E2, the floor, ten spare cells
     - ``equiv`` and ``rtl`` failed on ``pace_row[0]`` to ``[6]``: the copy of the sources
       had not been made again after the patch changed, because its rule did not re-hash
       the patch on every make, so the proofs compared the new layout with the old RTL.
       The rule was fixed.
   * - E3, the same layout, the copy made again
     - ``equiv``, ``rtl``, ``frozen`` and ``slack`` passed. The first record run stopped
       at ``design``: the sign-off takes twelve bench runs at most, and the patch had
       listed twenty.
   * - E4, twelve runs, ``host_clears`` in place of ``random`` seed 2
     - SIGNOFF PASS, but four mutants survived: 2 and 101 as in release 1.2.1 (101 was 99
       there), 19 (the floor stuck at 0) and 27 (the low clock gate's latch clocked on the
       wrong phase), which ``random`` seed 2 had caught in release 1.2.1 by switching the
       clock. The ``host_clears`` run's load now switches the core to ``clk_lo`` and back
       as that run does.
   * - E5, the record run
     - SIGNOFF PASS with the figures above. Mutants 2, 19 and 101 survive (28 of 30 and
       19 of 20 caught).

Mutant 19 holds the floor off. The patched bench's ``sweep_sink`` run with a sink on
every 12th ``clk_dma`` cycle catches it (a pass of 2,719 cycles, run on the sign-off's
mutant build with ``+signoff_mutant=19``), but the sign-off's twelve runs leave that run
out, and ``make grade-eco-timeout-drain`` runs it at both clocks on every ``make
signoff``. Mutants 2 and 101 are the release's (*Specification*, *Verification*).

The released bench, unchanged, runs its fifteen sign-off runs on release 1.3's RTL with
``make grade-eco-released-bench``: 15 of 15 pass at 800 ps and at 888.9 ps, and the
all-idle drain takes 9.9 passes at both. The patched bench's 23 runs pass at both clocks
(``make grade-eco-timeout-drain``).

The routed layout with the ten spare cells and the changed nets highlighted:

.. image:: grade_1250_eco_routed.png
