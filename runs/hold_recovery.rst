Hold-fix recovery
=================

The routed layout of 358d1fa passed sign-off with 7,802 hold cells, a quarter of its
31,798 placed cells. We read the hold paths at FF before any repair, by class, found the
cause of each class and changed the flow at that cause. The same layout now carries 776
hold cells. Its record run is *Sign-off of the recovered layout*.

Paths before repair
-------------------

``scripts/hold_classes.tcl`` lists every endpoint whose hold slack at the FF corner is
under 20 ps after the tree, before repair, with placement parasitics, one path an
endpoint. Skew is launch minus capture arrival, so a negative skew costs hold slack.
"Same leaf" is the share of scan links whose two flops hang on one leaf buffer.

.. list-table:: Hold endpoints under 20 ps before repair, 358d1fa flow
   :header-rows: 1

   * - Class
     - Endpoints
     - < 0
     - 0 to 5
     - 5 to 10
     - 10 to 20
     - Worst (ps)
     - Mean skew (ps)
     - Library hold (ps)
     - Same leaf
   * - Scan-in port to first flop
     - 9
     - 9
     - 0
     - 0
     - 0
     - −30.5
     - −146.2
     - 6.7
     -
   * - Scan link, flop to flop
     - 5,399
     - 93
     - 276
     - 939
     - 4,091
     - −10.4
     - −13.0
     - 6.7
     - 45%
   * - Functional (D pins)
     - 228
     - 34
     - 10
     - 39
     - 145
     - −15.4
     - −43.4
     - 6.8
     -
   * - Register-file inputs
     - 739
     - 498
     - 121
     - 43
     - 77
     - −26.7
     - −24.5
     - 50.0
     -

A scan link is a flop's QN straight into the next flop's SI. At FF its clock-to-output is
about 25 ps against a library hold of 6.7 ps and the 8 ps hold uncertainty, so a link on
one leaf net meets hold by 10 to 20 ps. Every link under 10 ps crossed two leaf nets.
The 20 ps repair margin therefore padded some 5,400 links that met hold, most of them
with two or three BUFx2, since the platform's bar on small cells also barred HB1xp67 to
HB4xp67. The worst links were those between leaf nets 30 ps apart.

The register file's view asks 50 ps of hold on every input at every corner. A write
register gives 46 ps of clock-to-output and inverter at FF (33.6 ps and 12.1 ps on bank
6), and the macro clock came 36 ps after it, from one BUFx12f driving both clock pins of
a macro from the net above its leaf. Every write and read-address input missed.

The functional misses were the match inputs (``match_data`` into ``u_input``, −15 ps)
and short paths in the sweepers between leaf nets.

The clock switch's synchronizers hung on the tree and were balanced against the core
registers behind the switch, with ten buffers on the ``clk_lo`` side. Their only loads
are each other and the switch's gates at the root, so no timing check needs that, and
they now hang on their gate's clock net.

Fixes
-----

* **Margin.** ``HOLD_SLACK_MARGIN`` is 8 ps, which covers the 5 ps that hold loses from
  global routing to extraction. The router's repair padded ends that already met the
  margin (673 hold cells at global routing for 47 ends that missed, 449 in the ECO stage
  for 9), so every repair of the flow now keeps to the ends that miss
  (``tools/repair.tcl``).
* **Scan order.** ``flow/scan_reorder.tcl`` orders each chain again after the tree. A
  chain keeps its flops, and the flops of one leaf net become neighbours, nearest first.
  6,234 of 6,613 links now lie within one leaf net, against 45% before. The chains keep
  their lengths, the DMA chain stays apart, no chain ends on a synchronizer and the
  ports stay where they were. ``make scan-shift`` flushes the new order.
* **Hold cells.** The don't-use list keeps the platform's bar on small cells but frees
  HB1xp67 to HB4xp67, so one cell stands where a chain of BUFx2 stood. They routed with
  no violation.
* **Macro clock.** Each macro clock pin has its own BUFx12f, and the feed is chosen by
  timing among the tree nets near the pin (``MACRO_CLOCK_LEAD``, ``MACRO_CLOCK_REACH``).
  The nets within 25 µm give a lead of −1 to +5 ps at FF, so each register-file input
  still needs about one hold cell. A feed from higher up the tree was tried and
  dropped (below).
* **Switch synchronizers** are off the tree, as above.

The floor is the register file: 503 of the 776 hold cells stand on its write-data,
write-address and read-address inputs, one small cell per input on most of them. It is
set by the view's 50 ps hold at every corner, which the kit's typical-only model gives,
against 46 ps from a write register. The figure rests on that model and is an estimate.

Runs
----

The trials ran on working-tree scripts between 35d9cae and f79d050, with the RTL of
5892a6f, and were judged at global route. Setup is the flow's worst slack after the
tree's repair, at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells (tree + global route + ECO)
     - Setup after the tree (ps)
     - Result
   * - 358d1fa
     - 20 ps margin, BUFx2 only, chains by location
     - 5,329 + 2,473 = 7,802
     - +14.9
     - sign-off passed, a quarter of the cells on hold
   * - 1
     - 8 ps margin, hold cells, leaf order, synchronizers off the tree, macro feed two
       buffers above the leaf
     - 971 + 876
     - +38.6
     - the feed two buffers up reached the tree's root net in a tree of depth 6 to 7
   * - 2
     - macro feed by timing among the leaf's three upper nets
     - 310 + 619
     - +28.8
     - twenty long branches on the root and switch nets slowed the trunk (root net
       139 fF, 97 ps at FF), insertion 288 ps at FF; dropped
   * - 3
     - feed nets limited to buffers within 25 µm of the pin
     - 834 + 673
     - +75.4
     - tree clean again, lead −1 to +5 ps
   * - 4
     - repair keeps to ends that miss the margin
     - 686 + 80
     - +75.4
     - routed with 0 violations; sign-off slack at SS +79.5 ps, hold −2.8 ps at two
       scan-in ports at FF
   * - 5
     - feed allowed on any tree net with a pin within 40 µm, least lead over 25 ps
     - 642 + 129
     - +41.8
     - the root net took most feeds and slowed again; dropped
   * - Record
     - run 4 with the ECO stage
     - 686 + 80 + 10 = 776
     - +76.1 (ECO, extracted)
     - every sign-off check passed but the die-area goal (see *Sign-off of the recovered layout*)

Before and after
----------------

Figures from the sign-off command's whole runs at 358d1fa and of the recovered layout (flow of 26f3046).

.. list-table::
   :header-rows: 1

   * - Figure
     - 358d1fa
     - 26f3046
   * - Hold cells (``scripts/hold_cells.tcl``)
     - 7,802
     - 776
   * - Cells, synthesized; in the routed netlist without fill and taps
     - 21,661; 31,798
     - 21,661; 23,940
   * - Standard-cell area (µm²)
     - 4,857
     - 4,283
   * - Power (mW)
     - 39.9
     - 39.7
   * - IR drop, VDD / VSS
     - 1.42% on the worse rail (9.9 mV)
     - 1.02% (7.1 mV) / 1.75% (12.3 mV)
   * - Setup WNS at SS, func_high / func_low / scan_shift (ps)
     - +67 / +247 / +544
     - +79.5 / +321.0 / +751.3
   * - Hold WNS at FF, every mode (ps)
     - +11
     - +5.0

What was not done
-----------------

* The macro lead was not reached. A feed from higher up the tree needs its own buffered
  branch, so that it does not load the trunk, and that was not tried.
* The ECO stage's 5 ps hold margin rests on one comparison with sign-off.
