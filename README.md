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

The block is built in five configurations, all from this repository by `make signoff`:

| configuration | release | commit | sign-off |
|---|---|---|---|
| `flow_counter_8bank`, eight-bank derivative in a smaller L | 1.4 | 74cd018 | SIGNOFF PASS |
| `flow_counter_1250_eco`, 1.25 GHz grade, record-path pace as a metal-only ECO | 1.3 | c5a7cda | SIGNOFF PASS |
| `flow_counter_1250`, 1.25 GHz grade | 1.2.1 | c7cda82 | SIGNOFF PASS |
| `flow_counter_eco`, counts-left bit as an ECO | 1.1 | 646b70f | SIGNOFF PASS |
| `flow_counter`, first hand-off | 1.0.1 | 7edd8bb | SIGNOFF PASS |

Release 1.4 (*Release notes*, *Release 1.4*) is an eight-bank derivative of the block,
`flow_counter_8bank`, with release 1.3's function at release 1.0.1's clocks, laid out anew
in a smaller L (*Layout of the eight-bank derivative* in `runs/`, planned in *Floorplan of
the eight-bank derivative*). Its hash puts one flow in every register-file entry, so two
macros and about 3,200 cells fall away. The die is 13,689.7 µm² against 15,559.0 µm²
(−12.0%), and `func_high` power 32.45 mW against 39.74 mW (−18.4%). The notch keeps the
neighbouring TCAM's size, and the match pins keep their places relative to its inner
corner. Its sources are the copy that make builds under `build/8bank/source` from the
locked sources, the release 1.1 patch, the RTL part of the grade's patch, the release 1.3
patch and `derivative_8bank/`.

![routed layout of release 1.4: eight register files, banks 4 to 7 stacked at the left edge of the head, the six spare clusters in green](runs/derivative_8bank_routed.png)

Release 1.2 of the grade (f166b8e) is superseded by release 1.2.1. Its sign-off stood open
on the bench's bound on the all-idle timeout drain, and release 1.2.1 removes the cause.

`make signoff` from a clean checkout of 74cd018, the release commit of 1.4, placed beside
the locked sources so that the lock check applied, with an empty `build/` and HOME,
rebuilt all five layouts, ran the five sign-off configurations and every one of the
project's own checks, and exited 0 in 106 min 32 s: SIGNOFF PASS on `flow_counter`,
`flow_counter_eco`, `flow_counter_1250`, `flow_counter_1250_eco` and `flow_counter_8bank`
(30, 31, 31, 31 and 30 checks, `lock` among them), each with its record figures repeated,
and every own check passed on each layout (*Release notes*, *Release 1.4*). Commits after
74cd018 change only documents.

`make signoff` from a clean checkout of c5a7cda, placed beside the locked sources so that
the lock check applied, with an empty `build/` and HOME, rebuilt all four layouts, ran the
four sign-off configurations and every one of the project's own checks, and exited 0 in
73 min 46 s: SIGNOFF PASS on `flow_counter`, `flow_counter_eco`, `flow_counter_1250` and
`flow_counter_1250_eco` (30, 31, 31 and 31 checks, `lock` among them), each with its
record figures repeated, and every own check passed on each layout (*Release notes*,
*Release 1.3*). Commits after c5a7cda change documents, add `make
grade-eco-released-bench`, and change nothing that `make signoff` builds.

`make signoff` from a clean checkout of c7cda82, with an empty `build/` and HOME, rebuilt
the three layouts of that time, ran their sign-off configurations and every one of the
project's own checks, and exited 0 in 83 min 31 s (*Release notes*, *Release 1.2.1*).

Release 1.3 (*Release notes*, *Release 1.3*) changes the grade's idle pass in metal only,
on the routed database of release 1.2.1, with 10 of its 252 spare cells. The pace frees a
row a cycle after the first 32 and waits while the timeout queue holds 25 records and the
stream moves, with a floor of one row every 16 cycles (*Record-path pace of release 1.3*
in `runs/`). With a host that reads and clears each flow as its timeout arrives, the last
timeout of the all-idle drain now comes 11.1 passes late at 800 ps and 12.4 at 888.9 ps,
within the bench's 16, where release 1.2.1 took 19.9 and 14.8. Only V1 to M4 change, and
every cell, the clock tree, the pins and the outline of release 1.2.1 stay
(*Metal-only ECO of release 1.3* in `runs/`, planned in *Plan of the release 1.3 metal-only
change*). The patch in `eco/release_1_3.patch` applies to a copy of the grade's sources,
and `eco/release_1_3` holds the layout scripts.

