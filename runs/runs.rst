Runs
====

Each row is one run that decided something, with the commit it ran on. Slack
is the worst setup slack at SS in ``func_high`` unless noted, in ps. Hold is
the worst hold slack before any hold repair. Area is standard-cell area
without the register-file macros. A dash means the stage did not produce the
figure. The route runs A to F used the netlist synthesized from the RTL of
288ebec. The sign-off run rebuilt everything from the RTL of 5892a6f. The
release 1.1 rows are ECO runs on the routed database of release 1.0.1, whose
hold column is the worst hold before the ECO's own repair. The grade rows are layouts of
the 1.25 GHz grade at 800 ps, whose hold column is the worst hold before the post-route
ECO stage. The release 1.3 rows are metal-only ECO runs on the routed database of release
1.2.1, whose area is that of 1.2.1, since no cell changes. The derivative rows are layouts
of the eight-bank derivative at 888.9 ps, whose hold column is the worst hold at FF before
the post-route ECO stage. The release 1.5 rows (LP) are layouts of the clock-gated
derivative at 888.9 ps, with the same hold column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (µm²)
     - Record
   * - Synthesis, 8 banks
     - 2d520f8
     - synthesis
     - −20 (estimate)
     - −102 (estimate)
     - ``-``
     - ``-``
     - ``-``
     - 5,757
     - First synthesis and the bank count
   * - Placement, 8 banks
     - 6dd2f1b
     - detailed placement
     - +254
     - 0
     - −8.7
     - ``-``
     - ``-``
     - 4,079
     - Outline and placement at ten banks
   * - Placement, 10 banks
     - c43b041
     - detailed placement
     - +211
     - 0
     - −8.3
     - ``-``
     - ``-``
     - 4,029
     - Outline and placement at ten banks
   * - Route A, first tree
     - scripts before 34af5f7
     - global route, stopped at pin access
     - +9.5 (tree)
     - 0
     - +12.2
     - ``-``
     - ``-``
     - 4,296
     - First pass through clock tree and routing
   * - Route B, macros on M4 tracks
     - scripts before 34af5f7
     - detailed route, not closed
     - +30.4 (global route)
     - 0
     - +20.0
     - 0
     - 1,146
     - 4,911
     - First pass through clock tree and routing
   * - Route C, macros clear of M5 tracks
     - scripts before 34af5f7
     - GDS
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 67
     - 4,922
     - First pass through clock tree and routing
   * - Route D, match pins clear of the notch
     - scripts before 34af5f7
     - GDS
     - +33.4
     - 0
     - +14.7
     - 0
     - 0
     - 4,927
     - First pass through clock tree and routing
   * - Route E, SLVT tree only
     - scripts before 34af5f7
     - GDS
     - +35.1
     - 0
     - +15.3
     - 0
     - 0
     - 4,942
     - First pass through clock tree and routing
   * - Route F, clock nets on M5 and M6
     - 34af5f7
     - GDS
     - +22.8
     - 0
     - +14.4
     - 0
     - 0
     - 4,943
     - First pass through clock tree and routing
   * - Sign-off, whole
     - 358d1fa
     - sign-off, all modes and corners
     - +67 (SS)
     - 0
     - +11 (FF)
     - 0
     - 0
     - 4,857
     - First whole sign-off run
   * - Hold trial 1, margin, hold cells, leaf order
     - scripts before f79d050
     - global route
     - +38.6 (tree)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Hold-fix recovery
   * - Hold trial 2, macro feed by timing
     - scripts before f79d050
     - global route
     - +28.8 (tree)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Hold-fix recovery
   * - Hold trial 3, feeds within 25 µm
     - scripts before f79d050
     - global route
     - +75.4 (tree)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Hold-fix recovery
   * - Hold trial 4, repair of missing ends only
     - scripts before f79d050
     - sign-off slack and electrical
     - +79.5 (SS)
     - 0
     - −41.8
     - 0
     - 0
     - ``-``
     - Hold-fix recovery
   * - Hold trial 5, feeds within 40 µm
     - scripts before f79d050
     - global route
     - +41.8 (tree)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Hold-fix recovery
   * - Sign-off, recovered layout
     - 26f3046
     - sign-off, all modes and corners
     - +79.5 (SS)
     - 0
     - −41.8
     - 0
     - 0
     - 4,283
     - Sign-off of the recovered layout
   * - Release run, clean checkout
     - 9997628
     - sign-off, all modes and corners, and own checks
     - +79.5 (SS)
     - 0
     - −41.8
     - 0
     - 0
     - 4,283
     - Release notes, *Release run*
   * - Clock switch, attempt 1
     - 27ba367 with the gate of attempt 1
     - route, switchover on the final netlist
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Clock switch duty cycle
   * - Clock switch, attempt 2
     - 27ba367
     - sign-off slack, electrical and clocks
     - +55.8 (SS)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Clock switch duty cycle
   * - Clock switch, attempt 3
     - fe328ec
     - sign-off slack and electrical
     - +50.8 (SS)
     - 0
     - ``-``
     - 0
     - ``-``
     - ``-``
     - Clock switch duty cycle
   * - Sign-off, release 1.0.1 layout
     - c112058
     - sign-off, all modes and corners
     - +37.4 (SS)
     - 0
     - ``-``
     - 0
     - 0
     - 4,285
     - Sign-off of release 1.0.1
   * - Release run 1.0.1, clean checkout
     - 7edd8bb
     - sign-off, all modes and corners, and own checks
     - +37.4 (SS)
     - 0
     - ``-``
     - 0
     - 0
     - 4,285
     - Release notes, *Release run*
   * - Clock check of release 1.0.1, late stages at 4 threads
     - e076542
     - GDS and clock check, DEF equal to the record run's
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - Release notes, *Release 1.0.1*, *Clock trees*
   * - ECO 1.1, first edit stage
     - 20e1c6a (scripts before commit)
     - ECO edit
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ECO of release 1.1, *Attempts*
   * - ECO 1.1, repair rerouting every net
     - 20e1c6a (scripts before commit)
     - ECO repair, routed
     - +20.9 (SS, flow's extraction)
     - 0
     - +3.8 (FF, flow's extraction)
     - 0
     - 0
     - ``-``
     - ECO of release 1.1, *Attempts*
   * - Sign-off, release 1.1 ECO layout
     - 20e1c6a on the flow of 7edd8bb
     - sign-off, all modes and corners
     - +28.2 (SS)
     - 0
     - +3.8 (FF, flow's extraction)
     - 0
     - 0
     - 4,339
     - ECO of release 1.1
   * - Grade G1, synthesis at 800 ps, release settings
     - 8d6ffa3
     - sign-off, all modes and corners
     - +13.8 (SS)
     - 0
     - +5.4 (FF, flow's extraction)
     - 0
     - 0
     - 4,349
     - Layout of the 1.25 GHz grade, *Runs*
   * - Grade G2, spare cells, ECO hold margin 10 ps
     - 60659eb
     - sign-off, all modes and corners
     - +33.6 (SS)
     - 0
     - +2.5 (FF, flow's extraction)
     - 0
     - 0
     - 4,365
     - Layout of the 1.25 GHz grade
   * - Grade G3, sweep pace without the late-pass term
     - 96bb016 with the pace in the working tree, not committed
     - sign-off, all modes and corners
     - +33.0 (SS)
     - 0
     - +2.2 (FF, flow's extraction)
     - 0
     - 0
     - 4,411
     - All-idle timeout drain of the 1.25 GHz grade; Layout of the 1.25 GHz grade, *Release 1.2.1*
   * - Grade G4, sweep pace with the late-pass term (release 1.2.1)
     - 2f224ea, record run at a3f9547
     - sign-off, all modes and corners
     - +36.0 (SS)
     - 0
     - +5.1 (FF, flow's extraction)
     - 0
     - 0
     - 4,401
     - Layout of the 1.25 GHz grade, *Release 1.2.1*
   * - Release 1.3 E1, candidate B on nine spare cells
     - f394ebe with the change in the working tree
     - ECO route, proofs and timing
     - +36.0 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 4,401
     - Metal-only ECO of release 1.3, *Attempts*
   * - Release 1.3 E2, the floor on ten spare cells, stale copy of the sources
     - 921ab0d with the change in the working tree
     - ECO route and proofs
     - ``-``
     - ``-``
     - ``-``
     - 0
     - 0
     - 4,401
     - Metal-only ECO of release 1.3, *Attempts* (equivalence failed against the older RTL)
   * - Release 1.3 E3 and E4, copy made again, bench lists of 20 and 12 runs
     - 316682f to aca57db with the test patch in the working tree
     - sign-off, all modes and corners
     - +36.0 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 4,401
     - Metal-only ECO of release 1.3, *Attempts* (design stopped at 20 runs, then three mutants new)
   * - Release 1.3 E5, record run
     - c221993
     - sign-off, all modes and corners
     - +36.0 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 4,401
     - Metal-only ECO of release 1.3
   * - Derivative, first synthesis at eight banks
     - e37156c
     - synthesis
     - −24.8 (estimate)
     - −467 (estimate)
     - ``-``
     - ``-``
     - ``-``
     - 3,103
     - Layout of the eight-bank derivative, *First synthesis*
   * - Derivative D1, first full pass (outline derived, then frozen to the same DEF)
     - e37156c
     - sign-off, all modes and corners (trial)
     - +103.1 (SS)
     - 0
     - +5.0 (FF, flow's extraction)
     - 0
     - 0
     - 3,814
     - Layout of the eight-bank derivative, *First routed pass* (failed only the views and the record)
   * - Derivative D1, record run
     - 7c687fc
     - sign-off, all modes and corners
     - +103.1 (SS)
     - 0
     - +5.0 (FF, flow's extraction)
     - 0
     - 0
     - 3,814
     - Layout of the eight-bank derivative
   * - Release run 1.4, clean checkout, five configurations
     - 74cd018
     - sign-off, all modes and corners, and own checks
     - +103.1 (SS)
     - 0
     - +5.5 (FF, sign-off)
     - 0
     - 0
     - 3,814
     - Release notes, *Release 1.4*, *Release run*
   * - LP1, first full pass, no power recovery (``--only slack,power,...``)
     - 94cc198 (flow before the recovery)
     - sign-off slack, power, IR, clocks, electrical (trial)
     - +90.4 (SS)
     - 0
     - +1.4 (FF, flow's extraction)
     - 0
     - 0
     - ``-``
     - Power recovery of the derivative (release 1.5), *Power recovery* (28.403 mW)
   * - LP1 with the power recovery in the ECO stage
     - 94cc198
     - sign-off slack, power, IR, clocks (trial)
     - +98.7 (SS)
     - 0
     - +1.4 (FF, flow's extraction)
     - 0
     - 0
     - ``-``
     - Power recovery of the derivative (release 1.5), *Power recovery* (28.395 mW, kept)
   * - LP1 with an ECO hold margin of 14 ps
     - 94cc198 with the margin changed
     - sign-off slack and power (trial)
     - +98.7 (SS)
     - 0
     - +1.4 (FF, flow's extraction)
     - 0
     - 0
     - ``-``
     - Power recovery of the derivative (release 1.5), *Hold margin* (260 hold cells, hold +1.7 ps unchanged; taken back)
   * - LP1, record run
     - cc47b6d (layout of 94cc198)
     - sign-off, all modes and corners
     - +98.7 (SS)
     - 0
     - +1.4 (FF, flow's extraction)
     - 0
     - 0
     - 3,740
     - Power recovery of the derivative (release 1.5)
   * - Release run 1.5, clean checkout, six configurations
     - ce1028e
     - sign-off, all modes and corners, and own checks
     - +98.7 (SS)
     - 0
     - +1.7 (FF, sign-off)
     - 0
     - 0
     - 3,740
     - Release notes, *Release 1.5*, *Release run*
   * - Drain over clock sets, releases 1.0.1, 1.1 and 1.5 (``make eco-drain-clocks``, ``make lp-drain-clocks``)
     - e8ac569
     - testbench drain on the RTL, 150 runs, worst 19.6 passes all-idle and 22.6 with host clears (misses), 7.9 and 10.1 in release 1.5
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - Drain over clock phases and ratios
   * - Pin sides, first pass of six layouts
     - 200b34d
     - routed; ``signoff run --only`` on the ECO configurations
     - −6.7 (1.3, SS)
     - −6.7
     - ``-``
     - 0
     - 0
     - ``-``
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter``
     - f3cb8b0
     - sign-off, all modes and corners
     - +59.0 (SS)
     - 0
     - +3.9 (FF, sign-off)
     - 0
     - 0
     - 4,299
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter_eco``
     - f3cb8b0
     - sign-off, all modes and corners
     - +25.7 (SS)
     - 0
     - +4.0 (FF, sign-off)
     - 0
     - 0
     - 4,354
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter_1250``
     - f3cb8b0
     - sign-off, all modes and corners
     - +36.1 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 4,387
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter_1250_eco``
     - f3cb8b0
     - sign-off, all modes and corners
     - +36.2 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0
     - 4,387
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter_8bank``
     - 6c67625
     - sign-off, all modes and corners
     - +127.6 (SS)
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0
     - 3,822
     - Pin sides of every layout
   * - Pin sides, record run of ``flow_counter_8bank_lp``
     - f3cb8b0
     - sign-off, all modes and corners
     - +106.1 (SS)
     - 0
     - +3.8 (FF, sign-off)
     - 0
     - 0
     - 3,750
     - Pin sides of every layout
   * - Release run 1.0.2 to 1.5.1, clean checkout, six configurations
     - 4c95de8
     - sign-off, all modes and corners, and own checks
     - as the record runs
     - 0
     - as the record runs
     - 0
     - 0
     - as the record runs
     - Release notes, *Releases 1.0.2, 1.1.1, 1.2.2, 1.3.1, 1.4.1 and 1.5.1*, *Release run*
   * - Known risks and switch duty, release 1.0.2 layout
     - 4c95de8 (release run build)
     - timing of the bank paths, loop, trees and switch path
     - +130.1 (SS, bank hops)
     - ``-``
     - +3.9 (FF, bank hops)
     - ``-``
     - ``-``
     - ``-``
     - Known-risk timing on the release 1.0.2 layout; Clock switch duty cycle
