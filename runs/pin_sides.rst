Pin sides of every layout
=========================

The requirements put the clocks, ``rate_select``, the resets and scan on the long outer
edge of the L, the record stream on the far outer edge toward the DMA spine, and the match
bus on the notch edge. The frozen outlines (119.556 × 130.140 µm for the 10-bank
configurations, 105.192 × 130.140 µm for the 8-bank ones) have the notch at the upper
right, so the two whole outer edges are the left edge, 130.140 µm and the long one, and the
bottom edge. The floorplan script put the clock group on the bottom edge and the stream on
the left edge, and the floorplan check held the clock group to the bottom edge, so it passed
on the wrong side. This record covers the mend and the runs of all six layouts that
followed it. The final layouts were built from the sources of f3cb8b0.

Check before the mend
---------------------

``scripts/check_floorplan.py`` now derives both edges from the outline and fails a clock,
reset, ``rate_select`` or scan pin off the long outer edge and a record pin off the far
outer edge. Run on the placement of the sources before the change (release 1.0.1's
``make place`` at 3054f08), it fails on all 93 pins of the two groups:

.. code-block:: text

   check_floorplan: long outer edge left, far outer edge bottom
   check_floorplan: FAIL pin clk_dma is not on the long outer edge (left)
   check_floorplan: FAIL pin clk_hi is not on the long outer edge (left)
   check_floorplan: FAIL pin clk_lo is not on the long outer edge (left)
   check_floorplan: FAIL pin rate_select is not on the long outer edge (left)
   check_floorplan: FAIL pin record_tdata[0] is not on the far outer edge (bottom)
   check_floorplan: FAIL pin record_tdata[10] is not on the far outer edge (bottom)
   check_floorplan: FAIL and 53 more faults

Pins and chains
---------------

The clock group (27 pins, 0.96 µm apart on M4) is centred on ``clk_hi`` at the L's
centroid height and kept a macro halo below the lowest macro on the left edge, which puts
it at y = 32.4 to 57.4 µm in every configuration. The record stream (66 pins, 0.192 µm
apart on M5) is centred on the L's centroid along the bottom edge, x = 46.2 to 58.7 µm at
10 banks and 39.4 to 51.9 µm at 8. Scan chains are cut into horizontal strips and walked in
bands from the left edge. The mended check passes on the new placement of every
configuration.

Closure
-------

The first full pass of the six layouts, at 200b34d, met every target but three, and three more
came from later passes. Each was traced to its cause and mended in the flow, or, for release
1.3's exception list, in its sign-off configuration. No limit or target changed.

* **Release 1.3 setup.** Release 1.3's metal-only change missed setup at SS by 6.7 ps, from
  ``u_sweep_timer.remaining[1]`` to ``pace_cycle[4]``. Its wires from the pass timer's nets
  ``_17584_`` and ``_17586_`` to spare cluster 3 (about 35 µm on the new placement, against
  about 27 µm in its plan) added 6.1 and 5.3 fF. The AND3x1 drivers then took the path from
  +89.1 ps on release 1.2.1 to −6.7 ps. The spare points and the change's scripts are locked,
  so the grade's layout leaves the room. Its post-route ECO stage times the twelve nets that
  release 1.3 reads with 8 fF more each (``grade_1250/eco_taps.tcl``).
* **Release 1.4 IR drop.** The sign-off read 2.45% static drop on VSS (17.1 mV at
  ``g_bank[3].u_bank.u_sweeper.history_valid[2]``, (88.7, 71.8) µm), against the limit of
  2%. The top rail of the foot's top row lies on the notch floor, where the M5 straps end.
  The routed VSS rail at y = 71.82 µm had M4 to M5 via stacks at x = 11.9 to 60.5 µm only and
  none over the foot (x = 63.4 to 104.1 µm), so the foot's top-row cells drew their current
  along 40 µm of rail. That row now stops at the notch, as the rows above it do.
* **Release 1.1 hold.** On the next pass release 1.1's ECO stopped: its repair, which may
  change only the ECO's own cells, left the match inputs at −8.2 ps of hold at FF. The match
  bus is timed from the register whose clock arrives nearest the tree's mean. On the new
  layout of release 1.0.1 that register's clock arrives at 145.0 ps at FF. The ECO's 43 added
  flops made its session choose one at 114.5 ps. The post-route ECO stage of release 1.0.1 now
  repairs the match inputs as if they arrived 35 ps before their reference
  (``eco/port_budgets.tcl``).
