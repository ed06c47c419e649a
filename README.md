# Fenghuang-FCT flow counter table

`flow_counter` is the flow-counter and idle-timeout table of one match-action stage of a
programmable switch. It keeps a 32-bit byte count and a 20-bit packet count for each of
1,024 flows in SEC-DED protected two-port register files, does one read-modify-write per
core cycle with forwarding of results in flight, ages and scrubs entries with one sweeper
per bank, and sends overflow, read-and-clear, timeout, error and status records to the
host over one AXI4-Stream on the DMA clock. It is built flat in ASAP7 on an L-shaped
outline, with a glitch-free switch between a 1.125 GHz and a 750 MHz core clock.

![routed layout: ten register files along both legs of the L, the notch at the upper right, the clock tree on M5 and M6](runs/flow_counter_routed.png)

## Status

Release 1.0 is declared at commit 9997628, tagged `v1.0` (`doc/release_notes.rst`). The
RTL is frozen at commit 5892a6f (see *RTL freeze* in the specification). `make signoff`
from a clean checkout of 9997628 rebuilt everything in 47 min and gave SIGNOFF OPEN with
every figure within the record's tolerance, and all of the project's own checks passed
but the switchover on the final netlist (below).

The sign-off command ran whole on the layout of the flow at commit 26f3046, in all three
modes at SS, TT and FF (the record run, *Sign-off of the recovered layout* in `runs/`, committed with
its figures at ec99f07). Every check of the sign-off command passed except one goal, so
the verdict with `signoff/pending` in place is **SIGNOFF OPEN**, not PASS. Two items are
open, each a row of `signoff/pending`:

* **Die area.** The die is the box frozen at RTL freeze, 119.556 × 130.140 µm, whose
  area is 15,559.018 µm². The specification's goal allows at most 15,559 µm², that area
  rounded down, so the limit misstates the frozen outline by 0.018 µm². The outline is
  not changed to meet it.
* **Switchover on the final netlist.** With the layout's delays the shortest `clk_core`
  low phase is 428 ps at SS and 437 ps at FF, against 444 ps. It is as short in steady
  `clk_hi` running as around a switch. The clock path falls more slowly than it rises
  (the merge cell of the switch, 38 ps against 51 ps at SS), and the half period of
  `clk_hi`, 444.4 ps, leaves no room for it. The RTL runs and the netlist runs without
  delays give 444 ps, and the switch time and the reference-model check pass at every
  corner.

The block is therefore not signed off. The hand-off views are built from the same layout
by `make views`.

| target | limit | measured | run |
|---|---|---|---|
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | bench `workload`, record run, flow of 26f3046 |
| Full sweep at full load | <= 2,200 cycles | 2,035 cycles | bench `sweep_bound`, record run, flow of 26f3046 |
| Cells (estimate 50,000, NUM_BANKS 6 to 10) | <= 100,000 | 21,661 synthesized, 10 banks | record run, flow of 26f3046 |
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +79.5 / +321.0 / +751.3 ps | record run, flow of 26f3046 |
| Hold at SS / FF, every mode | >= 0 | +27.8 / +5.0 ps | record run, flow of 26f3046 |
| Hold-fix cells | project aim < 1,500 | 776 | `scripts/hold_cells.tcl`, record layout of 26f3046 |
| clk_core skew, func_high and func_low | <= 80 ps | 41.2 ps | `make clock-check`, record layout of 26f3046 |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 269.2 / 266.8 ps | `make clock-check`, record layout of 26f3046 |
| clk_dma skew / insertion | <= 80 / 350 ps | 1.5 / 127.6 ps | `make clock-check`, record layout of 26f3046 |
| SLVT share of cells | <= 25% | 2.1% | `make slvt-share`, record layout of 26f3046 |
| Static IR drop, VDD / VSS | <= 2% | 1.02% / 1.75% | record run, flow of 26f3046 |
| Power, func_high workload | none | 39.7 mW (macros 30.0, estimate) | record run, flow of 26f3046 |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 819, DMA chain of 71 | `make scan-shift`, record layout of 26f3046 |
| Switchover: shortest clk_core phase, RTL / netlist SS / netlist FF | >= 444 ps | 444 / 428 / 437 ps (open) | `make switchover-layout`, record layout of 26f3046 |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 4.09 cycles at most | `make switchover-layout`, record layout of 26f3046 |
| Die area (outline frozen at RTL freeze) | <= 15,559 µm² | 15,559.018 µm² (open) | record run, flow of 26f3046 |
| Starting utilization of the L | 54% | 54.1% | `make floorplan-check`, 358d1fa |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | record run, flow of 26f3046 |
| DRC / LVS | no class beyond a stock block's | pass / pass | record run, flow of 26f3046 |
| Coverage, lines / branches | >= 90% | 100% / 100% | record run, flow of 26f3046 |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | record run, flow of 26f3046 |

Macro paths, power and IR drop rest on the register file's typical-only view and are
estimates. The surviving mutants (2 and 99) and the reasons no bench test reaches them
are in the specification's *Verification* section. The records of every run that decided
something are in `runs/`, with the table in `runs/runs.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro's behavioural model |
| `tests/` | unit benches, system benches, reference-model tests, test inputs (`tests/cases/`) |
| `model/` | Python reference model, trace checker and the Murphi models |
| `constraints/` | SDC for `func_high`, `func_low`, `scan_shift` and the layout flow |
| `flow/` | floorplan, power grid, scan, clock tree, routing and ECO scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and the view generators |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | committed hand-off views: Liberty, SDC per mode, pin order, manifest |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `doc/` | specification, interface, design review, model checking, integration notes, release notes |
| `runs/` | runs table, run records, layout pictures and the switchover record |

## Building and testing

The tools are those of the `chip` machine: OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, the team tools listed
in [tools/README.rst](tools/README.rst), and the `signoff` command, which is the
project's sign-off and is needed for the tests. `build/` is the only output folder.

The test command, which CI runs (`.ci/run` installs the packages first):

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage checks, the
unit benches, the reference-model tests, synthesis, the layout flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence proof of the placed netlist against the
RTL, the sign-off command's early constraint run on the placed layout, and the floorplan
and scan check.

`make signoff` rebuilds everything from a clean checkout: synthesis, the layout through
routing and the ECO stage, the hand-off views, the whole sign-off run, and the project's
own checks (`clock-check`, `slvt-share`, `switchover-layout`, `four-state`,
`scan-shift`). It fails if any of them fails.

Other targets: `make views` (the hand-off views into `build/views/`), `make route`,
`make known-risks`, `make picture-routed`, `make model` (the Murphi models, outside CI,
needs the `rumur` package), `make synth`, `make place`, `make equivalence`, `make early`.
