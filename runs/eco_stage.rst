Post-route ECO stage
====================

The routed and filled database now passes through an ECO step before the
finishing stage. The step reads ``5_route.odb`` with the slow and fast
libraries, the flow constraints as read after the clock tree, and the
extracted wires read for each corner by name. It compares the worst setup
slack at the slow corner and the worst hold slack at both corners with its
margins. Where both are met, the database goes on as a plain copy.

Otherwise the fillers are removed and setup, then hold, is repaired. Setup
repair keeps the logic as it is (no pin swaps, no clones), and the tree cells
keep the dont_touch of the clock tree stage. Every cell that is unchanged is
locked for legalization, so that only new and resized cells move, and set
back to placed after it. The changed nets are routed again globally in an
incremental session, their old wires are removed, and the router goes on from
the rest. Fillers and supply connections follow, the database is written, and
the slack is read again.

The step fails when the router leaves violations, antenna violations or open
nets, or when setup or hold slack is negative. Slack that is positive but short
of a margin is reported and passes. The finishing stage reads
``5_route.odb``, so the ECO result replaces it, and the router's database is
kept as ``5_route_pre_eco.odb``. A failed ECO installs nothing and leaves its
database as ``5_4_eco_trial.odb``.

Margins
-------

We read the routed layout of 358d1fa in the ECO session with the flow
constraints and compared it with the sign-off record run of the same commit.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ECO session, run (a) below
     - Sign-off record run, 358d1fa
   * - Setup, slow
     - +55.48
     - +67.25
   * - Hold, fast
     - +13.91
     - +10.62

Hold reads 3.3 ps better in the ECO session than at sign-off, so the stage
keeps 5 ps of hold in hand. Setup reads 11.8 ps worse, so the setup margin is
0. Both can be raised for one run (``FLOW_ECO_SETUP_MARGIN``,
``FLOW_ECO_HOLD_MARGIN``), and a change of either starts the ECO again from
the kept database.

Runs
----

Every run used a copy of the routed layout of 358d1fa (its ``5_route.odb``,
SHA-256 starting ``3ee6d86a``) in a work folder of its own (``COPY`` below), on
4 threads. Runs (a) and (b) went through the make rule, with the fragment read
before its include in the flow's make file::

    make -f Makefile -f tools/eco.mk FLOW_WORK=COPY FLOW_ROUTE_THREADS=4 \
      -o COPY/results/asap7/flow_counter/base/5_1_grt.odb COPY/eco.stamp

Run (c) ran ``flow/eco.tcl`` through the stock flow's ``run`` target with
``ECO_INPUT``, ``ECO_OUTPUT`` and the margins set by hand.

* (a) Default margins. Nothing violates, and ``5_route.odb`` came out
  byte-identical. ``make route`` after it gave a ``6_final.def`` and
  ``6_final.v`` identical to those of the 358d1fa run.
* (b) ``FLOW_ECO_HOLD_MARGIN=25``. Hold repair found 2,004 endpoints under
  25 ps, added 1,921 buffers and resized 2,284 cells. Legalization moved no
  cell. The router took 6.6 s over 8,054 nets, from 179 violations after its
  first pass to none after the seventh, with no antenna violation.
* (c) ``ECO_SETUP_MARGIN=70``. Setup repair found 13 endpoints under 70 ps and
  resized 23 cells (12 of them to another threshold voltage). The router took
  1.6 s over 78 nets and left no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Margins, setup / hold (ps)
     - Cells added / resized
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Hold, slow (ps)
     - Wall time
   * - (a)
     - 0 / 5
     - none
     - +55.48
     - +13.91
     - +37.74
     - 24 s
   * - (b)
     - 0 / 25
     - 1,921 / 2,284
     - +55.48 to +55.69
     - +13.91 to +13.56
     - +37.74 to +56.75
     - 40 s
   * - (c)
     - 70 / 5
     - 0 / 23
     - +55.48 to +71.03
     - +13.91 to +13.92
     - +37.74
     - 37 s

In (b), endpoints with hold under 25 ps at the fast corner fell from 2,001 to
3, and those under 20 ps from 115 to 1 (``report_checks -path_delay min
-slack_max``, counted once per endpoint, on the databases before and after).
The worst, write data pin 2 of bank 7's register file, lost 0.35 ps, and we
have not traced which change made its path faster. Hold repair left this pin
as it was. In a separate session on the router's database, hold repair with
setup violations allowed took it from +13.91 to +81.74 ps and its setup from
+64.83 to -55.02 ps. Finishing and the GDS took another 33 s.

We ran the sign-off slack check on the finished layout of (b), from a copy of
the configuration whose ``[files]`` name the copy's DEF and GDS::

    signoff run COPY_CONFIG --only slack --out DIR

It passed all 54 items in 326 s, with setup +67.44 ps and hold +10.07 ps,
against +67.25 and +10.62 ps in the record run.

Failing inputs
--------------

* The flow constraints with the setup uncertainty of ``clk_hi`` raised from 27
  to 227 ps, with ``FLOW_ECO_HOLD_MARGIN=6`` so that the rule ran again. Setup
  went from -144.52 to -34.15 ps, the step stopped on negative slack, and make
  stopped. ``5_route.odb`` and the stamp stayed as they were, and the result
  was left as ``5_4_eco_trial.odb``.
* Obstructions on M1 to M7 over 8 by 8 µm at (16, 98) µm, beside bank 7, with
  a hold margin of 25 ps. The router left 3,900 violations and open nets
  after 177 s, and the step stopped on the router's result before extraction.
* Replacing ``5_route.odb`` by another database started the ECO from that
  database, and putting the router's back started it again from that one.

Open items
----------

* The first run of (b) added 2,301 buffers and resized 444 cells, for hold
  +14.46 ps at the fast corner in the session and +11.07 ps at sign-off. Its
  script had two more repair options. Eight later runs of (b), with and without
  those options, gave the result above, and the seven databases that we
  compared were byte-identical. We have not found what changed.
* On the ECO layout only the sign-off slack check ran. DRC, LVS, antennas,
  electrical rules, clocks, the SLVT share, the scan flush and the equivalence
  check were not run on it.
* The hold margin rests on one layout and one comparison with sign-off.