* **Release 1.3 cells.** On the same pass the grade's clock tree repair rebuilt the pace
  logic and removed ``_33454_``, which release 1.3 rewires, so the change stopped. The
  grade's layout now keeps its synthesized logic through repair (no rebuilt cones, removed
  buffers or swapped pins), and the ECO stage's setup repair does the same in every
  configuration.

* **Release 1.4 hold.** The record run of ``flow_counter_8bank`` on the layout of f3cb8b0
  missed hold at FF by 1.1 ps in both functional modes, from ``scan_in[8]`` to the scan
  input of ``u_fifo.read_pointer[0]``. The flow times every chain on ``scan_clk`` from a
  core-tree register, and there the reference and the chain's first flop were clocked
  together (119.2 ps at FF). Outside shift the sign-off times the DMA chain on ``clk_dma``
  from the DMA tree's register nearest that tree's mean (``u_stream.output_data[4]``), which
  is clocked 11.2 ps ahead of the first flop (66.0 against 77.2 ps). The ECO stage had
  repaired the port to +10.4 ps in its own view. Release 1.4's post-route ECO stage now adds
  the functional modes' hold budget of that port (``eco/dma_chain_budget.tcl``). It added
  56 cells in place of 54, and a timing session with only the fast corner and the
  ``func_high`` constraints then read +22.0 ps on that end, against −0.9 ps before.
* **Release 1.3 exceptions.** Once the grade kept its logic, release 1.3's change landed
  V1 vias on M1 on a slightly different set of its 29 rerouted nets, and the ``frozen``
  check failed on four unlisted nets and one listed net that no longer changed. The list of
  ``signoff/flow_counter_1250_eco.toml`` now names the rerouted nets whose M1 changes on
  this layout.

One pass in between was built with a parallel make, which ran the flow's fill step beside
its detailed route: the fill step read the routed database of the pass before, and the
layouts mixed two passes. Those layouts were deleted unread, and every layout since has been
built by one make process at a time.

Results
-------

Record runs (``signoff run signoff/NAME.toml --record``) on the final layouts, and the own
checks on the same layouts. ``flow_counter`` and ``flow_counter_eco`` ran at 1dba441 on the
layouts of f3cb8b0, and the other four at 4c95de8, on the layouts of f3cb8b0 and, for
``flow_counter_8bank``, of 6c67625. All six gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Checks
     - Setup at SS
     - Hold at FF
     - Static drop VDD / VSS
     - Power
   * - ``flow_counter_1250``
     - 30
     - +36.1 ps
     - +7.8 ps
     - 1.13% / 1.94%
     - 44.53 mW
   * - ``flow_counter_1250_eco``
     - 30
     - +36.2 ps
     - +7.8 ps
     - 1.13% / 1.94%
     - 44.45 mW
   * - ``flow_counter_8bank``
     - 29
     - +127.6 ps
     - +7.5 ps
     - 1.41% / 1.61%
     - 32.63 mW
   * - ``flow_counter_8bank_lp``
     - 30
     - +106.1 ps
     - +3.8 ps
     - 0.97% / 1.99%
     - 28.38 mW

