Release notes
=============

Release 1.0
-----------

Release 1.0 is the first hand-off of ``flow_counter`` to chip integration. The release
commit and the result of ``make signoff`` from a clean checkout of it are given under
*Release run* below.

Contents
~~~~~~~~

* The RTL, frozen at commit 5892a6f, with 10 banks, and its self-checking testbench,
  reference model and model-checking models.
* Constraints for ``func_high``, ``func_low`` and ``scan_shift``, and the layout flow:
  synthesis, scan, floorplan, power grid, placement, clock tree, routing and the
  post-route ECO stage.
* The sign-off configuration with the specification's limits.
* The hand-off views, built by ``make views`` from the routed database: GDS, the abstract
  LEF of the L, the final netlist with and without physical cells, SPEF at SS, TT and FF,
  the SDC of each mode, Liberty models of ``func_high`` and ``func_low`` at SS, TT and FF,
  the pin order and the scan description. The Liberty models, the SDC files, the pin
  order and the manifest are also committed in ``views/``.
* The switchover record (``runs/switchover_record.txt``), with RTL runs and runs of the
  final netlist with the layout's delays at SS and FF.
* The integration notes, which tell the top what it must do to use the block.

Figures
~~~~~~~

The figures are those of the record run of the layout (*Sign-off of the recovered
layout* in ``runs/``), the flow of commit 26f3046:

* setup at SS +79.5 ps in ``func_high``, +321.0 ps in ``func_low``, +751.3 ps in
  ``scan_shift``; hold +5.0 ps at FF and +27.8 ps at SS in every mode
* ``clk_core`` skew 41.2 ps and insertion 269.2 ps (``func_high``) and 266.8 ps
  (``func_low``) at SS; ``clk_dma`` 1.5 ps and 127.6 ps
* static IR drop 1.02% on VDD and 1.75% on VSS; power 39.7 mW in the ``func_high``
  workload, of which 30.0 mW are the register files as specified
* 21,661 cells after synthesis, 776 of them hold cells in layout, 2.1% SLVT
* coverage 100% of lines and branches, 96.7% of mutants caught (95% in control logic)

Open items
~~~~~~~~~~

The block is not signed off. ``signoff/pending`` holds two rows:

* ``flow_counter:goals:die_area_um2``. The locked goal allows 15,559 µm², which is the
  area of the frozen box (119.556 × 130.140 µm, 15,559.018 µm²) rounded down. The
  outline frozen at RTL freeze is kept.
* ``switchover_layout_phase``. With the layout's delays the shortest ``clk_core`` low
  phase is 428 ps at SS and 437 ps at FF, against 444 ps, because the clock path falls
  more slowly than it rises. The RTL meets it.

Known limitations:

* Paths into and out of the register files, their power and the IR drop rest on the
  kit's typical-only register-file view and are estimates.
* About one hold cell stands on each register-file input (503 cells), set by that
  view's 50 ps hold.
* Power in ``func_low`` is estimated from the ``func_high`` figure by the clock ratio,
  and power in ``scan_shift`` was not measured.
* Mutants 2 and 99 survive. The specification's *Verification* section gives the reasons.
* The abstract was tried at a test top only with three ports a side, unmirrored. The
  rails of the row under the notch reach 22 nm into it, which the TCAM's halo must
  cover (integration notes, *Abstract*).
* ``scan_shift`` has no Liberty model.

Release run
~~~~~~~~~~~

To be filled in from the clean-checkout run of the release commit.