![routed layout of release 1.3: the ten spare cells used and the 29 rerouted nets highlighted](runs/grade_1250_eco_routed.png)

Release 1.2.1 is the 1.25 GHz grade: release 1.1's function with `clk_hi` at 800 ps,
synthesized and laid out anew in the slot of release 1.0.1, with 252 spare cells for
metal-only changes (*Layout of the 1.25 GHz grade* in `runs/`, planned in *Plan of the
1.25 GHz grade*). Its sources are the copy that make builds under `build/grade/source`
from the locked sources, the release 1.1 patch and `grade_1250/`. Release 1.2 kept release
1.1's idle sweep pass, and at 800 ps the timeout queue refused the same late rows in every
pass, so the last idle timeout came 19.8 passes late against the bench's 16 (*All-idle
timeout drain of the 1.25 GHz grade* in `runs/`). In release 1.2.1 the sweepers pace each
pass, one row every 3 core cycles after the first 32, below the stream's rate, and the
last timeout comes 9.9 passes late at 800 ps and at 888.9 ps. The bench is the released
one, unchanged, and the grade passes all of its sign-off runs at both clocks.

![routed layout of the 1.25 GHz grade: the register files in the slots of release 1.0.1, the seven clusters of spare cells in green](runs/grade_1250_routed.png)

Release 1.1 adds the counts-left bit to the idle-timeout record as a functional ECO on
the routed database of release 1.0.1, and release 1.0.1 is the first hand-off. Their RTL,
constraints, flow scripts, testbench and ECO scripts are locked, and make rebuilds their
databases unchanged. Their figures are in *Release notes*.

Items that stay open are not sign-off failures:

* **Release 1.1 with a host that clears.** With a host that sends a read-and-clear for
  each flow as its timeout arrives, release 1.1 does not drain the idle table within the
  bench's 16 passes at its own 1.125 GHz clock: the last idle flow timed out after 20.8
  passes on the final netlist of its layout (without delays) and on its RTL, and 96 of
  the 1,024 flows were still waiting at 16 passes (`make eco-drain-clears` at 4eb42d6).
  Releases 1.3 and 1.4 carry the fix.
* **Release 1.4's sign-off bench.** The twelve runs take the slow-sink run, which catches
  the floor mutant, in place of `sweep_bound`, whose pass-start spacing under load and
  single-requester grant are then checked only in `make derivative-timeout-drain` (R64).
  With eight banks `sweep_sink` traces three passes, and its owed-timeouts check holds
  with no margin. Two other mutant draws, run outside the sign-off, left five survivors.
  Three of them (5, 30 and 105) change what the ports show in some case, but within the
  bench's bounds or in cases that no run makes, and the tests that would catch them wait
  for a release that may change the bench (*Release notes*, *Release 1.4*).
* **Release 1.2.1's pace.** In release 1.2.1 the bench's corrected-count case fails for
  seeds that draw rows 58 to 61 (R41), and a host that reads and clears each flow makes
  the last timeout come 19.9 passes late at 800 ps and 14.8 at 888.9 ps (R47,
  `make grade-drain-clears` at bf383d2). Release 1.3 closes both (824 forced-row runs of
  the case pass, and the host-clears drain takes 11.1 and 12.4 passes).
* **Upstream rule of the grade.** The grade's 2,200-cycle sweep bound needs a free slot in
  every 16 consecutive cycles (R43). In release 1.3 it then holds at any sink rate, but
  free slots bunched at a pass start make passes late while the pace waits on the stream
  (R54, 8 of 19 passes late in the pace unit bench, the longest 2,263 cycles, measured
  only). At a `SWEEP_PERIOD` that is not a multiple of 32 a short stream window can let
  rows 32 to 34 be refused with a slow sink (R57).
