ECO of release 1.1
==================

The counts-left bit of the idle-timeout record was added by ``make eco-layout`` on the
routed database of release 1.0.1, which ``make route`` rebuilt from the locked flow of
7edd8bb. The ECO scripts are those of commit d5949fb, which give the same DEF as those of
20e1c6a that the record run was made on. The edit, route and repair stages, the stock
finishing and the GDS merge took 59 s together at 8 threads.

The sign-off command ran whole on the ECO layout with ``signoff run
signoff/flow_counter_eco.toml --record --out build/signoff/flow_counter_eco -j 8``, in all
three modes at SS, TT and FF, in 10 min, and every check passed::

   PASS  frozen       7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  slack        66 of 66 items passed, 277 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS flow_counter_eco: 30 passed; not applicable: antenna, levels, faults, record

The ``equiv`` check proved the layout's netlist equal, register by register, to the
netlist synthesized from the patched RTL, and ``rtl`` to the patched RTL itself.

What the ECO does
-----------------

* ``eco/cone_copy.py`` reads the netlist synthesized from the patched RTL and finds the
  input cones of the registers in ``eco/registers.txt``: 43 added and 8 with a new cone.
  The union of the cones holds 409 gates, which it writes as data for the layout.
* The edit stage removes the fill, creates the gates and the added flops (as scan flops)
  under the names of the resynthesized netlist, connects their inputs to the existing
  registers' outputs by instance name, and moves the eight ``u_fifo`` flops onto their
  new cone. It then removes the gates that drove only the old cone, 15 of them.
* Each added flop starts beside the registers of its own bus, or of its stage for
  ``decide_counts`` (beside ``decide_age`` and the rest). Each gate starts at the mean
  place of what it connects to. The legalizer then moves only the new cells, with every
  cell of the start locked: 0.85 µm on average and 6.8 µm at most.
* Each added flop joins the leaf net of the tree below its clock source whose buffer is
  nearest, 0.3 to 6.3 µm away, and goes into its scan chain ahead of the nearest core
  scan flop, taking that flop's scan enable.
* The route stage routes the 1,179 nets that the edit touched, and the repair stage
  repairs slew, setup and hold on those nets only. Every other net and cell is held
  with dont_touch while it runs, and the stage stops if a start cell or untouched net
  changed.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target (plan)
     - Measured
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - at most 765 (510 estimated)
     - 477: 409 gates, 43 flops, 24 hold cells, 1 slew buffer
   * - ``cells_removed``
     - at most 22 (15 estimated)
     - 15
   * - ``cells_resized``
     - none set
     - 0
   * - ``nets_rerouted``
     - none set
     - 1,323

The repair needed 25 cells against the 60 of the plan. The ``word[14]`` net to the 32
entries took a single slew buffer, and hold took 24 cells.

Before and after
----------------

Release 1.0.1 is its record run (*Sign-off of release 1.0.1*) and its own checks on the
layout of c112058, which ``make route`` rebuilds unchanged. Release 1.1 is the record run
above and ``make eco-checks`` on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Setup WNS at SS, func_high / func_low / scan_shift (ps)
     - +37.4 / +336.2 / +336.8
     - +28.2 / +336.1 / +336.8
   * - Hold WNS at FF, every mode (ps)
     - +4.9
     - +5.0
   * - clk_core skew, func_high / func_low (ps)
     - 39.9 / 39.9
     - 39.9 / 40.0
   * - clk_core insertion at SS, func_high / func_low (ps)
     - 249.6 / 255.8
     - 249.8 / 256.0
   * - clk_dma skew / insertion (ps)
     - 1.6 / 129.5
     - 1.5 / 129.5
   * - Flops on clk_core
     - 6,563
     - 6,606
   * - IR drop, VDD / VSS
     - 1.02% (7.1 mV) / 1.70% (11.9 mV)
     - 1.02% (7.1 mV) / 1.70% (11.9 mV)
   * - Power, func_high workload at TT (mW)
     - 39.74
     - 39.77
   * - Cells after synthesis
     - 21,921
     - 21,860 (patched RTL, resynthesized)
   * - Standard-cell area (µm²)
     - 4,285
     - 4,339
   * - Wire length (µm)
     - 183,068
     - 188,167
   * - SLVT share
     - 2.3%
     - 2.2%
   * - Core scan chains (flops)
     - 819 (7), 818
     - 841, 830, 820, 821, 819, 822, 820, 821

The synthesized cell count fell although the logic grew, because synthesis of the whole
patched RTL mapped some unrelated logic differently. Only the 51 listed registers' cones
were taken from it.

Worst paths
-----------

The worst setup path is now the queue's granted copy of the new bit, at +28.2 ps, which
the ECO's repair took from −125 ps by changing the threshold voltage of ten of its
gates and the size of one (in the flow's extraction). Its cone is a copy of the round-robin choice, in the cells
that synthesis chose, where the older bits' cones had been sized by the flow. The path
of 1.0.1, from the match input register to bank 5's sweeper, is unchanged at +37.4 ps,
and no new cell lies on it.

``func_high``, setup at SS, +28.2 ps

.. code-block:: text

   Startpoint: u_timeout_queue.last_bank[2]$_DFFE_PP_
   Endpoint: u_timeout_queue.granted_record[14]$_DFFE_PP_
   ...
       13    8.0419    0.1076    0.1128    0.3334 ^ u_timeout_queue.last_bank[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        2    2.1013    0.0249    0.0621    0.3955 ^ eco11__27951_/Y (OR2x2_ASAP7_75t_R)
   ...
        1    7.9359    0.0949    0.0602    1.0106 ^ eco11__28300_/Y (AO32x1_ASAP7_75t_SL)
                                           1.0152   data arrival time
                                           1.0435   data required time
                                           0.0282   slack (MET)

The worst hold path in every mode is the write-row input of bank 8's register file at
+5.0 ps, as in 1.0.1. The worst ``func_low`` and ``scan_shift`` setup paths are those of
1.0.1.

Picture
-------

``make eco-picture`` draws the routed ECO layout with the 477 added cells highlighted
(``eco_1_1_routed.png``). The clusters are the ``word[14]`` flops and the timeout read
mux at the left end of the queue, the queue's granted copy near the corner of the L, and
the OR gates of each sweeper in its bank's channel, in both legs.

.. image:: eco_1_1_routed.png

Attempts
--------

* The first edit placed each flop at the mean place of what it connects to. The
  ``word[14]`` flops were drawn toward the read mux and landed 7 to 33 µm from their
  entry's clock buffer. They now start beside their own bus, and the farthest leaf is
  6.3 µm away.
* The repair stage first compared the pins of the touched nets only, so every other net
  looked changed, and all 25,446 nets lost their wires and were routed again. It now
  compares every net, and reroutes only the 50 that repair changed.
* With the flow's hold option, which repairs only ends below 0 ps, the scan path into
  ``g_entry[19].word[14]`` stayed at +3.8 ps in the session, under the 5 ps margin. The
  ECO repairs every end of its own nets below the margin, with 24 hold cells.
* The switchover summary read the 1.0.1 reference model and counted 443 timeout words
  with bit 3 set as errors. It now reads the model of the sources that it checks.
* ``make eco-power`` failed its calibration until the record run gave the ECO's row of
  ``runs/signoff.csv``.

Not checked
-----------

* The ECO's repair ran with the flow's extraction, where setup read +12.6 ps and hold
  +6.6 ps; sign-off's figures are the ones above.
* Mutants 2 and 99 survive, as in 1.0.1.
* As in 1.0.1, the register files have a typical view only, so paths at their pins,
  their power and the IR drop are estimates.
