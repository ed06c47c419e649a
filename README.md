# Fenghuang-FCT flow counter table

`flow_counter` is the flow-counter and idle-timeout table of one match-action stage of a
programmable switch. It keeps a 32-bit byte count and a 20-bit packet count for each of
1,024 flows in SEC-DED protected two-port register files, does one read-modify-write per
core cycle with forwarding of results in flight, ages and scrubs entries with one sweeper
per bank, and sends overflow, read-and-clear, timeout, error and status records to the
host over one AXI4-Stream on the DMA clock. It is built flat in ASAP7 on an L-shaped
outline, with a glitch-free switch between a 1.125 GHz and a 750 MHz core clock.

![placed layout: banks along both legs of the L, the notch at the upper right](runs/flow_counter_placed.png)

## Status

The RTL is frozen at commit 5892a6f (see *RTL freeze* in the specification). The
layout is routed, filled and streamed to GDS. The sign-off command ran whole on it
at commit 358d1fa, in all three modes at SS, TT and FF, and gave **SIGNOFF PASS**
(the record run, whose figures are in `runs/signoff.csv`). The project's own
checks of skew, insertion, SLVT share, scan chains and switchover pass on the same
layout. `make signoff` from a clean checkout of 0a77ab7 rebuilt everything and gave
SIGNOFF PASS with the record check passing. Its scan flush then stopped on a placed
netlist that nothing had built. It now flushes the final netlist, and it passed in
that checkout. We do not call the block signed off yet, because one target of the
specification is open:

* Static IR drop is 1.42% per rail. It meets the 2% limit, but the specification
  gives the block 1% of the chip's 2%, since the top's drop adds to it
  (`signoff/pending`, row `ir_block_share`).

Still to come: the hand-off views (LEF, Liberty per corner, SPEF, SDC per mode), the
ECO stage, and fewer hold buffers on the scan links (about 7,900 cells, a quarter of
the layout). Figures below come from the runs named in the last column; `runs/`
has their records.

| target | limit | measured | run |
|---|---|---|---|
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | bench `workload`, 358d1fa |
| Full sweep at full load | <= 2,200 cycles | 2,035 cycles | bench `sweep_bound`, 358d1fa |
| Cells (estimate 50,000, NUM_BANKS 6 to 10) | <= 100,000 | 21,661 synthesized, 10 banks | sign-off, 358d1fa |
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +67 / +247 / +544 ps | sign-off, 358d1fa |
| Hold at SS / FF, every mode | >= 0 | +37 / +11 ps | sign-off, 358d1fa |
| clk_core skew, func_high and func_low | <= 80 ps | 24.9 ps | `make clock-check`, 358d1fa |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 251.1 / 250.1 ps | `make clock-check`, 358d1fa |
| clk_dma skew / insertion | <= 80 / 350 ps | 2.7 / 125.1 ps | `make clock-check`, 358d1fa |
| SLVT share of cells | <= 25% | 3.4% | `make slvt-share`, 358d1fa |
| Static IR drop per rail (block share) | <= 2% (1%) | 1.42% (open) | sign-off, 358d1fa |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 819, DMA chain of 71 | `make scan-shift`, 358d1fa |
| Switchover: shortest clk_core phase | >= 444 ps | 444 ps | `make switchover`, 358d1fa |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 3.99 cycles | `make switchover`, 358d1fa |
| Starting utilization of the L | 54% | 54.1% | `make floorplan-check`, 358d1fa |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | sign-off, 358d1fa |
| DRC / LVS | no class beyond a stock block's | pass / pass | sign-off, 358d1fa |
| Coverage, lines / branches | >= 90% | 100% / 99.4% | sign-off, 358d1fa |
| Mutants caught, all / control | >= 85% / 70% | 90% / 90% | sign-off, 358d1fa |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro's behavioural model |
| `tests/` | unit benches, reference-model tests, test inputs (`tests/cases/`) |
| `model/` | Python reference model, trace checker and the Murphi models |
| `constraints/` | SDC for `func_high`, `func_low`, `scan_shift` and the layout flow |
| `flow/` | floorplan, power grid, scan and placement scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and view generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `doc/` | specification, interface, design review, model checking and integration notes |
| `runs/` | runs table, run records and the layout picture |

## Building and testing

The tools are those of the `chip` machine: OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, the team tools listed
in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off and is needed for the tests. `build/` is the only output folder.

The test command, which CI runs (`.ci/run` installs the packages first):

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the unit benches, the
reference-model tests, synthesis, the layout flow through placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence proof of the placed netlist against the RTL, the
sign-off command's early constraint run on the placed layout, and the floorplan and
scan check.

Other targets: `make model` (the Murphi models, outside CI, needs the `rumur`
package), `make synth`, `make place`, `make equivalence`, `make early`.