* **Release 1.3's sign-off bench.** The sign-off takes twelve bench runs at most, so
  release 1.3's takes `host_clears` in place of `random` seed 2, whose clock switch the
  host-clears run now makes, and the slow-sink run that catches mutant 19 (the floor held
  off) runs in `make grade-eco-timeout-drain` only. The frozen check counts the new V1
  vias on M1, so the changed nets are exceptions of its M1 item, and the GDS comparison
  shows the M1 drawing unchanged.
* **Register file.** Paths into and out of the register files, their power and the IR
  drop rest on the kit's typical-only register-file view and are estimates. In the grade
  the worst setup path (+36.0 ps) and the worst hold path (+7.8 ps) both touch a register
  file, and VSS keeps 0.14 points of IR drop to the limit. In release 1.4 the worst setup
  path (+103.1 ps) reads a register file.
* **clk_hi driver.** The switch passes every `clk_hi` phase on within 0.44 ps only for
  pin slews near those of the constraints' driver (14.9 ps rising, 13.6 ps falling at
  SS). The margin is 0.2 ps at SS and FF (integration notes, *Clocks*). In the grade the
  shortest phase on the final netlist is 399.7 ps against 399.6 ps, and in release 1.4
  444.2 ps against 444 ps.
* **Surviving mutants** 2 and 99, in release 1.0.1, in the patched copy and in the grade
  (101 in release 1.3's draw, 1 and 100 in release 1.4's), and 19 in release 1.3
  (specification, *Verification*).
* **Counts-left checks.** The random runs accept either value of the bit when a flow's
  counts changed while its visit could have been taking place, and the trace checker,
  which has no `record_tready` timing, accepts either value more often.
* `scan_shift` has no Liberty model, and the notch rows' rails reach 22 nm into the
  notch, which the neighbour's halo must cover.

Targets of the 1.25 GHz grade. The figures come from the record run of
`flow_counter_1250` (commit a3f9547, its layout built by the flow from the sources of
2f224ea, its figures in `runs/signoff.csv` from 9736961) and from the grade's own checks
on that layout (`make grade-*` targets at 2f224ea to a3f9547, `make grade-power` with all
three modes and `make grade-unit` at 9736961 to e9a2d73).
The clean-checkout `make signoff` of c7cda82 rebuilt the same layout byte for byte and
repeated every sign-off figure and every own-check figure of the table.

| target | limit | grade | run |
|---|---|---|---|
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +36.0 / +275.6 / +294.7 ps | record run |
| Hold at SS and FF, every mode | >= 0 | +7.8 ps (FF) | record run |
| clk_hi period and uncertainty, func_high | 800 ps, 24 ps | as limited | record run, `sdc` |
| match_* input delay, func_high / func_low | 320 / 533 ps | as limited | record run, `sdc` |
| clk_core skew, func_high / func_low | <= 80 ps | 35.2 / 35.2 ps | `make grade-clock-check` |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 255.6 / 260.0 ps | `make grade-clock-check` |
| clk_dma skew / insertion | <= 80 / 350 ps | 1.9 / 125.7 ps | `make grade-clock-check` |
| SLVT share of cells | <= 25% | 3.0% | `make grade-slvt-share` |
| Static IR drop, VDD / VSS | <= 2% | 1.13% / 1.86% | record run |
| Power, func_high at TT | none | 44.55 mW over the workload run (register files estimated) | record run, `make grade-power` |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 827, DMA chain of 71 | `make grade-scan-shift` |
| Switchover: shortest clk_core phase, RTL / netlist SS / netlist FF | >= 399.6 ps | 400.0 / 399.8 / 399.7 ps | `make grade-switchover-layout` |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 4.15 cycles at most | `make grade-switchover-layout` |
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | workload run of the record run |
| Full sweep at full load | <= 2,200 cycles | 2,035 cycles | bench `sweep_bound`, record run |
| All-idle timeout drain, at 800 / 888.9 ps | <= 16 passes (bench) | 9.9 / 9.9 passes | workload run of the record run, `make grade-timeout-drain` |
| Bench at 888.9 ps | every sign-off run | 15 of 15 pass | `make grade-timeout-drain` |
| Cells | <= 100,000 | 22,309 synthesized, 252 spares | record run |
| Die area, in the slot of release 1.0.1 | <= 15,560 µm² | 15,559.02 µm² | record run, `[frozen]` outline |
| Outline, pins, pin order and edges | those of 1.0.1 | unchanged | record run, `[frozen]`; `make grade-views` |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | record run |
| DRC / LVS | no class beyond a stock block's | pass / pass | record run |
| Coverage, lines / branches | >= 90% | 100% / 100% | record run |
| Mutants, all / control | >= 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | record run |
| Spare cells | about 1% of the cells | 252 in 7 clusters | `make grade-floorplan-check` |
| Four-state run | pass | 26 passed | `make grade-four-state` |

