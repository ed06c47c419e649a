Layout of the eight-bank derivative
===================================

The derivative ``flow_counter_8bank`` (release 1.4) holds the 1,024 flows in eight banks
at the base clocks, with release 1.3's function. Its sources are the copy that ``make
derivative-source`` builds from the locked RTL, the release 1.1 patch, the RTL part of the
grade's patch, the release 1.3 patch and ``derivative_8bank/derivative_8bank.patch``. It
was planned in *Floorplan of the eight-bank derivative*. The record layout came from the
flow of commit e37156c, and the record run (``signoff run signoff/flow_counter_8bank.toml
--record``) judged it with the sources and configuration of 7c687fc. Its figures are in
``runs/signoff.csv`` from 2452051.

The derivative closed on its first full pass. Synthesis, the outline that the plan
derived, the release's flow settings and the flow's own repair were enough, and no
violation class needed a fix of its own.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Eight banks
     - Ten banks, release 1.3 copy
   * - Cells
     - about 18,700
     - 19,016
     - 22,257
   * - Registers
     - ``-``
     - 6,019
     - 6,713
   * - Cell area besides the macros (µm²)
     - about 3,550 after the scan swap
     - 3,102.6, and 3,584.8 after the scan swap
     - 3,562.2
   * - Estimated worst slack at 888.9 ps
     - ``-``
     - −24.8 ps
     - ``-``

The cell count is 1.7% above the plan's estimate, and the two banks cost 3,241 cells.
The synthesis estimate's worst path (ideal clocks, wires by fan-out) runs from a sweeper's
``decide_needs_record`` to the timeout queue's granted copy. It met with margin after
placement and repair. ``NUM_BANKS`` stays 8 and the RTL was frozen with the first routed
pass.

Floorplan and placement
-----------------------

The outline is the plan's: a 105.192 × 130.140 µm box less the 41.796 × 58.320 µm notch,
with banks 0 to 3 in the foot and banks 4 to 7 as two facing pairs stacked at the head's
left edge. ``make derivative-floorplan-check``::

   check_floorplan: die 105.192 x 130.140 um, L core 10855.5 um2, notch from (63.396, 71.820)
   check_floorplan: utilization 53.9 % at the start, 55.1 % placed
   check_floorplan: 8 macros, the farthest pin edge 93.9 um from the inner corner
   check_floorplan: 9 chains of 740, 740, 740, 740, 740, 740, 740, 736, 71 DMA flops
   check_floorplan: 30 spare scan flops with tied inputs and no load, left off the chains
   check_floorplan: PASS

* The inner corner stays open. The input register's 36 flops stand with their centroid
  5.2 µm from the match pins' centroid, the farthest 15.3 µm away (release 1.0.1: 8.9 µm
  and 21.9 µm, on its routed layout). The rows between the stacked pairs and the notch
  edge hold the update core and the banks' select logic.
