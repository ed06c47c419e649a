Known-risk timing on the record layout
======================================

We timed the four known risks of the requirements on the record layout, flow of commit
26f3046 (RTL of 5892a6f), the routed database that the sign-off record run judged
(``6_final.def``, sha256 ``7f5d6edd918f…``). The sign-off record is *Sign-off of the
recovered layout*, and the changes behind this layout are in *Hold-fix recovery*.

The run was ``make known-risks`` (the fragment ``tools/risks.mk``) with its defaults,
which take the flow's routed DEF, the extraction and timing reports of the sign-off
record run and the register file's view from ``make views``. It runs
``scripts/known_risks.tcl`` in OpenROAD once for each of ``func_high`` and ``func_low``
at SS, TT and FF, one session per mode and corner, with the mode's SDC from
``constraints/`` and that corner's Liberty and SPEF loaded. The two modes of a corner
run side by side on one thread each, and the whole run took 9 min 45 s. Then
``scripts/known_risks.py`` checks that every section is present, compares each path
with sign-off and writes the tables. The tables below are copied from its output, and
slacks and arrivals are in ps.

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
The RTL has not changed since, so the count stands for the record layout.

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

==========  ============  ============  ============  ===========  ===========  ===========
Path        func_high SS  func_high TT  func_high FF  func_low SS  func_low TT  func_low FF
==========  ============  ============  ============  ===========  ===========  ===========
issue       136.7 (b7)    343.9 (b7)    457.2 (b7)    567.8 (b7)   775.0 (b7)   888.3 (b7)
address     483.0 (b6)    597.8 (b6)    660.5 (b2)    914.1 (b6)   1028.9 (b6)  1091.6 (b2)
read        79.5 (b5)     251.0 (b5)    339.1 (b5)    510.6 (b5)   682.1 (b5)   770.2 (b5)
mux         159.7 (b3)    375.8 (b3)    495.6 (b2)    590.8 (b3)   806.9 (b3)   926.7 (b2)
fanout      160.9 (b1)    384.1 (b1)    506.7 (b1)    592.0 (b1)   815.2 (b1)   937.8 (b1)
write       97.8 (b0)     324.0 (b9)    445.3 (b9)    528.9 (b0)   755.1 (b9)   876.4 (b9)
==========  ============  ============  ============  ===========  ===========  ===========

Worst hold slack, the same in both modes:

==========  ==========  ==========  ==========
Path        SS          TT          FF
==========  ==========  ==========  ==========
issue       155.6 (b5)  102.9 (b5)  72.6 (b5)
address     73.7 (b1)   30.6 (b1)   5.7 (b1)
read        154.6 (b0)  158.9 (b0)  161.5 (b0)
mux         184.9 (b8)  121.9 (b8)  87.8 (b8)
fanout      85.9 (b9)   44.7 (b9)   20.1 (b9)
write       66.9 (b1)   28.8 (b3)   5.0 (b2)
==========  ==========  ==========  ==========

Setup slack per bank in ``func_high`` at SS. The leg is that of the macro's centre.

====  =================  ====  =====  =======  =====  =====  ======  =====
Bank  Macro centre (µm)  Leg   issue  address  read   mux    fanout  write
====  =================  ====  =====  =======  =====  =====  ======  =====
0     88.74, 18.96       foot  156.0  582.0    178.8  225.1  188.1   97.8
1     114.18, 18.96      foot  165.2  531.8    128.1  180.4  160.9   103.7
2     88.74, 53.52       foot  160.9  494.3    119.1  170.9  235.2   147.8
3     114.18, 53.52      foot  160.4  530.6    134.4  159.7  211.2   155.0
4     43.76, 111.84      head  163.1  514.3    113.3  201.5  190.0   131.3
5     69.25, 111.84      head  161.3  530.5    79.5   197.4  238.8   115.2
6     5.48, 111.84       head  163.8  483.0    128.4  172.3  221.6   129.2
7     31.13, 111.84      head  136.7  483.3    146.1  161.4  255.8   117.9
8     5.48, 77.28        head  180.2  524.1    109.2  182.2  209.3   130.6
9     31.13, 77.28       head  185.6  553.6    126.3  225.2  176.4   109.3
====  =================  ====  =====  =======  =====  =====  ======  =====

