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

Release 1.0.1 is declared at commit 7edd8bb, tagged `v1.0.1` (`doc/release_notes.rst`).
The block is signed off: `make signoff` from a clean checkout of 7edd8bb, with an empty
`build/` and HOME, rebuilt everything in 17 min 39 s and gave SIGNOFF PASS with every
figure within the record's tolerance, and all of the project's own checks passed. The RTL
was frozen at commit 5892a6f and changed once after the freeze, in the clock switch (see
*RTL freeze* in the specification).

The sign-off command ran whole on the layout of the flow at commit c112058, in all three
modes at SS, TT and FF (the record run, *Sign-off of release 1.0.1* in `runs/`), and gave
**SIGNOFF PASS** with `signoff/pending` empty. The project's own checks passed on the same
layout. Items that stay open are not sign-off failures:

* **Register file.** Paths into and out of the register files, their power and the IR
  drop rest on the kit's typical-only register-file view and are estimates.
* **clk_hi driver.** The switch passes every `clk_hi` phase on within 0.44 ps only for
  pin slews near those of the constraints' driver (14.9 ps rising, 13.6 ps falling at
  SS). The margin is 0.2 ps at SS and FF, and a falling slew 1 ps slower than that
  lengthens the high phase by about 0.25 ps (integration notes, *Clocks*).
* **Surviving mutants** 2 and 99 (specification, *Verification*).
* `scan_shift` has no Liberty model, and the notch rows' rails reach 22 nm into the
  notch, which the neighbour's halo must cover.

| target | limit | measured | run |
|---|---|---|---|
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | bench `workload`, record run, flow of c112058 |
| Full sweep at full load | <= 2,200 cycles | 2,035 cycles | bench `sweep_bound`, record run, flow of c112058 |
| Cells (estimate 50,000, NUM_BANKS 6 to 10) | <= 100,000 | 21,921 synthesized, 10 banks | record run, flow of c112058 |
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +37.4 / +336.2 / +336.8 ps | record run, flow of c112058 |
| Hold at FF, every mode | >= 0 | +4.9 ps | record run, flow of c112058 |
| Hold-fix cells | project aim < 1,500 | 553 | `scripts/hold_cells.tcl`, layout of c112058 |
| clk_core skew, func_high and func_low | <= 80 ps | 39.9 ps | `make clock-check`, layout of c112058 |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 249.6 / 255.8 ps | `make clock-check`, layout of c112058 |
| clk_dma skew / insertion | <= 80 / 350 ps | 1.6 / 129.5 ps | `make clock-check`, layout of c112058 |
| SLVT share of cells | <= 25% | 2.3% | `make slvt-share`, layout of c112058 |
| Static IR drop, VDD / VSS | <= 2% | 1.02% / 1.70% | record run, flow of c112058 |
| Power, func_high / func_low / scan_shift | none | 39.8 / 26.6 / 5.3 mW (register files estimated) | `make power-modes`, layout of c112058 |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 819, DMA chain of 71 | `make scan-shift`, layout of c112058 |
| Switchover: shortest clk_core phase, RTL / netlist SS / netlist FF | >= 444 ps | 444.4 / 444.2 / 444.2 ps | `make switchover-layout`, layout of c112058 |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 3.96 cycles at most | `make switchover-layout`, layout of c112058 |
| Die area (outline frozen at RTL freeze) | <= 15,560 µm² | 15,559.02 µm² | record run, flow of c112058 |
| Starting utilization of the L | 54% | 54.1% | `make floorplan-check`, 358d1fa |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | record run, flow of c112058 |
| DRC / LVS | no class beyond a stock block's | pass / pass | record run, flow of c112058 |
| Coverage, lines / branches | >= 90% | 100% / 100% | record run, flow of c112058 |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | record run, flow of c112058 |
| Abstract routed at a test top, R0 / MX / MY / R180 | no violation, no open | 11 nets each, 0 / 0 | `make views`, layout of c112058 |

The records of every run that decided something are in `runs/`, with the table in
`runs/runs.rst`.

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

Other targets: `make views` (the hand-off views into `build/views/`), `make power-modes`
(power in each mode from its own activity), `make switch-duty` (the clock switch's
rise and fall delays from the `clk_hi` pin), `make route`,
`make known-risks`, `make picture-routed`, `make model` (the Murphi models, outside CI,
needs the `rumur` package), `make synth`, `make place`, `make equivalence`, `make early`.