* The six spare clusters were placed within 2.6 to 3.0 µm of their points.
* Global routing ended with 21 gcell edges above their adjusted capacity, each with free
  tracks, and no edge short of tracks (the 1.25 GHz grade's layout: 89). The tightest area,
  97% of what detailed routing can fill, is at (73.0, 35.3) µm in the foot's channel. The
  global route's wire length was 199,004 µm.

First routed pass
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Cells added
   * - Clock tree and its repair
     - +46.6 ps
     - +8.0 ps (flow)
     - 352 hold cells
   * - Global route and its repair
     - no violation
     - ``-``
     - 19 hold cells
   * - Detailed route
     - ``-``
     - ``-``
     - 1, 1 and then 0 violations in three passes
   * - Post-route ECO stage (hold margin 10 ps)
     - +99.4 ps
     - +5.0 ps at FF before, +10.1 ps after (flow's extraction)
     - 66 hold cells, routed with 0 violations
   * - Sign-off, trial run on the same layout
     - +103.1 ps
     - +5.5 ps at FF
     - ``-``

The whole flow from the floorplan to the GDS took 1 min 32 s with 8 threads for the
late stages. Freezing the outline (``FLOOR_WIDTH`` and ``FLOOR_HEIGHT`` in the settings)
restarted the flow at the floorplan and gave the same DEF byte for byte
(sha256 58d45a02...).

The trial sign-off run failed only ``rebuilt`` (the views were not committed yet) and
``record`` (no row yet). The hand-off views came next, with ``make derivative-views``,
whose probe of an obstruction in the notch had taken release 1.0.1's corner and passed on
the narrower box. It now takes the derivative's corner, and fails as it must.

Closure by violation class
--------------------------

Every class met at sign-off on the first pass, so the closure is the flow's own repair
and its post-route ECO stage.

.. list-table::
   :header-rows: 1

   * - Class
     - Record run
     - Note
   * - Setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - +103.1 / +235.6 / +335.3 ps
     - worst path a register-file read of bank 4 into its parity flag
   * - Hold at FF, ``func_high`` / ``func_low`` / ``scan_shift``
     - +5.5 / +6.7 / +6.2 ps
     - worst path ``scan_in[2]`` through one hold cell
   * - Hold at SS, every mode
     - +28.1 ps
     - ``electrical`` 19 of 19, ``corners`` 14 of 14
   * - Port skew, ``clk_hi`` / ``clk_lo`` / ``clk_dma`` at SS
     - 16.3 / 16.3 / 1.8 ps
     - limits 44.4, 66.7 and 100 ps
   * - Clock slew at TT
     - 42.2 ps
     - limit 60 ps
   * - Routing, DRC, LVS
     - 0 violations, pass, pass
     - M2 to M7
   * - Static IR drop, VDD / VSS
     - 0.87% / 1.61%
     - 58 VDD and 48 VSS feed points

The worst setup path at SS in ``func_high``, +103.1 ps::

   0.2421 ^ g_bank[4].u_bank.u_ram.u_macro/rclk (fakeregfile_128x64)
   0.4819 v g_bank[4].u_bank.u_ram.u_macro/rdata_out[29] (fakeregfile_128x64)
   0.7160 ^ _29344_/SN (FAx1_ASAP7_75t_R)
   0.9767 ^ g_bank[4].u_bank.data_parity_error$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   1.0798   data required time
   0.1031   slack (MET)

The worst hold path at FF in ``func_high``, +5.5 ps, is a scan input into the eviction
queue's last entry through one ``HB4xp67``::

   0.1231 v input external delay
   0.1682 v hold2436/Y (HB4xp67_ASAP7_75t_R)
   0.1683 v u_eviction_queue.g_entry[31].word[26]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1628   library hold time
   0.0055   slack (MET)

Final layout
------------

.. image:: derivative_8bank_routed.png

The routed layout, with the six spare clusters in green. Release 1.0.1's figures come
from its sign-off record run (*Sign-off of release 1.0.1*), its power per mode from
*Power per mode* and its clock figures from ``make clock-check`` on its record layout.
The derivative's come from its record run and from ``make derivative-checks`` on the
same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Derivative
   * - Die (bounding box), µm²
     - 15,559.0
     - 13,689.7 (−12.0%)
   * - L (die less the notch), µm²
     - 13,121.5
     - 11,252.2 (−14.2%)
   * - Cells after synthesis (sign-off's count)
     - 21,921
     - 19,008
   * - Standard-cell area, µm²
     - 4,285
     - 3,814
   * - Wire length, µm
     - 183,068
     - 150,819
   * - Power at TT, ``func_high`` / ``func_low`` / ``scan_shift``, mW
     - 39.78 / 26.61 / 5.29
     - 32.47 / 21.73 / 4.47
   * - Power at TT, ``func_high``, sign-off's own check
     - 39.74 mW
     - 32.45 mW (−18.4%)
   * - Static IR drop, VDD / VSS
     - 1.02% / 1.70%
     - 0.87% / 1.61%
   * - ``clk_core`` skew, ``func_high`` / ``func_low``
     - 39.9 / 39.9 ps (``func_low`` measured at e076542, see below)
     - 36.6 / 36.6 ps
   * - ``clk_core`` insertion, ``func_high`` / ``func_low``
     - 249.6 / 255.8 ps
     - 258.6 / 261.5 ps
   * - ``clk_dma`` skew / insertion
     - 1.6 / 129.5 ps (measured at e076542, see below)
     - 3.7 / 128.9 ps
   * - Worst setup at SS, ``func_high`` / ``func_low`` / ``scan_shift``
     - +37.4 / +336.2 / +336.8 ps
     - +103.1 / +235.6 / +335.3 ps
   * - Worst hold at FF, every mode
     - +4.9 ps
     - +5.5 ps
   * - Shortest ``clk_core`` phase on the netlist, SS and FF
     - 444.2 ps
     - 444.2 ps
   * - SLVT share of cells
     - 2.3%
     - 3.7%
   * - Scan chains
     - 8 core chains of 819 and 818, DMA chain of 71
     - 8 core chains of 740 and 736, DMA chain of 71

Release 1.0.1's ``func_low`` skew and ``clk_dma`` figures were missing from its records
when this table was first written. They come from ``make clock-check`` on release 1.0.1's
layout rebuilt at e076542, whose DEF equals its record run's (*Release notes*, *Release
1.0.1*, *Clock trees*).

The register files draw 24 mW of the 32.45 mW, the specification's 3 mW each, and the
logic 8.45 mW against 9.74 mW. The longest insertion is 9 ps above release 1.0.1's, and
the sinks that set it were not traced. The worst ``func_high`` setup path has 66 ps more
slack, and the worst ``func_low`` path is the ``record_tready`` input into the output
register on ``clk_dma``, with 235.6 ps to spare.

What this run does not cover
----------------------------

* Paths into and out of the register files, their power and the IR drop rest on the
  kit's typical-only register-file view and are estimates. The worst setup path reads a
  register file.
* The IR drop uses the feed points that ``scripts/ir_sources.py`` derives from the routed
  DEF for the top's M8 straps at 20 µm (``signoff/flow_counter_8bank_sources.toml``,
  held equal by ``make derivative-ir-sources``). A top that places its straps otherwise
  must derive them again.
* The shortest ``clk_core`` phase keeps 0.2 ps to its limit, as in release 1.0.1, and
  rests on the constraints' driver slews at the clock pins.
* Release 1.0.1's ``clk_dma`` figures and the per-mode skew of its record layout are not
  in its records, so the table leaves them out.