Where the worst setup paths of the mux and the fanout run in ``func_high`` at SS.
Wire is the sum of the Manhattan distances from each driver pin to the next pin on
the path, span the Manhattan distance from start to end, and cells the instances
between them. The legs are those of the path's pins in order. The foot lies right of
the notch's left edge (x ≥ 77.76 µm), the head above its lower edge (y ≥ 71.82 µm),
and the elbow is the square where they meet.

====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ================
Bank  mux    wire (µm)  span (µm)  cells  legs              fanout  wire (µm)  span (µm)  cells  legs
====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ================
0     225.1  84.2       78.2       7      elbow             188.1   57.4       35.4       9      elbow,foot,elbow
1     180.4  107.1      102.8      8      foot,elbow        160.9   78.9       79.3       10     elbow,foot
2     170.9  64.9       57.2       8      elbow,foot,elbow  235.2   47.7       47.9       7      elbow,foot
3     159.7  72.3       71.2       8      foot,elbow        211.2   66.8       48.7       9      elbow,foot
4     201.5  51.9       34.7       6      head,elbow        190.0   70.0       69.9       9      elbow,head
5     197.4  80.4       69.1       7      head,elbow        238.8   98.8       69.7       8      elbow,head
6     172.3  86.9       67.9       8      head,elbow        221.6   105.0      103.1      10     elbow,head
7     161.4  64.5       58.7       8      head,elbow        255.8   106.2      102.9      9      elbow,head
8     182.2  46.0       35.1       8      elbow             209.3   65.5       60.9       10     elbow
9     225.2  60.3       10.3       7      elbow,head,elbow  176.4   64.5       64.8       9      elbow,head
====  =====  =========  =========  =====  ================  ======  =========  =========  =====  ================

* The worst setup of the block is now a macro read. Bank 5's path from
  ``rdata_out[58]`` to ``data_parity_error`` has 79.5 ps at SS in ``func_high``, which
  is the +79.5 ps of the sign-off record. It is short (20.7 µm of wire, 8 cells), and
  *Sign-off of the recovered layout* traces it to the macro clock arriving after the
  flop's. Every read hop runs 10.9 to 27.2 µm of wire. The write hop no longer binds,
  and its worst is 97.8 ps (bank 0).
* Bank 2's write path from ``write_entry[23]`` to ``wdata_in[29]`` has 5.0 ps of hold
  at FF, the sign-off record's +5.0 ps. The next is bank 1's read-address path from
  ``read_row[4]`` to ``raddr_in[4]`` with 5.7 ps, across 59.6 µm of wire.
* The mux and the fanout have 159.7 ps and 160.9 ps at SS in ``func_high``, about 80 ps
  more than the read hop. No worst path of any hop, in any mode or corner, has pins in
  both the foot and the head. The update core was placed in the elbow (the loop
  registers near x 36 to 58 µm, y 45 to 53 µm, the ``select_entry`` ends at y 52 to 58
  µm), below and left of the notch's inner corner, so paths from the foot run west and
  paths from the head run south. The notch corner is turned only by the mux and the
  fanout as a whole, whose banks stand on both legs. The longest hops are the mux from
  bank 1 (107.1 µm of wire, 8 cells) and the fanout to bank 7 (106.2 µm, 9 cells).
* The data registers of banks 0 and 2 sit near x 72 to 78 µm, west of their macros,
  and not in the channel between the facing macros that *Specification*, section
  *Floorplan*, names. The read-address registers of every bank sit toward the update
  core, and the worst address path of each bank runs 32 to 79 µm of wire (bank 6 the
  longest). The address hop has the most setup slack (483.0 ps or more) but the
  second least hold.

Accumulate loop
---------------

``loop`` is the worst path from any ``u_accumulate`` register to another, and
``loop_entry`` the worst from ``accum_entry`` back to ``accum_entry``. The setup path
of both is ``accum_entry[0]`` to ``accum_entry[31]`` in the elbow, with 21 cells on
17.0 µm of wire. At TT ``loop`` names ``accum_entry[35]`` to ``credits[5]`` instead, also
21 cells, at the same slack. The hold path of ``loop`` is ``credits[4]`` back to itself
at SS and the enable feedback of ``accum_payload[16]`` at TT and FF, 2 cells each. That
of ``loop_entry`` is ``accum_entry[13]`` back to itself.

