Plan of the 1.25 GHz grade
==========================

The grade ``flow_counter_1250`` is release 1.1's function with ``clk_hi`` at 800 ps, laid
out anew from RTL in the slot of release 1.0.1. We wrote this plan before the grade's
first layout run. Its slacks come from the sign-off record of release 1.0.1, the record
run of the release 1.1 ECO and *Known-risk timing on the release 1.0.1 layout*, all at SS
in ``func_high``, and from one synthesis of the grade's copy at 800 ps. They are
estimates that the grade's runs replace with their own figures.

Budget
------

At 800 ps every core path loses 88.9 ps of period and gets 3 ps back from the smaller
uncertainty (24 ps for 27 ps), so a path needs 85.9 ps more slack than it had at
888.9 ps. A ``match_*`` input keeps 60% of the period after its 40% input delay and
loses 50.3 ps. The clock tree, the clock switch and the derates are unchanged.

The grade's synthesis at 800 ps (the release's synthesis script on the grade's copy)
gives 22,348 cells, 6,697 registers and 6,374 µm² of cell area, against 21,931, 6,654
and 6,322 µm² for release 1.0.1. Its own layout estimate misses 800 ps by 4 ps, on the
read hop of bank 0 (``rdata_out[51]`` through the SEC-DED syndrome to
``data_syndrome[5]``).

Path classes
------------

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Path class
     - At 888.9 ps
     - At 800 ps
     - Cause and fix
   * - Match input register to bank 5's sweeper (``in_data[9]`` to ``pass_pending``)
     - +37.4
     - −48.5
     - 24 cells on a short wire, 11 of them RVT where repair stopped at zero slack. The
       grade's synthesis maps the pass and cancel compare for 800 ps, and repair sizes
       it with LVT and SLVT.
   * - Timeout queue's granted copy (``last_bank`` to ``granted_record[14]``)
     - +28.2
     - −57.7
     - The round-robin choice among ten sweepers, placed across the elbow. Synthesis
       for 800 ps, and repair. The queue's request registers are placed between the
       sweepers and the queue.
   * - Issue (``u_input`` to the read-address registers, bank 2)
     - +67.8
     - −18.1
     - The same register as the first class, 20 cells on 16.3 µm. The same fix.
   * - Read (``rdata_out`` to the data registers, bank 7)
     - +74.1
     - −11.8
     - The register file's clock-to-output (240 ps by its typical view with the 10%
       derate) and a syndrome tree of full adders. The data registers are placed at the
       macro's pin edge, and repair takes the tree to SLVT.
   * - Mux (data registers to ``u_select``, bank 7)
     - +111.2
     - +25.3
     - Needs nothing. The update core stays at the elbow.
   * - Fanout (``u_accumulate`` to the write registers, bank 2)
     - +142.7
     - +56.8
     - Needs nothing. The farthest banks (6 and 4, 120 to 142 µm of wire) keep the
       most slack.
   * - Write (write registers to ``wdata_in``, bank 8)
     - +57.4
     - −28.5
     - The SEC-DED encoder and 45 µm of wire to the macro. The write registers are
       placed at the pin edge, and repair takes the encoder to LVT and SLVT.
   * - Accumulate loop (``accum_entry[0]`` to ``accum_entry[26]``)
     - +75.0
     - −10.9
     - 19 cells on 15 µm, logic alone. Synthesis for 800 ps and repair. The loop stays
       one cycle.
   * - Register file clock-to-output and setup
     - in read and write
     - in read and write
     - Fixed by the typical-only view. Useful skew on the macro clock is kept for a
       read or write hop that sizing can't close, since an earlier macro clock costs
       the write hop what it gives the read hop.
   * - Record path on ``clk_dma`` (``record_tready`` to ``output_data``)
     - +336.2
     - +336.2
     - ``clk_dma`` is unchanged. The FIFO read bound falls to 800 ps, where the worst
       FIFO path had +632.7 ps at 889 ps.

Order of the fixes
------------------

1. Synthesize the grade's copy at 800 ps and lay it out with release 1.0.1's settings.
   Judge every class at placement and at global route, from the paths that the flow
   and ``make known-risks`` report.
2. Sizing and SLVT. The flow's repair may use SLVT on every data cell, and its share
   is measured after each run against the 25% limit (release 1.0.1 had 2.3%).
3. Register placement toward the data flow. Where a read or write hop stays short,
   the bank's data and write registers are pulled to its macro's pin edge, in the
   channel between facing macros, before the macros move.
4. Macro placement. The grade takes its own slots only where step 3 can't close a
   bank hop, and the update core stays at the elbow, below and left of the notch's
   inner corner, where the hops from the foot run west and those from the head run
   south.
5. Useful skew, only on the macro clocks and only with the hold margin of 8 ps kept.
6. An RTL change only where the paths show that placement and sizing can't close a
   class, with the report that shows it. The accumulate loop keeps one cycle and the
   bank write stays within 8 cycles of the input register (*Known risks*; it is at 7
   today). A change of the microarchitecture gets one reviewer with no part in it
   before its RTL, and its findings go into the design review with the test or run
   that covers each.

Power grid
----------

Release 1.1 drew 39.77 mW in ``func_high`` at TT by the record run of its ECO (release
1.0.1 39.74 mW), with static IR of 1.02% on VDD and 1.70% on VSS in both. Dynamic power and the register files (3.34 mW for 3 mW
each) scale with the clock, so the grade should draw about 44 mW and drop about 1.13%
and 1.89%, with every feed point of the top and the M7 straps unchanged. VSS then has
0.11 points of margin. SLVT adds leakage on top, which at TT stays small against the
dynamic power. If the early run of the grade reads more than 1.9% on a rail, the grade
gets its own grid with M7 straps at half the pitch.

Spare cells
-----------

About 1% of the cells, 250 in five clusters of 50, created after global placement with
their inputs tied to a tie cell of their cluster, their outputs open, the gates kept
from repair and the flops left free for the tree builder. The mix follows the gates of
the release 1.1 ECO (mostly AND4, AND5, INV, OR2 and OA332) and covers the usual
families.

.. list-table::
   :header-rows: 1
   :widths: 40 10

   * - Cells in each cluster
     - Count
   * - ``INVx1``, ``INVx2``
     - 6, 2
   * - ``BUFx2``, ``BUFx4``
     - 4, 2
   * - ``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``
     - 4, 2, 4, 2
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2, 2, 2, 2
   * - ``AND2x2``, ``AND4x1``, ``OR2x2``, ``AO21x1``, ``OA21x2``
     - 2, 2, 2, 2, 2
   * - ``SDFHx1`` scan flops, on the core clock, off the chains
     - 6

The clusters stand beside the logic that a metal-only change would touch: the head's
upper banks (4 to 7), the head's stacked banks (8 and 9), the update core at the elbow,
the queues, FIFO and stream at the elbow's left, and the foot's banks (0 to 3). Their
points are set from the grade's floorplan, never in a macro halo or the notch, and the
integration notes list every spare with its place.
