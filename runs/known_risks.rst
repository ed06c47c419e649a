Known-risk timing on the release 1.0.1 layout
=============================================

We timed the four known risks of the requirements on the release 1.0.1 layout, flow of
commit c112058 (RTL of fe328ec), the routed database that the sign-off record run judged
(``6_final.def``, sha256 ``94c1abdeb180…``). The sign-off record is *Sign-off of release
1.0.1*, and the rebuilt clock switch behind this layout is in *Clock switch duty cycle*.

The run was ``make known-risks`` (the fragment ``tools/risks.mk``) with its defaults,
which take the flow's routed DEF, the extraction and timing reports of the sign-off
record run and the register file's view from ``make views``. It runs
``scripts/known_risks.tcl`` in OpenROAD once for each of ``func_high`` and ``func_low``
at SS, TT and FF, one session per mode and corner, with the mode's SDC from
``constraints/`` and that corner's Liberty and SPEF loaded. The two modes of a corner
run side by side on one thread each, and the whole run took 5 min 21 s. Then
``scripts/known_risks.py`` checks that every section is present, compares each path
with sign-off and writes the tables. The tables below are copied from its output, and
slacks and arrivals are in ps. The core-tree figures come from a second run with the
switch's enable latches cut (see *Clock trees*).

Against the release 1.0 layout (flow of 26f3046), the main figures moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Worst setup over the bank hops, ``func_high`` at SS
     - 79.5 (read, bank 5)
     - 57.4 (write, bank 8)
   * - Worst hold over the bank hops, FF
     - 5.0 (write, bank 2)
     - 4.9 (write, bank 8)
   * - Accumulate loop setup, ``func_high`` at SS
     - 138.5
     - 75.0
   * - Core skew at SS
     - 40.2
     - 38.8
   * - Core insertion at SS, ``func_high`` / ``func_low``
     - 265.1 / 262.8
     - 250.3 / 255.0
   * - Core tree root from the clock port at SS, ``clk_hi`` / ``clk_lo``
     - 83.7 / 81.3 (``AO222``)
     - 63.8 / 68.5 (``NAND3`` merge)
   * - DMA skew / insertion at SS
     - 1.3 / 126.8
     - 1.7 / 129.9

Pipeline depth
--------------

We counted the register stages in ``rtl/`` from the input register to the bank
write, for the bound of 8 cycles that the requirements set on the forwarding window.

======  ============================================  =====================================
Edge    Register or macro port                        Module
======  ============================================  =====================================
0       ``in_valid``, ``in_data``                     ``input_stage`` (``u_input``)
1       ``read_enable``, ``read_row``, loaded from    ``bank_slice`` (``g_bank[b].u_bank``)
        ``update_read`` and ``update_row``
2       ``raddr_in``, ``ren_in`` latched on ``rclk``  ``fakeregfile_128x64`` (``u_macro``)
3       ``data_stored``, ``data_syndrome``,           ``bank_slice``
        ``data_parity_error``
4       ``select_entry`` (bank read mux and           ``select_stage`` (``u_select``)
        forwarding pre-select)
5       ``accum_entry``, ``accum_bank``,              ``accumulate_stage`` (``u_accumulate``)
        ``accum_row``
6       ``write_entry``, ``write_row``,               ``bank_slice``
        ``write_valid`` (on ``result_here``)
7       ``wdata_in`` (``secded_encode`` of            ``fakeregfile_128x64``
        ``write_entry``), ``waddr_in``, ``wen_in``
        latched on ``wclk``
======  ============================================  =====================================

An update therefore reaches its bank write at the seventh edge after the input
register, one cycle inside the bound. The read at edge 2 misses the five results
that write at edges 2 to 6, and ``select_stage`` compares against exactly five
(``hit[1]`` to ``hit[5]``). One more register between the loop and the write would
need a sixth. This agrees with *Specification*, section *Update pipeline*.

The bound is also held by the testbench, which asserts in every run that each update
reaches its bank write within 8 core cycles of the input register (*Specification*,
section *Verification*). Every run measured 7 core edges in the Verilator runs of the
sign-off bench at commit 92c12cf. The option ``+write_bound=N`` changes the bound.
Since then the RTL has changed only in the clock switch and the clock muxes beside it
(``clock_switch``, ``switch_gate``, ``clock_merge``, ``clock_mux`` and
``clock_reset``). The datapath is unchanged, so the count stands for the release
1.0.1 layout.

