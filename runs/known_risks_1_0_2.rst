Known-risk timing on the release 1.0.2 layout
=============================================

The four known risks of the requirements were timed again on the layout of release 1.0.2
(pins on the sides that the requirements give them). The run was ``make known-risks`` with
its defaults, at commit 4c95de8, in the build of the release run of that commit: the
routed ``6_final.def`` (sha256 ``100eafab3378…``, byte for byte the layout that the record
run of release 1.0.2 judged), and the extraction and timing reports of that release run's
sign-off of ``flow_counter``. It ran ``scripts/known_risks.tcl`` in OpenROAD once for each
of ``func_high`` and ``func_low`` at SS, TT and FF, one session per mode and corner, with
the enable latches of the clock switch cut before the tree figures, and took 8 min 6 s
while the release run's later sign-offs shared the machine. The tables below are copied
from the output of ``scripts/known_risks.py``; slacks and arrivals are in ps. The paths
are named as in *Known-risk timing on the release 1.0.1 layout*.

Against sign-off's endpoint slacks, all 62 path ends of each mode, corner and check agree
within 0.1 ps.

Against the release 1.0.1 layout
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.0.2
   * - Worst setup over the bank hops, ``func_high`` at SS
     - 57.4 (write, bank 8)
     - 130.1 (write, bank 8)
   * - Worst hold over the bank hops, FF
     - 4.9 (write, bank 8)
     - 3.9 (write, bank 2)
   * - Accumulate loop setup, ``func_high`` at SS
     - 75.0
     - 138.8
   * - Core skew at SS, ``func_high``
     - 38.8
     - 39.6
   * - Core insertion at SS, ``func_high`` / ``func_low``
     - 250.3 / 255.0
     - 261.2 / 264.3
   * - Core tree root (merge output) from the clock port at SS, ``clk_hi`` / ``clk_lo``
     - 63.8 / 68.5
     - 63.0 / 66.1
   * - Earliest early arrival at a core sink, ``func_high``, SS / FF
     - 146.3 / 95.4
     - 160.3 / 108.0
   * - DMA skew / insertion at SS
     - 1.7 / 129.9
     - 3.8 / 136.0

Worst slack over the ten banks
------------------------------

Worst setup slack, with the bank:

==========  ============  ============  ============  ===========  ===========  ===========
Path        func_high SS  func_high TT  func_high FF  func_low SS  func_low TT  func_low FF
==========  ============  ============  ============  ===========  ===========  ===========
issue       144.7 (b0)    350.0 (b0)    461.7 (b0)    575.8 (b0)   781.1 (b0)   892.8 (b0)
address     503.3 (b6)    611.1 (b0)    669.9 (b0)    934.4 (b6)   1042.2 (b0)  1101.0 (b0)
read        165.3 (b5)    298.1 (b5)    364.6 (b5)    596.4 (b5)   729.2 (b5)   795.7 (b5)
mux         196.4 (b4)    393.3 (b4)    502.4 (b4)    627.5 (b4)   824.4 (b4)   933.5 (b4)
fanout      235.4 (b1)    422.8 (b1)    526.6 (b0)    666.5 (b1)   853.9 (b1)   957.7 (b0)
write       130.1 (b8)    342.1 (b9)    455.0 (b9)    561.2 (b8)   773.2 (b9)   886.1 (b9)
loop        138.8         347.8         459.1         569.9        778.9        890.2
loop_entry  187.6         388.2         494.0         618.7        819.3        925.1
==========  ============  ============  ============  ===========  ===========  ===========

Worst hold slack, the same in both modes:

==========  ==========  ==========  ==========
Path        SS          TT          FF
==========  ==========  ==========  ==========
issue       118.2 (b2)  79.4 (b2)   57.5 (b2)
address     71.2 (b8)   30.8 (b8)   6.1 (b5)
read        151.1 (b9)  155.1 (b9)  156.9 (b9)
mux         157.3 (b8)  97.2 (b8)   62.1 (b8)
fanout      101.9 (b1)  63.1 (b5)   37.3 (b5)
write       68.4 (b2)   27.9 (b2)   3.9 (b2)
loop        88.8        56.6        39.0
loop_entry  118.3       76.6        53.9
==========  ==========  ==========  ==========

The worst hold end, the register-file write of bank 2 at FF, is the worst hold end of the
record run of release 1.0.2 (+3.9 ps).

Clock trees
-----------

Arrivals are counted from the clock port. Skew is the spread of the late arrivals at the
6,563 core flops (85 DMA flops), insertion the latest arrival at a flop or at one of the
20 macro clock pins, and the last column the earliest early arrival at any sink.

============  =========  ======  ====  =========  =================  ==============
Tree          Mode       Corner  Skew  Insertion  Macro pins (late)  Earliest early
============  =========  ======  ====  =========  =================  ==============
clk_core      func_high  SS      39.6  261.2      202.7 to 253.4     160.3
clk_core      func_high  TT      42.1  207.6      160.8 to 202.4     128.4
clk_core      func_high  FF      45.6  181.5      140.2 to 178.0     108.0
clk_core      func_low   SS      39.6  264.3      205.8 to 256.6     165.0
clk_core      func_low   TT      42.1  210.1      163.3 to 204.9     132.0
clk_core      func_low   FF      45.6  183.5      142.3 to 180.0     111.3
clk_dma_tree  func_high  SS      3.8   136.0      none               112.3
clk_dma_tree  func_high  TT      3.2   102.3      none               84.5
clk_dma_tree  func_high  FF      3.0   84.3       none               69.6
============  =========  ======  ====  =========  =================  ==============

``clk_dma_tree`` gave the same figures in ``func_low``. Both trees meet their limits (80 ps
skew, 380 ps and 350 ps insertion, *Specification*, section *Clock insertion*) at every
corner. The merge ``u_clock_reset.u_core_mux.u_cell`` stands at (3.02, 43.60) µm by the
left edge, with the nine cells of the switch within 3.5 µm of it, and the DMA tree's mux
at (2.37, 42.80) µm. ``make clock-check`` on the same layout, with the flow's own
parasitics at SS, gave 40.5 ps of core skew and 260.9 / 265.1 ps of insertion, within
0.9 ps of these, and 4.0 ps of skew and 133.8 ps of insertion on the DMA tree, 2.2 ps
under this run's figure (*Integration notes*, section *Clocks*).