Targets of release 1.3. The sign-off figures come from the record run of
`flow_counter_1250_eco` on the sources of c221993 (figures in `runs/signoff.csv` from
f590f96), and the own checks from `make grade-eco-*` on the same layout at 86c313c.

| target | limit | release 1.3 | run |
|---|---|---|---|
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +36.0 / +275.5 / +294.7 ps | record run |
| Hold at SS and FF, every mode | >= 0 | +7.8 ps (FF) | record run |
| Paths of the change, setup at SS / hold at FF | >= 0 | +261.6 / +63.2 ps | `make grade-eco-paths` |
| clk_core skew, func_high / func_low | <= 80 ps | 35.2 / 35.2 ps | `make grade-eco-clock-check` |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 255.6 / 260.0 ps | `make grade-eco-clock-check` |
| clk_dma skew / insertion | <= 80 / 350 ps | 1.9 / 125.7 ps | `make grade-eco-clock-check` |
| SLVT share of cells | <= 25% | 3.0% | `make grade-eco-slvt-share` |
| Static IR drop, VDD / VSS | <= 2% | 1.13% / 1.86% | record run |
| Power, func_high at TT | none | 44.47 mW over the workload run (register files estimated) | record run, `make grade-eco-power` |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 827, DMA chain of 71 | `make grade-eco-scan-shift` |
| Switchover: shortest clk_core phase, netlist SS / FF | >= 399.6 ps | 399.8 / 399.7 ps | `make grade-eco-switchover-layout` |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 4.15 cycles at most | `make grade-eco-switchover-layout` |
| Host-clears drain, at 800 / 888.9 ps | <= 16 passes | 11.4 (record run) / 12.4 passes; 11.1 at 800 ps in the make target | record run goal, `make grade-eco-timeout-drain` |
| All-idle drain, at 800 / 888.9 ps | <= 16 passes | 9.9 / 9.9 passes | `make grade-eco-timeout-drain`, `make grade-eco-released-bench` |
| Released bench, unchanged, at 800 and 888.9 ps | its 15 sign-off runs | 15 of 15 at each clock | `make grade-eco-released-bench` (added at 07eba65, after the release commit) |
| Bench runs at 800 and 888.9 ps | every run | 23 of 23 at each clock | `make grade-eco-timeout-drain` |
| Pass under the upstream rule, any sink | <= 2,200 cycles | 2,055 (800 ps) / 2,048 (888.9 ps) | `sweep_sink` runs, `make grade-eco-unit` |
| Corrected-count case, every row | pass | rows 0 to 102 at seeds 1 to 4, both clocks | *Record-path pace of release 1.3* |
| Update rate / full sweep at full load | >= 93.75% / <= 2,200 cycles | 93.75% / 2,035 cycles | record run |
| Cells added / removed / moved / resized | 0 | 0 / 0 / 0 / 0 | record run, `frozen` |
| Nets rerouted | <= 42 (plan 28) | 29 | record run, `frozen` |
| Base layers, clock tree, pins, pin order, outline; M1 and V4 to M9 | unchanged | unchanged, M1 through its exception for the changed nets' V1 vias | record run, `frozen`; `make grade-eco-masks` |
| Masks changed | fewest | V1, M2, V2, M3, V3, M4 | `make grade-eco-masks` |
| Spare cells used / left | by cluster | 10 / 242 | `make grade-eco-floorplan-check` |
| Coverage, lines / branches | >= 90% | 100% / 100% | record run |
| Mutants, all / control | >= 85% / 70% | 93.3% / 95% (28 of 30, 19 of 20) | record run |
| Four-state run | pass | 26 passed | `make grade-eco-four-state` |