=========  ==========  ========  =======  ========  =======  ========  =======
Mode       Path        SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=========  ==========  ========  =======  ========  =======  ========  =======
func_high  loop        138.5     85.0     355.5     56.9     467.4     39.5
func_high  loop_entry  138.5     131.9    355.5     85.5     467.4     59.7
func_low   loop        569.6     85.0     786.6     56.9     898.5     39.5
func_low   loop_entry  569.6     131.9    786.6     85.5     898.5     59.7
=========  ==========  ========  =======  ========  =======  ========  =======

The loop's end has a tighter path from outside the loop. Sign-off's worst path at
``accum_entry[31]`` starts at ``u_select.select_same``, in the select-to-accumulate
hop (edge 4 to 5), with 82.1 ps at SS in ``func_high``, 2.6 ps above the block's
worst. That hop is not one of the hops above.

Clock trees
-----------

Arrivals are counted from the clock port, with the derates of the SDC. Skew is the
spread of the late arrivals at the 6,563 core flops (85 DMA flops), and insertion the
latest arrival at a flop or at one of the 20 macro clock pins. The switch's own cells
run on the source clocks and are left out. The last column is the earliest early
arrival at any sink.

============  =========  ======  ====  =========  =================  ==============
Tree          Mode       Corner  Skew  Insertion  Macro pins (late)  Earliest early
============  =========  ======  ====  =========  =================  ==============
clk_core      func_high  SS      40.2  265.1      195.9 to 257.0     164.2
clk_core      func_high  TT      41.5  209.3      152.2 to 204.6     128.1
clk_core      func_high  FF      44.6  182.1      130.1 to 179.4     110.0
clk_core      func_low   SS      40.2  262.8      193.6 to 254.7     162.6
clk_core      func_low   TT      41.5  207.5      150.4 to 202.8     126.9
clk_core      func_low   FF      44.6  180.4      128.4 to 177.7     109.0
clk_dma_tree  func_high  SS      1.3   126.8      none               105.8
clk_dma_tree  func_high  TT      1.4   95.6       none               79.6
clk_dma_tree  func_high  FF      1.6   78.6       none               65.6
============  =========  ======  ====  =========  =================  ==============

``clk_dma_tree`` gave the same figures in ``func_low``. Both trees meet their limits
(80 ps skew, 380 ps and 350 ps insertion, *Specification*, section *Clock insertion*)
at every corner.

The core tree is one tree behind the switch. Its root, the AO222 of ``u_core_mux``,
has its output at (50.48, 1.50) µm on the bottom edge. From the box and notch in
*Specification*, section *RTL freeze and the frozen outline*, the L's centroid lies at
x = 52.6 µm. The output is reached 83.7 ps after the ``clk_hi`` port at SS (81.3 ps
from ``clk_lo``), 60.7 ps and 58.9 ps at TT, 48.2 ps and 46.5 ps at FF. The eight
cells of ``u_clock_switch`` lie within 2.3 µm of the root. In the DEF the four
synchronizer flops hang on the clock net of their own gate's ICG (``clknet_0_clk_hi``
and ``clknet_0_clk_lo``), not on the tree.

Each of the 20 macro clock pins has its own BUFx12f (``macro_clock_driver_0`` to ``_19``
in the DEF). Sixteen are fed from the output net of a ``clkbuf_3_*`` buffer, the second
below the root, and the four of banks 0 and 9 from that of ``clkbuf_0``, the first.
Every one of these nets also drives leaf buffers. At SS in ``func_high`` the macro pins'
late arrivals span 195.9 to 257.0 ps against 224.9 to 265.1 ps at the flops.

Against sign-off
----------------

With the sign-off timing folder of the record run given, ``scripts/known_risks.py``
looks up sign-off's slack at each path's endpoint. In every session 55 of the 62
setup rows had the same start as sign-off's worst path at that endpoint, and 24, 25
and 27 of the 62 hold rows at SS, TT and FF. Each of these 482 rows agreed to 0.05 ps.
The other 262 rows start elsewhere than sign-off's worst path at the endpoint, and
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
  setup and hold are both among them.
* The sign-off extraction's SS, TT and FF files are one file (sha256
  ``38bccf6f4515…`` for each), so the corners differ only in the Liberty.
* Hold comparison is by endpoint, and most hold rows could not be matched path to
  path, because sign-off's worst path at those endpoints is another one.
* The select-to-accumulate hop is not timed by the script, and sign-off has it 2.6 ps
  above the block's worst setup.
* The core tree's skew was not compared with the clock check on this layout.