The two configurations of ten banks at 888.9 ps against their previous releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``flow_counter`` 1.0.1
     - ``flow_counter`` new
     - ``flow_counter_eco`` 1.1
     - ``flow_counter_eco`` new
   * - Sign-off
     - PASS
     - PASS, 29 checks
     - PASS
     - PASS, 30 checks
   * - Setup at SS, func_high / func_low / scan_shift
     - +37.4 / +336.2 / +336.8 ps
     - +59.0 / +261.4 / +336.6 ps
     - +28.2 / +336.1 / +336.8 ps
     - +25.7 ps (worst of the modes)
   * - Hold at FF
     - +4.9 ps
     - +3.9 ps
     - +5.0 ps
     - +4.0 ps
   * - Static IR drop VDD / VSS
     - 1.02% / 1.70%
     - 1.11% / 1.73%
     - 1.02% / 1.70%
     - passed (at most 2%)
   * - clk_core skew, insertion from the pin (func_high)
     - 39.9 ps, 249.6 ps
     - 40.5 ps, 220.4 to 260.9 ps
     - 39.9 ps, 249.8 ps
     - 40.9 ps, 220.6 to 261.5 ps
   * - clk_dma skew / insertion
     - 1.6 / 129.5 ps
     - 4.0 / 133.8 ps
     - 1.5 / 129.5 ps
     - 4.0 / 133.9 ps
   * - SLVT share
     - 2.3%
     - 3.9%
     - 2.2%
     - 3.8%
   * - Switchover, shortest phase SS / FF, longest switch
     - 444.2 / 444.2 ps, 3.96
     - 444.2 / 444.2 ps, 3.96
     - 444.2 / 444.2 ps, 3.96
     - 444.2 / 444.2 ps, 3.96
   * - Power, func_high at TT
     - 39.74 mW
     - 39.80 mW
     - 39.77 mW
     - 39.83 mW

The own checks of all six layouts passed: ``make clock-check slvt-share four-state
scan-shift floorplan-check power-modes`` and the ``eco-``, ``grade-``, ``grade-eco-``,
``derivative-`` and ``lp-`` check targets (clock check, SLVT share, four-state run, scan
shift, power, drains, floorplan check, feed points, spares, gate groups and places,
lockstep), and the six switchover-layout runs passed 192 runs each. The 1.25 GHz grade has
clk_core skew 31.8 ps and insertion 224.4 to 256.2 ps, SLVT 2.4% and the all-idle drain 9.9
passes at 800 ps. The core area that the sign-off reports fell from 15,024 to 13,663 µm²,
because the row under the notch floor no longer reaches the right edge and the core box is
taken from the rows. The die area is unchanged.

What was not run
----------------

The first record run of ``flow_counter_8bank``, on the layout of f3cb8b0, failed on one hold
end at FF (above) and is not recorded. The static drop that had failed on the first pass
read 1.41% on VDD and 1.61% on VSS in it. On the first pass ``flow_counter_1250_eco``
passed ``signoff run --only slack,frozen`` and ``flow_counter_eco`` passed ``--only
slack,frozen,ir``. After the release 1.4 ECO change ``make derivative-checks`` ran again on
the new layout and passed, and its switchover record equals the committed one but for the
runs' wall times, so the committed record stays. The other five layouts did not change and
their own checks were not run again. The ECO budget of ``scan_in[8]`` is taken by release
1.4's layout only: in the grade and in release 1.5 the worst functional hold end is the same
port, met at +7.8 and +3.8 ps by the flows' own margins.

Release run and the figures measured after it
---------------------------------------------

``make signoff`` from a clean clone of the release commit 4c95de8, with an empty
``build/`` and ``HOME``, exited 0 in 156 min 20 s: SIGNOFF PASS on all six configurations
(30, 31, 31, 31, 30 and 31 checks), every own check passed, and the six DEF files came out
byte for byte those of the record runs' layouts (*Release notes*, section *Release run* of
releases 1.0.2 to 1.5.1). In that run's build three figures that had been measured on the
earlier layouts only were measured again:

* ``make known-risks`` on release 1.0.2 (8 min 6 s): worst bank-hop setup +130.1 ps and hold
  +3.9 ps, earliest early arrival at a core sink 160.3 ps at SS and 108.0 ps at FF, every
  path within 0.1 ps of sign-off's (*Known-risk timing on the release 1.0.2 layout*).
* ``make switch-duty`` on release 1.0.2 (19 min 19 s): distortion +0.159 ps at SS and
  −0.232 ps at FF at the driver's pin slews of 14.1 / 13.0 ps and 6.4 / 6.0 ps (*Clock
  switch duty cycle*, section *Release 1.0.2 layout*).
* ``make grade-power GRADE_POWER_MODES="func_high func_low scan_shift"`` on release 1.2.2
  (3 min 29 s): 44.52, 26.81 and 5.36 mW at TT, against 26.82 and 5.37 mW in ``func_low``
  and ``scan_shift`` on release 1.2.1.

``make grade-known-risks`` and the pin-slew sweep of the switch were not run on the new
layouts.