Paths to and from the banks
---------------------------

Each bank is timed on its own, one hop per edge. Register ends are D pins, so that
the scan links are left out.

=========  ==============================================  ======
Path       From, to                                        Edges
=========  ==============================================  ======
issue      ``u_input`` to the bank's read-address          0 to 1
           registers
address    read-address registers to ``raddr_in``,         1 to 2
           ``ren_in``
read       macro ``rdata_out`` to the bank's data          2 to 3
           registers
mux        data registers through SEC-DED correction and   3 to 4
           the bank read mux to ``u_select.select_*``
fanout     ``u_accumulate.accum_*`` to the bank's write    5 to 6
           registers
write      write registers to ``wdata_in``, ``waddr_in``,  6 to 7
           ``wen_in``
=========  ==============================================  ======

Worst setup slack over the ten banks, with the bank:

=======  ============  ============  ============  ===========  ===========  ===========
Path     func_high SS  func_high TT  func_high FF  func_low SS  func_low TT  func_low FF
=======  ============  ============  ============  ===========  ===========  ===========
issue    67.8 (b2)     313.9 (b2)    448.0 (b7)    498.9 (b2)   745.0 (b2)   879.1 (b7)
address  493.0 (b1)    598.6 (b1)    656.1 (b1)    924.1 (b1)   1029.7 (b1)  1087.2 (b1)
read     74.1 (b7)     243.7 (b7)    329.5 (b7)    505.2 (b7)   674.8 (b7)   760.6 (b7)
mux      111.2 (b7)    354.9 (b7)    485.7 (b7)    542.3 (b7)   786.0 (b7)   916.8 (b7)
fanout   142.7 (b2)    376.0 (b2)    506.6 (b2)    573.8 (b2)   807.1 (b2)   937.7 (b2)
write    57.4 (b8)     300.3 (b9)    434.0 (b9)    488.5 (b8)   731.4 (b9)   865.1 (b9)
=======  ============  ============  ============  ===========  ===========  ===========

Worst hold slack, the same in both modes:

=======  ==========  ==========  ==========
Path     SS          TT          FF
=======  ==========  ==========  ==========
issue    127.4 (b2)  83.0 (b2)   58.6 (b2)
address  70.4 (b1)   30.4 (b1)   6.0 (b7)
read     161.1 (b1)  164.0 (b1)  165.2 (b1)
mux      180.4 (b8)  117.9 (b8)  80.7 (b8)
fanout   98.1 (b2)   63.3 (b0)   40.3 (b1)
write    65.9 (b8)   26.9 (b8)   4.9 (b8)
=======  ==========  ==========  ==========

Setup slack per bank in ``func_high`` at SS. The leg is that of the macro's centre.

====  =================  ====  =====  =======  =====  =====  ======  =====
Bank  Macro centre (µm)  Leg   issue  address  read   mux    fanout  write
====  =================  ====  =====  =======  =====  =====  ======  =====
0     88.74, 18.96       foot  133.6  577.9    119.5  234.6  267.4   84.3
1     114.18, 18.96      foot  143.9  493.0    130.4  145.8  182.0   83.8
2     88.74, 53.52       foot  67.8   542.5    119.2  197.4  142.7   90.2
3     114.18, 53.52      foot  134.3  554.5    88.8   170.2  245.7   110.5
4     43.76, 111.84      head  124.2  548.1    104.9  182.6  219.8   89.4
5     69.25, 111.84      head  115.8  559.2    89.9   173.1  185.8   100.0
6     5.48, 111.84       head  107.5  546.9    116.1  158.0  207.7   91.7
7     31.13, 111.84      head  71.4   530.5    74.1   111.2  152.9   127.5
8     5.48, 77.28        head  85.5   571.6    80.9   222.1  242.1   57.4
9     31.13, 77.28       head  124.0  534.8    97.7   145.6  230.5   62.6
====  =================  ====  =====  =======  =====  =====  ======  =====