The records of every run that decided something are in `runs/`, with the table in
`runs/runs.rst`.

Targets of release 1.4. The sign-off figures come from the record run of
`flow_counter_8bank` on the sources of 7c687fc (figures in `runs/signoff.csv` from
2452051), and the own checks from `make derivative-checks` on the same layout at 2452051.
Release 1.0.1's figures for comparison are in *Layout of the eight-bank derivative*.

| target | limit | release 1.4 | run |
|---|---|---|---|
| Die area (bounding box) | <= 13,800 µm² (goal) | 13,689.7 µm², 12.0% below release 1.0.1 | record run, `goals` |
| L area (die less notch) | as small as the rules allow | 11,252.2 µm², 14.2% below release 1.0.1's 13,121.5 | *Floorplan of the eight-bank derivative* |
| Power, func_high at TT over the workload | <= 34.0 mW (goal) | 32.45 mW (register files estimated) | record run, `goals` |
| Power, func_low / scan_shift at TT | measured | 21.73 / 4.47 mW | `make derivative-power` |
| Setup at SS, func_high / func_low / scan_shift | >= 0 | +103.1 / +235.6 / +335.3 ps | record run |
| Hold at SS and FF, every mode | >= 0 | +5.5 ps (FF), +28.1 ps (SS) | record run |
| Port budgets, uncertainties, 5% OCV | those of release 1.0.1 | as limited | record run, `sdc`, `clocks` |
| clk_core skew, func_high / func_low | <= 80 ps | 36.6 / 36.6 ps | `make derivative-clock-check` |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 258.6 / 261.5 ps | `make derivative-clock-check` |
| clk_dma skew / insertion | <= 80 / 350 ps | 3.7 / 128.9 ps | `make derivative-clock-check` |
| SLVT share of cells | <= 25% | 3.7% | `make derivative-slvt-share` |
| Static IR drop, VDD / VSS | <= 2% | 0.87% / 1.61% | record run, feed points held by `make derivative-ir-sources` |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core chains of <= 740, DMA chain of 71 | `make derivative-scan-shift` |
| Switchover: shortest clk_core phase, netlist SS / FF | >= 444 ps | 444.2 / 444.2 ps | `make derivative-switchover-layout` |
| Switchover: time to the new clock | <= 16 clk_lo cycles | 3.80 cycles at most | `make derivative-switchover-layout` |
| Update rate at full load, one free slot in 16 | >= 93.75% | 93.75% | record run |
| Full sweep at full load | <= 2,200 cycles | 2,048 cycles (slow sink), 2,033 (`sweep_bound`) | record run, `make derivative-timeout-drain` |
| All-idle / host-clears drain at 888.9 ps | <= 16 passes (bench) | 7.9 / 9.1 passes; 8.5 host clears in the record run (goal) | `make derivative-timeout-drain`, record run |
| Pass with the sink full, half, slow, stalled, in DMA reset | <= 2,200 cycles | 2,048 loaded, <= 1,567 at zero load | `make derivative-timeout-drain` |
| Timeout queue peak | measured | 29 of 32 in the drain | `make derivative-drain-figures` |
| Cells | <= 100,000 | 19,008 synthesized, 216 spares | record run |
| Routing layers | M1 to M7 | M2 to M7, 0 violations | record run |
| DRC / LVS | no class beyond a stock block's | pass / pass | record run |
| Coverage, lines / branches | >= 90% | 100% / 100% | record run |
| Mutants, all / control | >= 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20) | record run |
| Spare cells | about 1% of the cells | 216 in 6 clusters, none used | `make derivative-spares` |
| Floorplan and notch of fixed size | plan | pass, fails on a notch 1 µm narrower | `make derivative-floorplan-check` |
| Four-state run | pass | 26 passed | `make derivative-four-state` |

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
| `eco/` | the release 1.1 ECO (RTL and test patch, register list, cone copy and layout stages), and the release 1.3 metal-only ECO of the grade (`eco/release_1_3.patch` with the RTL and test changes, `eco/release_1_3/` with the spare-cell, routing, splice and load scripts, `eco/tests/` with the pace bench) |
| `grade_1250/` | the 1.25 GHz grade: its patch of the RTL (the sweep pace), constraints, flow settings and design description, its spare-cell and placement hooks, its ECO margin and its pace bench (`grade_1250/tests/`) |
| `derivative_8bank/` | the eight-bank derivative (release 1.4): its patch (eight banks in the RTL, bench, model and tests, the sign-off run list, the outline with a notch of fixed size and stacked head pairs, the spare clusters) and its ECO margin |
| `views/` | committed hand-off views of release 1.0.1 (Liberty, SDC per mode, pin order, manifest), of release 1.1 in `views/release_1_1`, of the grade in `views/release_1_2_1`, of release 1.3 in `views/release_1_3` and of the derivative in `views/release_1_4` |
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
benches of the patched release 1.1 copy (`make eco-check`), synthesis, the layout flow
through placement (which stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence proof of the placed
netlist against the RTL, the sign-off command's early constraint run on the placed layout,
and the floorplan and scan check. For the grade, `make grade-ci` adds its design and bench
checks at 800 ps, its unit benches and the pace bench, and its synthesis, placement,
equivalence proof, early run and floorplan check. `make grade-eco-check` adds the release
1.3 pace bench and the design and bench checks of the release 1.3 copy. For the
derivative, `make derivative-ci` adds the design and bench checks, model tests, unit
benches and pace bench of its copy, and its synthesis, placement, equivalence proof, early
run and floorplan check.

`make signoff` rebuilds everything from a clean checkout, in five configurations:

| configuration | built by | own checks |
|---|---|---|
| `flow_counter` (release 1.0.1) | synthesis, layout through routing and the post-route ECO stage (`make route`), `make views` | `clock-check`, `slvt-share`, `switchover-layout`, `four-state`, `scan-shift` |
| `flow_counter_eco` (release 1.1) | the ECO on release 1.0.1's database (`make eco-layout`), `make eco-views` | `make eco-checks`, which adds `func_high` power |
| `flow_counter_1250` (release 1.2.1) | the grade's synthesis and layout (`make grade-route`), `make grade-views` | `make grade-checks` (with the timeout drain and the bench at 888.9 ps), `make grade-floorplan-check` |
| `flow_counter_1250_eco` (release 1.3) | the metal-only ECO on the grade's database (`make grade-eco-layout`), `make grade-eco-views` | `make grade-eco-checks` (with the bench at both clocks, the floorplan and spare cells, and the masks) |
| `flow_counter_8bank` (release 1.4) | the derivative's synthesis and layout (`make derivative-route`), `make derivative-views` | `make derivative-checks` (with power in every mode, the drains, the floorplan, the feed points and the spare cells) |

It runs the whole sign-off of each configuration and every own check, each whatever the
others gave, and fails if any of them fails.

Other targets:

* hand-off views into `build/`: `make views`, `make eco-views`, `make grade-views`,
  `make grade-eco-views`, `make derivative-views`
* layout pictures: `make picture-routed`, `make eco-picture`, `make grade-picture`,
  `make grade-eco-picture`, `make derivative-picture`
* drains: `make grade-drain-figures` and `make grade-drain-clears` (the grade's drain pass
  by pass, and with a host that clears each flow on its timeout), `make eco-drain-clears`
  (the same host on release 1.1's final netlist and RTL), `make derivative-drain-figures`
  (the derivative's drain pass by pass, with the timeout queue's peak)
* release 1.3: `make grade-eco-paths`, `make grade-eco-masks`, `make
  grade-eco-released-bench`
* `make power-modes` (power in each mode from its own activity), `make switch-duty` (the
  clock switch's rise and fall delays from the `clk_hi` pin), `make known-risks`, `make
  grade-known-risks`, `make model` (the Murphi models, outside CI, needs the `rumur`
  package), `make synth`, `make place`, `make route`, `make equivalence`, `make early`
