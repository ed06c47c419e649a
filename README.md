# Fenghuang-FCT flow counter table

`flow_counter` is the flow-counter and idle-timeout table of one match-action stage of a
programmable switch. It keeps a 32-bit byte count and a 20-bit packet count for each of
1,024 flows in SEC-DED protected two-port register files, does one read-modify-write per
core cycle with forwarding of results in flight, ages and scrubs entries with one sweeper
per bank, and sends overflow, read-and-clear, timeout, error and status records to the
host over one AXI4-Stream on the DMA clock. It is built flat in ASAP7 on an L-shaped
outline, with a glitch-free switch between a 1.125 GHz and a 750 MHz core clock. Later
releases change it by ECO on a routed database, run it at 1.25 GHz, or lay it out anew
with eight banks in a smaller L.

![routed layout of release 1.4.1: eight register files, banks 4 to 7 stacked at the left edge of the head, the six spare clusters in green](runs/derivative_8bank_routed.png)

## Status

| configuration | release | release commit | sign-off |
|---|---|---|---|
| `flow_counter_8bank_lp`, release 1.4.1 with clock gating, in its slot | 1.5.1 | 4c95de8 | SIGNOFF PASS |
| `flow_counter_8bank`, eight-bank derivative in a smaller L | 1.4.1 | 4c95de8 | SIGNOFF PASS |
| `flow_counter_1250_eco`, 1.25 GHz grade, record-path pace as a metal-only ECO | 1.3.1 | 4c95de8 | SIGNOFF PASS |
| `flow_counter_1250`, 1.25 GHz grade | 1.2.2 | 4c95de8 | SIGNOFF PASS |
| `flow_counter_eco`, counts-left bit as an ECO | 1.1.1 | 4c95de8 | SIGNOFF PASS |
| `flow_counter`, first hand-off | 1.0.2 | 4c95de8 | SIGNOFF PASS |

Releases 1.0.2 to 1.5.1 lay out all six configurations again with the clocks,
`rate_select`, the resets and scan on the long outer edge of the L (the left edge) and the
record stream on the far outer edge (the bottom edge), as the requirements ask. They
replace releases 1.0.1 to 1.5, whose clock group was on the bottom edge (*Release notes*,
*Releases 1.0.2, 1.1.1, 1.2.2, 1.3.1, 1.4.1 and 1.5.1*, and *Pin sides of every layout* in
`runs/`). Nothing changed at the ports, in function, clocks, modes or outline. The hand-off
views in `views/` and the switchover records in `runs/` are those of the new layouts.

Each configuration was signed off by its record run on the layout that the release commit
builds (figures in `runs/signoff.csv`). The release run, `make signoff` from a clean
checkout of 4c95de8 with an empty `build/` and `HOME`, exited 0 in 156 minutes: all six
configurations SIGNOFF PASS, every own check passed, and the six layouts came out byte for
byte those of the record runs (*Release notes*, *Release run* of releases 1.0.2 to 1.5.1).
The sources of releases 1.0.1 and 1.1 are locked, and
make rebuilds the databases of the current releases unchanged.

## Targets

Releases 1.2.2 and 1.3.1 run `clk_hi` at 800 ps, the others at 888.9 ps. Timing and clock
figures are at SS unless noted, and power at TT. A dash marks a figure that is not
recorded for that release, or a target that it does not have.

A drain is counted in passes of 2,200 core cycles (`SWEEP_PERIOD` at reset), from the
core edge that takes the last update to the first of the testbench's checks, made every
200 core cycles, that finds the timeout word of every idle flow accepted on the stream. A
figure therefore lies up to 0.09 pass above the last acceptance. In the workload run, and
in the host-clears runs of releases 1.1 and 1.2.1, the last update falls 639 core cycles
after a pass start (638 at 800 ps), and in the clock-set runs of `make eco-drain-clocks`
and `make lp-drain-clocks` 1,086 cycles after one. The host-clears run from release 1.3
loads until every flow holds an entry, and the phase of the pass at which its load ends is
not recorded. The drains of releases 1.0.2, 1.1.1, 1.4.1 and 1.5.1 are the worst over those
clock sets, with `clk_hi` and `clk_dma` off nominal within their tolerance, from the runs that
landed in e8ac569 (run record *Drain over clock phases and ratios*); those of 1.4.1 are
release 1.5's, whose ports behave cycle for cycle alike (`make lp-lockstep`). The
grade's are at the bench's own clocks, and a record run's at the sign-off's. The drains are
figures of the RTL, which the new releases did not change.