Where the worst setup paths of the mux and the fanout run in ``func_high`` at SS.
Wire is the sum of the Manhattan distances from each driver pin to the next pin on
the path, span the Manhattan distance from start to end, and cells the instances
between them. The legs are those of the path's pins in order. The foot lies right of
the notch's left edge (x ≥ 77.76 µm), the head above its lower edge (y ≥ 71.82 µm),
and the elbow is the square where they meet.

====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ==========
Bank  mux    wire (µm)  span (µm)  cells  legs              fanout  wire (µm)  span (µm)  cells  legs
====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ==========
0     234.6  66.6       56.7       8      elbow             267.4   78.0       71.1       10     elbow,foot
1     145.8  96.0       93.0       8      foot,elbow        182.0   91.8       90.5       9      elbow,foot
2     197.4  58.7       42.4       7      elbow,foot,elbow  142.7   63.5       56.4       9      elbow,foot
3     170.2  75.1       64.5       6      foot,elbow        245.7   70.7       56.8       8      elbow,foot
4     182.6  73.9       43.8       8      head,elbow        219.8   120.2      65.3       9      elbow,head
5     173.1  69.0       47.8       6      head,elbow        185.8   78.1       74.5       9      elbow,head
6     158.0  97.1       80.6       8      head,elbow        207.7   141.8      96.8       9      elbow,head
7     111.2  70.5       63.3       7      head,elbow        152.9   92.7       89.5       10     elbow,head
8     222.1  54.0       46.6       7      elbow             242.1   50.9       31.4       10     elbow
9     145.6  83.1       14.6       6      elbow,head,elbow  230.5   51.5       50.3       9      elbow,head
====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ==========

* The worst setup of the bank hops is now a macro write. Bank 8's path from
  ``write_entry[42]`` to ``wdata_in[16]`` has 57.4 ps at SS in ``func_high``, across
  45.1 µm of wire and 6 cells, and bank 9's write follows with 62.6 ps. In release 1.0
  the write hop had 97.8 ps.
* The block's worst setup in *Sign-off of release 1.0.1*, +37.4 ps from the match
  input register ``u_input.in_data[9]`` to bank 5's sweeper, is not one of these hops.
  That record puts it where setup repair stopped on this placement. The same register
  starts the worst issue path of every bank, and bank 2's (20 cells on 16.3 µm of
  wire) has 67.8 ps, against 136.7 ps for the issue hop in release 1.0.
* The read hop bound the block in release 1.0 (bank 5, 79.5 ps). Its worst is now bank
  7's path from ``rdata_out[58]`` to ``data_parity_error`` with 74.1 ps, on 34.3 µm of
  wire and 8 cells. Every read hop runs 16.1 to 34.3 µm of wire.
* Bank 8's write path from ``write_row[1]`` to ``waddr_in[1]`` has 4.9 ps of hold at
  FF, the sign-off record's +4.9 ps. Banks 5 and 1 follow with 5.3 ps and 5.5 ps on
  their write paths. The least hold of the address hop is bank 7's, from
  ``read_row[3]`` to ``raddr_in[3]`` with 6.0 ps, across 74.9 µm of wire.
* The mux and the fanout have 111.2 ps (bank 7) and 142.7 ps (bank 2) at SS in
  ``func_high``, 48.5 ps and 18.2 ps less than in release 1.0. No worst path of any
  hop, in any mode or corner, has pins in both the foot and the head. The update core
  was placed in the elbow (the ``u_accumulate`` registers at x 46 to 64 µm and y 26 to
  54 µm, the ``select_entry`` ends at y 47 to 56 µm), below and left of the notch's
  inner corner, so paths from the foot run west and paths from the head run south.
  The notch corner is turned only by the mux and the fanout as a whole, whose banks
  stand on both legs. The longest hops are the fanout to bank 6 (141.8 µm of wire, 9
  cells) and to bank 4 (120.2 µm, 9 cells), and the mux from bank 6 (97.1 µm, 8
  cells).
* The data registers of banks 0 and 2 sit at x 66 to 81 µm, west of their macros, and
  not in the channel between the facing macros that *Specification*, section
  *Floorplan*, names. Those of banks 1 and 3 are in the channel. The read-address
  registers of every bank sit toward the update core, and the worst address path of
  each bank runs 28 to 75 µm of wire (bank 7 the longest). The address hop has the
  most setup slack (493.0 ps or more) but the second least hold.

