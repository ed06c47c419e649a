First whole sign-off run
========================

We ran the sign-off command whole on the routed 10-bank layout, rebuilt from
synthesis at commit 4c6360b (RTL of 5892a6f), in the three modes at SS, TT and
FF. It took 22 minutes on 8 cores. Every check passed but two:

::

   FAIL  structure    6 of 7 items passed, 67 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": record_tdata[32], record_tdata[33], record_tdata[47], record_tdata[57]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for flow_counter: run once with --record, and commit it

The four bits are fixed at 0 by the stream word format. No record kind uses
payload bits 33:32, kind bit 3 is 0 because kinds stay below 8, and the source
field takes only the values 0 and 1. Since the queues and the FIFO store only
the bits that vary, synthesis ties these outputs. We listed them under
``[[allow]]`` with that reason. The record check needs ``runs/signoff.csv``,
which a run with ``--record`` writes. The second run, at commit 358d1fa, did
both and ended with ``SIGNOFF PASS flow_counter: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The figures below are from
it.

We then ran ``make signoff`` in a clean checkout of 0a77ab7. It rebuilt
synthesis, placement, the trees and routing, and the sign-off command gave
``SIGNOFF PASS flow_counter: 29 passed``, with the record check holding the
figures to ``runs/signoff.csv``. The skew and insertion check, the SLVT share,
the switchover and the four-state run passed. The scan flush failed with
``FAIL missing input .../3_place.v``, because the target read the placed netlist
and nothing in that target builds it. It now reads the final netlist, which the
routing stage writes, and passed there (39 passed, 0 failed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func_high / func_low / scan_shift
     - +67 / +247 / +544 ps
   * - Hold slack at SS / TT / FF (every mode)
     - +37 / +27 / +11 ps
   * - Clock skew, latency, slew at TT
     - 24 ps, 226 ps, 45 ps
   * - Power on the workload run
     - 39.9 mW (macros 30.0 mW, clock 3.1 mW)
   * - Static IR drop
     - 1.42% (9.9 mV)
   * - Cells (synthesized), placed cells, cell area
     - 21,661, 31,798, 4,857 µm²
   * - Die, core
     - 15,559 µm², 15,024 µm²
   * - Router violations, DRC markers beyond the stock classes
     - 0, 0
   * - Coverage, lines and branches
     - 100%, 99.4%
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20

Notes
-----

* Paths that touch the register files rest on their typical-only view with a
  10% derate, so those figures are estimates. So are power and IR drop, since
  each macro counts the specification's 3 mW.
* The rtl check proves all but 113 of 21,483 compare points. The rest (the
  write data of bank 9's macro) rest on 20,000 random cycles.
* The IR drop meets the 2% limit but not the 1% share of the chip's drop that
  the specification gives the block. It stands in the pending list.
* DRC ran on 36 of the die's 168 windows of 10 µm, as the command draws them.
* Three mutants over all modules and two in control logic survive: a stuck
  parity flag whose value nothing uses afterwards, a one-stage synchronizer
  (RTL latency only), the DMA test mux with ``scan_mode`` held low, and a lost
  reset of a sweeper read enable.
