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

Release 1.1 is declared at commit 646b70f, tagged `v1.1` (`doc/release_notes.rst`). It
adds the counts-left bit to the idle-timeout record (payload bit 3, *Interface*, section
*Records*) as a functional ECO on the routed database of release 1.0.1. Release 1.1 is
signed off: `make signoff` from a clean checkout of 646b70f, with an empty `build/` and
HOME, rebuilt release 1.0.1 and then the ECO in 49 min 28 s, and gave SIGNOFF PASS on both
sign-off configurations (`flow_counter` and `flow_counter_eco`), with every figure within
the record's tolerance, and every one of the project's own checks passed on both layouts.

Release 1.0.1 (tag `v1.0.1`, commit 7edd8bb) is still built and signed off by the same
run: its RTL, constraints and flow scripts are locked, and make rebuilds its database
unchanged. The ECO keeps them as they are: its RTL and test changes are the patch
`eco/release_1_1.patch`, which make applies to a copy under `build/eco/source`, and its
layout stages are the scripts in `eco/` (*ECO of release 1.1* in `runs/`, planned in
*Plan of the release 1.1 ECO*).

Items that stay open are not sign-off failures:

* **Register file.** Paths into and out of the register files, their power and the IR
  drop rest on the kit's typical-only register-file view and are estimates.
* **clk_hi driver.** The switch passes every `clk_hi` phase on within 0.44 ps only for
  pin slews near those of the constraints' driver (14.9 ps rising, 13.6 ps falling at
  SS). The margin is 0.2 ps at SS and FF (integration notes, *Clocks*).
* **Surviving mutants** 2 and 99, in release 1.0.1 and in the patched copy
  (specification, *Verification*).
* **Counts-left checks.** The random runs accept either value of the bit when a flow's
  counts changed while its visit could have been taking place, and the trace checker,
  which has no `record_tready` timing, accepts either value more often.
* `scan_shift` has no Liberty model, and the notch rows' rails reach 22 nm into the
  notch, which the neighbour's halo must cover.

The figures of release 1.1 come from the record run of `flow_counter_eco` on the ECO
layout (ECO scripts of 20e1c6a on the flow of 7edd8bb), and from `make eco-checks` on the
same layout at commit 446ccdc. The clean-checkout `make signoff` of 646b70f rebuilt that
layout byte for byte and repeated every figure. Those of release 1.0.1 come from its record
run (flow of c112058) and are in `doc/release_notes.rst`.

| target | limit | release 1.1 | release 1.0.1 | run of the 1.1 figure |
|---|---|---|---|---|
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | 93.75% | bench `workload`, record run of the ECO |
| Full sweep at full load | <= 2,200 cycles | 2,035 cycles | 2,035 cycles | bench `sweep_bound`, record run of the ECO |
| Cells (estimate 50,000, NUM_BANKS 6 to 10) | <= 100,000 | 21,860 synthesized, 10 banks | 21,921 | record run of the ECO |
| ECO cells moved / added / removed | 0 / <= 765 / <= 22 (ECO plan) | 0 / 477 / 15 | - | record run of the ECO, `[frozen]` |
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +28.2 / +336.1 / +336.8 ps | +37.4 / +336.2 / +336.8 ps | record run of the ECO |
| Hold at FF, every mode | >= 0 | +5.0 ps | +4.9 ps | record run of the ECO |
| clk_core skew, func_high / func_low | <= 80 ps | 39.9 / 40.0 ps | 39.9 / 39.9 ps | `make eco-clock-check` |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 249.8 / 256.0 ps | 249.6 / 255.8 ps | `make eco-clock-check` |
| clk_dma skew / insertion | <= 80 / 350 ps | 1.5 / 129.5 ps | 1.6 / 129.5 ps | `make eco-clock-check` |
| SLVT share of cells | <= 25% | 2.2% | 2.3% | `make eco-slvt-share` |
| Static IR drop, VDD / VSS | <= 2% | 1.02% / 1.70% | 1.02% / 1.70% | record run of the ECO |
| Power, func_high at TT | none | 39.8 mW (register files estimated) | 39.8 mW | `make eco-power` |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 841, DMA chain of 71 | <= 819, 71 | `make eco-scan-shift` |
| Switchover: shortest clk_core phase, RTL / netlist SS / netlist FF | >= 444 ps | 444.4 / 444.2 / 444.2 ps | 444.4 / 444.2 / 444.2 ps | `make eco-switchover-layout` |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 3.96 cycles at most | 3.96 cycles | `make eco-switchover-layout` |
| Four-state run: no control output unknown after reset | pass | 26 passed | 26 passed | `make eco-four-state` |
| Die area (outline frozen at RTL freeze) | <= 15,560 µm² | 15,559.02 µm² | 15,559.02 µm² | record run of the ECO |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | same | record run of the ECO |
| DRC / LVS | no class beyond a stock block's | pass / pass | pass / pass | record run of the ECO |
| Coverage, lines / branches | >= 90% | 100% / 100% | 100% / 100% | record run of the ECO |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | record run of the ECO |
| Pins and pin order | unchanged from 1.0.1 | unchanged | - | `make eco-views`, `[frozen]` pins and pin_order |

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
| `eco/` | the release 1.1 ECO: RTL and test patch, register list, cone copy and layout stages |
| `views/` | committed hand-off views of release 1.0.1 (Liberty, SDC per mode, pin order, manifest), and of release 1.1 in `views/release_1_1` |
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
unit benches, the reference-model tests, the design and bench checks, model tests and unit
benches of the patched release 1.1 copy (`make eco-check`), synthesis, the layout flow through placement
(which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply), the equivalence proof of the placed netlist against the
RTL, the sign-off command's early constraint run on the placed layout, and the floorplan
and scan check.

`make signoff` rebuilds everything from a clean checkout: synthesis, the layout of
release 1.0.1 through routing and its post-route ECO stage, the release 1.1 ECO on that
database (`make eco-layout`), the hand-off views of both releases, the whole sign-off run
of each configuration, and the project's own checks on both layouts (`clock-check`,
`slvt-share`, `switchover-layout`, `four-state`, `scan-shift`, and `make eco-checks`,
which adds `func_high` power). It fails if any of them fails.

Other targets: `make views` (the hand-off views into `build/views/`), `make eco-views`
(those of release 1.1 into `build/eco/views/`), `make eco-picture`, `make power-modes`
(power in each mode from its own activity), `make switch-duty` (the clock switch's
rise and fall delays from the `clk_hi` pin), `make route`,
`make known-risks`, `make picture-routed`, `make model` (the Murphi models, outside CI,
needs the `rumur` package), `make synth`, `make place`, `make equivalence`, `make early`.