Accumulate loop
---------------

``loop`` is the worst path from any ``u_accumulate`` register to another, and
``loop_entry`` the worst from ``accum_entry`` back to ``accum_entry``. The setup path
of both starts at ``accum_entry[0]`` in the elbow and ends at ``accum_entry[26]`` at SS
(19 cells on 15.0 µm of wire) and at ``accum_entry[31]`` at FF (17 cells on 15.0 µm).
At TT ``loop`` names ``accum_entry[21]`` to ``credits[5]`` instead, 18 cells with
321.4 ps, against 325.8 ps for ``loop_entry``. The hold path of ``loop`` is the enable
feedback of ``accum_packets_payload[19]`` at every corner, 2 cells, and that of
``loop_entry`` is ``accum_entry[10]`` back to itself, 3 cells.

=========  ==========  ========  =======  ========  =======  ========  =======
Mode       Path        SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=========  ==========  ========  =======  ========  =======  ========  =======
func_high  loop        75.0      89.9     321.4     57.4     448.6     39.7
func_high  loop_entry  75.0      141.9    325.8     92.6     448.6     64.5
func_low   loop        506.1     89.9     752.5     57.4     879.7     39.7
func_low   loop_entry  506.1     141.9    756.9     92.6     879.7     64.5
=========  ==========  ========  =======  ========  =======  ========  =======

The loop's setup at SS fell from 138.5 ps in release 1.0 to 75.0 ps. Its end has a
tighter path from outside the loop. Sign-off's worst path at ``accum_entry[26]`` starts
at ``u_select.select_same``, in the select-to-accumulate hop (edge 4 to 5), with 71.0
ps at SS in ``func_high``, 33.6 ps above the block's worst. That hop is not one of the
hops above.

Clock trees
-----------

Arrivals are counted from the clock port, with the derates of the SDC. Skew is the
spread of the late arrivals at the 6,563 core flops (85 DMA flops), and insertion the
latest arrival at a flop or at one of the 20 macro clock pins. The switch's own cells
run on the source clocks and are left out. The last column is the earliest early
arrival at any sink.

Each gate's enable latch opens on the falling edge of its source clock, and its
output reaches the gate's ``NAND3`` as data, which then runs down the tree half a
period after the clock. The first run of ``make known-risks`` on this layout did not
cut the latches, so every core sink's latest arrival was that data. It gave an
insertion of 736.6 ps at SS in ``func_high`` and 963.9 ps in ``func_low``. The clock
check cuts both latches (commit e9065b2), and ``scripts/known_risks.tcl`` now cuts
them as well, after the path rows and before the tree figures. The table below is
from the run with the cut. Its path rows are identical to those of the first run, so
every other table holds for both.

============  =========  ======  ====  =========  =================  ==============
Tree          Mode       Corner  Skew  Insertion  Macro pins (late)  Earliest early
============  =========  ======  ====  =========  =================  ==============
clk_core      func_high  SS      38.8  250.3      182.5 to 247.7     146.3
clk_core      func_high  TT      37.1  196.3      140.0 to 195.5     112.9
clk_core      func_high  FF      38.5  169.6      117.7 to 169.6     95.4
clk_core      func_low   SS      38.8  255.0      187.2 to 252.5     152.5
clk_core      func_low   TT      37.1  199.8      143.6 to 199.0     117.5
clk_core      func_low   FF      38.5  172.3      120.4 to 172.3     99.4
clk_dma_tree  func_high  SS      1.7   129.9      none               108.3
clk_dma_tree  func_high  TT      1.7   97.2       none               81.0
clk_dma_tree  func_high  FF      2.0   79.3       none               66.1
============  =========  ======  ====  =========  =================  ==============

``clk_dma_tree`` gave the same figures in ``func_low``. Both trees meet their limits
(80 ps skew, 380 ps and 350 ps insertion, *Specification*, section *Clock insertion*)
at every corner. ``make clock-check`` on the same layout reads the flow's own
parasitics at SS and gave a core skew of 39.9 ps with an insertion of 249.6 ps in
``func_high`` and 255.8 ps in ``func_low``, and 1.6 ps and 129.5 ps on the DMA tree.
Our figures agree with these within 1.1 ps.