| target | limit | 1.0.2 | 1.1.1 | 1.2.2 | 1.3.1 | 1.4.1 | 1.5.1 |
|---|---|---|---|---|---|---|---|
| Setup, func_high / func_low / scan_shift | >= 0 | +59.0 / +261.4 / +336.6 ps | +25.7 / +261.4 / +336.6 ps | +36.1 / +294.8 / +294.8 ps | +36.2 / +294.8 / +294.8 ps | +127.6 / +254.2 / +335.8 ps | +106.1 / +211.7 / +336.6 ps |
| Hold at FF, every mode | >= 0 | +3.9 ps | +4.0 ps | +7.8 ps | +7.8 ps | +7.5 ps | +3.8 ps |
| clk_core skew, func_high / func_low | <= 80 ps | 40.5 / 40.5 ps | 40.9 / 40.9 ps | 31.8 / 31.8 ps | 31.8 / 31.8 ps | 32.6 / 32.6 ps | 44.6 / 44.6 ps |
| clk_core insertion from the pin, func_high / func_low | <= 380 ps | 260.9 / 265.1 ps | 261.5 / 265.7 ps | 256.2 / 259.8 ps | 256.2 / 259.8 ps | 248.8 / 257.6 ps | 273.4 / 276.1 ps |
| clk_dma skew / insertion | <= 80 / 350 ps | 4.0 / 133.8 ps | 4.0 / 133.9 ps | 1.1 / 120.7 ps | 1.1 / 120.7 ps | 1.6 / 126.1 ps | 1.8 / 124.9 ps |
| SLVT share of cells | <= 25% | 3.9% | 3.8% | 2.4% | 2.4% | 3.3% | 2.5% |
| Static IR drop, VDD / VSS | <= 2% | 1.11% / 1.73% | 1.11% / 1.73% | 1.13% / 1.94% | 1.13% / 1.94% | 1.41% / 1.61% | 0.97% / 1.99% |
| Power, func_high workload (register files estimated) | none (goals: 1.4.1 <= 34.0 mW, 1.5.1 <= 31.0 mW) | 39.80 mW | 39.83 mW | 44.53 mW | 44.45 mW | 32.63 mW | 28.38 mW |
| Die area | <= 15,560 µm² (1.4.1 goal <= 13,800 µm², 1.4.1 and 1.5.1 <= 13,690 µm² locked) | 15,559.02 µm² | 15,559.02 µm² | 15,559.02 µm² | 15,559.02 µm² | 13,689.7 µm² | 13,689.7 µm² |
| Cells | <= 100,000 | 21,921 synthesized | 21,860 synthesized | 22,309 synthesized, 252 spares | those of 1.2.2, 10 spares used | 19,008 synthesized, 216 spares | 18,178 synthesized, 216 spares |
| ECO change | the ECO's goals | - | 495 cells added (<= 765), 16 removed (<= 22), 0 moved | - | 0 cells changed, 29 nets rerouted (<= 42), new wires on V1 to M4 | - | - |
| Scan chains, flushed in the final netlist | <= 1,000 flops, DMA apart | 8 core of <= 819, DMA 71 | 8 core of <= 837, DMA 71 | 8 core of <= 827, DMA 71 | 8 core of <= 827, DMA 71 | 8 core of <= 740, DMA 71 | 8 core of <= 740, DMA 71 |
| Switchover, shortest clk_core phase on the netlist, SS / FF | >= 444 ps (399.6 ps at 800 ps) | 444.2 / 444.2 ps | 444.2 / 444.2 ps | 399.8 / 399.7 ps | 399.8 / 399.7 ps | 444.3 / 444.1 ps | 444.2 / 444.2 ps |
| Switchover, time to the new clock | <= 16 clk_lo cycles | 3.96 | 3.96 | 4.15 | 4.15 | 3.80 | 3.80 |
| Update rate / full sweep at full load | >= 93.75% / <= 2,200 cycles | 93.75% / 2,035 | 93.75% / 2,035 | 93.75% / 2,035 | 93.75% / 2,035 | 93.75% / 2,048 | 93.75% / 2,048 |
| All-idle timeout drain | <= 16 passes (bench) | 19.6 passes (miss) | 19.6 passes (miss) | 9.9 passes at 800 and 888.9 ps | 9.9 passes at 800 and 888.9 ps | 7.9 passes | 7.9 passes |
| Host-clears drain | <= 16 passes | 22.6 passes (miss) | 22.6 passes (miss) | 19.9 / 14.8 passes at 800 / 888.9 ps | 11.4 (record run) / 12.4 passes at 800 / 888.9 ps | 10.1 passes, 8.5 in the record run | 10.1 passes, 8.5 in the record run |
| Routing, DRC / LVS | M1 to M7, no class beyond a stock block's | 0 violations, pass / pass | 0 violations, pass / pass | 0 violations, pass / pass | 0 violations, pass / pass | 0 violations, pass / pass | 0 violations, pass / pass |
| Coverage, lines / branches | >= 90% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 100% | 100% / 99.4% |
| Mutants caught, all / control | >= 85% / 70% | 96.7% / 95% | 96.7% / 95% | 96.7% / 95% | 93.3% / 95% | 96.7% / 95% | 100% / 95% |
| Four-state run | pass | 26 passed | 26 passed | 26 passed | 26 passed | 26 passed | 26 passed |