The core tree is one tree behind the switch. Each source clock enters through its port
buffer (``clock_port_buffer_hi`` and ``clock_port_buffer_lo``, ``BUFx2_ASAP7_75t_SL``),
whose output net carries the side's gate ``NAND3`` (``u_gate_hi.u_nand``,
``u_gate_lo.u_nand``), its enable latch (``u_latch``, ``DLLx1_ASAP7_75t_SL``) and its
two synchronizer flops. The merge, the ``NAND3`` ``u_core_mux.u_cell``, takes both
gates and the gated ``scan_clk`` and drives only the root driver beside it
(``clock_root_driver``, ``BUFx16f_ASAP7_75t_SL``), where the tree starts. The merge
output is at (50.44, 1.48) µm on the bottom edge. From the box and notch in
*Specification*, section *RTL freeze and the frozen outline*, the L's centroid lies at
x = 52.6 µm. The output is reached 63.8 ps after the ``clk_hi`` port at SS (68.5 ps
from ``clk_lo``), 46.2 ps and 49.7 ps at TT, 36.3 ps and 39.0 ps at FF. That is within
the 85 ps that *Specification*, section *Clock insertion*, gives the port buffer, switch
and test mux, and 19.9 ps (``clk_hi``) and 12.8 ps (``clk_lo``) earlier at SS than the
``AO222`` of release 1.0. Below the merge the tree takes 186.5 ps to the latest sink at
SS in both modes, against 181.4 ps and 181.5 ps in release 1.0. The nine cells of
``u_clock_switch`` (four synchronizer flops, two latches, two gates and the inverter of
``scan_mode``) lie within 2.2 µm of the merge output.

Each of the 20 macro clock pins has its own ``BUFx12f`` (``macro_clock_driver_0`` to
``_19`` in the DEF). The four of banks 0 and 1 are fed from the output net of
``clkbuf_2_3__f`` and the four of banks 8 and 9 from that of ``clkbuf_2_2_0``, both the
second buffer below the root driver. The twelve of banks 2 to 7 hang on ``clkbuf_3_*``
buffers, the third. Every one of these nets also drives other buffers of the tree. At
SS in ``func_high`` the macro pins' late arrivals span 182.5 to 247.7 ps against 211.4
to 250.3 ps at the flops.

Against sign-off
----------------

With the sign-off timing folder of the record run given, ``scripts/known_risks.py``
looks up sign-off's slack at each path's endpoint. In every session 55 of the 62
setup rows had the same start as sign-off's worst path at that endpoint, and 26, 24
and 24 of the 62 hold rows at SS, TT and FF. Each of these 478 rows agreed to 0.1 ps.
The other 266 rows start elsewhere than sign-off's worst path at the endpoint, and
sign-off's slack there was never higher than ours, which is consistent. The script
fails when a path with the same start differs by more than 5 ps, or when sign-off's
slack at an endpoint is more than 5 ps above ours.

The target runs OpenROAD and not the router's timer, because on the 358d1fa layout
that timer gave up to 12.9 ps less setup slack than sign-off on the same inputs.

Unchecked and open
------------------

* ``scan_shift`` and the scan links are not covered here.
* Paths into or out of the register files rest on their typical-only view with the
  10% derate, so the address, read and write figures are estimates. The block's worst
  hold and the worst setup of the bank hops are among them.
* The sign-off extraction's SS, TT and FF files are one file (sha256
  ``d18e150ac958…`` for each), so the corners differ only in the Liberty.
* Hold comparison is by endpoint, and most hold rows could not be matched path to
  path, because sign-off's worst path at those endpoints is another one.
* The script times neither the select-to-accumulate hop nor the paths from the input
  register to the sweepers, which hold the block's worst setup (+37.4 ps).
* The core-tree figures hold only with the enable latches cut. The enables are left
  to sign-off, whose clock gating check at the gates gave +364.2 ps of setup and +24.7
  ps of hold at SS in ``func_high`` (*Sign-off of release 1.0.1*).