The runs behind each column:

* Sign-off figures (setup, hold, IR drop, power, cells, ECO change, update rate and sweep,
  the record runs' host-clears drains, routing, coverage, mutants): the record run of each
  configuration (`signoff run signoff/NAME.toml --record`), `flow_counter` and
  `flow_counter_eco` at 1dba441 and the other four at 4c95de8, on the layouts that
  4c95de8 builds (*Pin sides of every layout* in `runs/`, figures in `runs/signoff.csv`).
* Clock, SLVT, chains and four-state figures: the own checks on the same layouts, `make
  clock-check slvt-share four-state scan-shift floorplan-check power-modes` and `make
  eco-checks`, `grade-checks`, `grade-eco-checks` and `lp-checks` at 1dba441, and `make
  derivative-checks` at e6f00d3. The switchover figures are the records in `runs/`
  (`make switchover-layout` and its `eco-`, `grade-`, `grade-eco-`, `derivative-` and
  `lp-` forms).
* Drains: releases 1.0.2 and 1.1.1 give the worst of `make eco-drain-clocks` over its
  clock sets, whose load ends about 1,086 core cycles after a pass start (*Drain over
  clock phases and ratios* in `runs/`). The grade's all-idle drain comes from `make
  grade-checks` at 1dba441, its host-clears drain from `make grade-drain-clears` at
  bf383d2, and the drains of releases 1.3.1 to 1.5.1 from their own check targets as in
  their release notes.

*Release notes* give each release's full table with the run of every row. The records of
every run that decided something are in `runs/`, with the table in `runs/runs.rst`.

## Open items

None of these is a sign-off failure. *Release notes* give the details under each release.

* Releases 1.0.2 to 1.5.1. The worst functional hold end of releases 1.2.2, 1.3.1 and
  1.5.1 is `scan_in[8]`, the DMA chain's input (+7.8 ps and +3.8 ps). The layout flow times
  every chain on `scan_clk`, and only release 1.4.1's ECO adds the functional modes'
  budget of that port, so the others meet it by margin. VSS drop is close to its limit in
  the grade (1.94%) and in release 1.5.1 (1.99%, 13.9 mV of 14 mV), at a macro clock
  driver by the top edge, so a top must feed them at exactly the listed feed points. `make
  known-risks` and `make switch-duty` were run on release 1.0.2's layout only, and the
  switch's sensitivity to other pin slews was timed on an earlier layout only.
* Release 1.5.1 (items of release 1.5). The power recovery saved 7.5 µW. Mutant 102
  survives (bank 5's read-enable reset, mutant 99 of release 1.0.1). One branch of the
  configuration registers (a clock edge with neither reset nor a write) cannot be reached
  behind their gate, so branch coverage is 99.4%. The bench counts gate pulses only where
  the kit cells' models run, so a netlist run, or an RTL run without those models, counts
  none and says so.
* Release 1.4. The sign-off's twelve bench runs take the slow-sink run in place of
  `sweep_bound`, whose pass-start spacing and single-requester grant are checked only in
  `make derivative-timeout-drain` (R64). With eight banks `sweep_sink` traces three
  passes, and its owed-timeouts check holds with no margin. Two mutant draws outside the
  sign-off left five survivors. Release 1.5's bench closes R64 and catches mutants 5, 30,
  105 and 110 of those draws; release 1.4's own bench stays as released.
* Release 1.3. Free slots bunched at a pass start make passes late (R54, up to 2,263
  cycles in the pace unit bench), and a `SWEEP_PERIOD` that is not a multiple of 32 can
  leave a short stream window (R57). Mutant 19 is caught only by the slow-sink run of
  `make grade-eco-timeout-drain`.
* Release 1.2.1. The corrected-count case fails for rows 58 to 61 (R41), and the
  host-clears drain misses 16 passes at 800 ps (R47). Release 1.3 closes both.
* Releases 1.0.1 and 1.1. Both drains miss 16 passes with `clk_hi` and `clk_dma` off
  nominal within their ±200 ppm. The all-idle drain takes up to 19.6 passes and the
  host-clears drain up to 22.6. `make eco-drain-clocks` measures both over its clock sets
  and fails, so it is not part of CI. The bench's own clocks give 15.8 passes, and 20.8
  with host clears.
  Release 1.3's pace is the fix, and releases 1.3 to 1.5 carry it. Over the same clock
  sets release 1.5's bench holds both drains to 16 passes (`make lp-drain-clocks`).
* Release 1.1. The random runs and the trace checker accept either value of the
  counts-left bit when a flow's counts change around its visit.
* Every release. Register-file paths, power and IR drop rest on the kit's typical-only
  view. The clock switch's phase margin (0.2 ps, 0.1 ps in the grade) holds only for
  `clk_hi` pin slews near those of the constraints' driver. Mutants 2 and 99 survive up
  to release 1.2.1 (2, 19 and 101 in release 1.3, 1 and 100 in release 1.4, 102 in
  release 1.5). `scan_shift`
  has no Liberty model.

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
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `eco/` | the release 1.1 ECO and the release 1.3 metal-only ECO of the grade (patches, layout scripts, pace bench), and the hold budgets that the post-route ECO stage of releases 1.0.2 and 1.4.1 adds |
| `grade_1250/` | the 1.25 GHz grade: its patch, constraints, flow settings, spare cells and pace bench |
| `derivative_8bank/` | the eight-bank derivative (release 1.4): its patch and its ECO margin |
| `derivative_8bank_lp/` | release 1.5: its patch on release 1.4's copy and its ECO margin |
| `views/` | committed hand-off views of release 1.0.2, and of the other configurations in `views/release_*` |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `doc/` | specification, interface, design review, model checking, integration notes, release notes |
| `runs/` | runs table, run records, layout pictures and the switchover records |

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
and the floorplan and scan check. For the grade, `make grade-check` adds its design and bench
checks at 800 ps, its unit benches and the pace bench. `make grade-eco-check` adds the release
1.3 pace bench and the design and bench checks of the release 1.3 copy. For the
derivative, `make derivative-check` adds the design and bench checks, model tests, unit
benches and pace bench of its copy. For release 1.5, `make lp-ci` adds the same checks of
its copy, and its synthesis, placement, equivalence proof, early run and floorplan check
with the macro places held to release 1.4's floorplan (which it builds through placement).
The sources of releases 1.2.1 to 1.4 are all locked and `make signoff` rebuilds their
layouts, so CI keeps only their design and bench checks (`make grade-check`, `make
grade-eco-check`, `make derivative-check`) and leaves out their synthesis, placement,
equivalence proof, early run and floorplan check, which `make grade-ci` and `make
derivative-ci` still run.

`make signoff` rebuilds everything from a clean checkout, in six configurations:

| configuration | built by | own checks |
|---|---|---|
| `flow_counter` (release 1.0.2) | synthesis, layout through routing and the post-route ECO stage (`make route`), `make views` | `clock-check`, `slvt-share`, `switchover-layout`, `four-state`, `scan-shift` |
| `flow_counter_eco` (release 1.1.1) | the ECO on release 1.0.2's database (`make eco-layout`), `make eco-views` | `make eco-checks`, which adds `func_high` power |
| `flow_counter_1250` (release 1.2.2) | the grade's synthesis and layout (`make grade-route`), `make grade-views` | `make grade-checks` (with the timeout drain and the bench at 888.9 ps), `make grade-floorplan-check` |
| `flow_counter_1250_eco` (release 1.3.1) | the metal-only ECO on the grade's database (`make grade-eco-layout`), `make grade-eco-views` | `make grade-eco-checks` (with the bench at both clocks, the floorplan and spare cells, and the masks) |
| `flow_counter_8bank` (release 1.4.1) | the derivative's synthesis and layout (`make derivative-route`), `make derivative-views` | `make derivative-checks` (with power in every mode, the drains, the floorplan, the feed points and the spare cells) |
| `flow_counter_8bank_lp` (release 1.5.1) | its synthesis and layout (`make lp-route`), `make lp-views` | `make lp-checks` (release 1.4.1's, with the gating plan, the gates' places, the macro places and the lockstep port comparison with release 1.4's RTL) |

It runs the whole sign-off of each configuration and every own check, each whatever the
others gave, and fails if any of them fails.

Other targets:

* hand-off views into `build/`: `make views`, `make eco-views`, `make grade-views`,
  `make grade-eco-views`, `make derivative-views`, `make lp-views`
* layout pictures: `make picture-routed`, `make eco-picture`, `make grade-picture`,
  `make grade-eco-picture`, `make derivative-picture`, `make lp-picture`
* drains: `make grade-drain-figures` and `make grade-drain-clears` (the grade's drain pass
  by pass, and with a host that clears each flow on its timeout), `make eco-drain-clears`
  (the same host on release 1.1's final netlist and RTL), `make derivative-drain-figures`
  (the derivative's drain pass by pass, with the timeout queue's peak), `make
  eco-drain-clocks` and `make lp-drain-clocks` (both drains of releases 1.0.1 and 1.1,
  or of release 1.5, over clock sets off nominal, outside CI)
* release 1.5: `make lp-lockstep` and `make lp-lockstep-selftest`, `make lp-gate-groups`,
  `make derivative-power-breakdown` and `make lp-power-breakdown` (power by unit and by
  class against the sign-off's figure)
* release 1.3: `make grade-eco-paths`, `make grade-eco-masks`, `make
  grade-eco-released-bench`
* `make power-modes` (power in each mode from its own activity), `make switch-duty` (the
  clock switch's rise and fall delays from the `clk_hi` pin), `make known-risks`, `make
  grade-known-risks`, `make model` (the Murphi models, outside CI, needs the `rumur`
  package), `make synth`, `make place`, `make route`, `make equivalence`, `make early`
