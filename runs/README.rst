Runs
====

One line a run. Slack and area are at the slow corner unless the stage
says otherwise; a dash means the figure does not exist at that stage. The
DRC column counts markers in the rules that sign-off judges, on the sample
of windows that its deck runs on (for example 77 of 384 in F6 and R1, 85 of
425 in X2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - e9fec24
     - synthesis, 1 to 3 lanes
     - -101.7 (1 lane)
     - -3.7 (1 lane)
     - \-
     - \-
     - \-
     - 8,496.5 (1 lane)
     - trial_synthesis.rst
   * - F1
     - 177401e
     - sign-off of the first one-lane GDS
     - +43.7
     - 0
     - +2.8
     - 0
     - 576 (M6.W.2)
     - 10,317
     - signoff_1.rst
   * - L1
     - 01747b5
     - detailed route (the flow's extraction)
     - +30.2
     - 0
     - +4.9 (FF)
     - 10
     - 0
     - 10,779.1
     - one_lane_route.rst
   * - L2
     - db83e70
     - GDS (sign-off subset)
     - +43.7
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 10,316.8
     - one_lane_route.rst
   * - L3
     - f52ba56
     - GDS (sign-off subset)
     - +44.6
     - 0
     - +0.6 (FF)
     - 0
     - 0
     - 10,212.8
     - one_lane_route.rst
   * - L4
     - 45822b4
     - GDS (sign-off subset)
     - +29.8
     - 0
     - -1.0 (FF)
     - 0
     - 0
     - 10,225.8
     - one_lane_route.rst
   * - L4e
     - 45822b4
     - ECO of L4 (sign-off subset)
     - +29.8
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 10,226.0
     - one_lane_route.rst
   * - L5
     - 24b2617
     - ECO of the frozen-outline layout (sign-off subset)
     - +29.8
     - 0
     - +0.3 (FF)
     - 0
     - 0
     - 10,226.0
     - one_lane_route.rst
   * - F2
     - 40ad4b2
     - sign-off of the GDS after the scan and grid fixes
     - +29.8
     - 0
     - -0.97 (FF)
     - 0
     - 0
     - 10,225.8
     - signoff_2.rst
   * - F4
     - 24b2617
     - sign-off of the ECO layout: SIGNOFF PASS
     - +29.8
     - 0
     - +0.34 (FF)
     - 0
     - 0
     - 10,226.0
     - signoff_4.rst
   * - E1
     - efb1bc8
     - ECO with the derived targets (8 ps hold, 9 ps setup), sign-off subset
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266.0
     - signoff_5.rst
   * - F5
     - 299fce3
     - make signoff from a clean checkout: SIGNOFF PASS
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266.0
     - signoff_5.rst
   * - F6
     - 2e9115f
     - make signoff from a clean checkout, the release candidate: SIGNOFF PASS
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266.0
     - signoff_6.rst
   * - R1
     - 2e9115f
     - sign-off --release on F6's layout: SIGNOFF PASS, release 1.0
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266.0
     - signoff_6.rst
   * - X1
     - 75edbb5
     - derivative ``maputo_cta_x2``: synthesis, outline, global placement
     - +19.6
     - 0
     - -0.3 (FF, before repair)
     - \-
     - \-
     - 11,194 (synthesis, with scan)
     - x2_floorplan.rst
   * - C1
     - 179028a
     - ``maputo_cta`` rebuilt through the ECO in a fresh clone: release 1.0's digests
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - x2_signoff.rst
   * - X2
     - dcfaa46
     - derivative ``maputo_cta_x2``: first full pass, SIGNOFF FAIL on the record alone
     - +30.5
     - 0
     - +8.54 (FF)
     - 0
     - 0
     - 11,938
     - x2_signoff.rst
   * - X2r
     - dcfaa46
     - derivative, sign-off --record on X2's layout: SIGNOFF PASS
     - +30.5
     - 0
     - +8.54 (FF)
     - 0
     - 0
     - 11,938
     - x2_signoff.rst
   * - F7
     - 0d104a9
     - make signoff of both levels from a clean checkout: SIGNOFF PASS for each
     - +30.5 (x2)
     - 0
     - +8.54 (x2, FF)
     - 0
     - 0
     - 11,938 (x2)
     - x2_signoff.rst
   * - D2 to D4
     - 468a6e2, 455336a
     - sign-off's DRC at seeds 2, 3 and 4 on both levels' ECO layouts: no marker in a judged rule
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - drc_draws.rst
   * - M1
     - c6b6128
     - derivative's default mutant draw after the scene and stuck-bit fault: 28 of 30, 18 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - M2
     - 0bd7381
     - mutant draws at seeds 2 and 3 of both levels after the probe runs: all pass the bars
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - F8
     - 0bd7381
     - make signoff of both levels in a fresh clone: flow, ECO, views and own checks pass; sign-off commands killed for lack of memory
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - release_1_1.rst
   * - R2
     - 0bd7381
     - sign-off --release of maputo_cta on F8's layout: SIGNOFF PASS
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266
     - release_1_1.rst
   * - R3
     - 0bd7381
     - sign-off --release of maputo_cta_x2 on F8's layout: SIGNOFF PASS
     - +30.5
     - 0
     - +8.54 (FF)
     - 0
     - 0
     - 11,938
     - release_1_1.rst
   * - M3
     - 612dc68
     - default mutant draws of both levels on the functional ECO's patched sources: 30 of 30 and 19 of 20, 28 of 30 and 18 of 20, the survivors of release 1.1
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - P1
     - 48385f2
     - burst probe of the patched testbench: fails on release 1.1's RTL of both levels (first pose of a burst one cycle late at phase 2), passes on the patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - functional_eco.rst
   * - E1
     - 612dc68
     - functional ECO of both levels in the development build: 2 cells added a level, router clean; whole sign-off of maputo_cta_x2 failed only rebuilt (views not yet committed), frozen 6 of 6 with 4 cells added, 0 removed, resized or moved, 9 nets rerouted; maputo_cta's run killed for lack of memory after frozen passed
     - +30.5 (x2), +29.8
     - 0
     - +8.54 (x2), +7.46 (FF)
     - 0
     - 0
     - 11,938 (x2)
     - functional_eco.rst
   * - C2
     - 5328e92
     - continuous integration (.ci/run) end to end in a fresh clone with an empty HOME: exit 0, 29 min 23 s, make test 94 passed, 0 failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_1_2.rst
   * - F9
     - 48385f2
     - make signoff of both levels side by side in a fresh clone: SIGNOFF PASS maputo_cta: 31 passed (94 min), SIGNOFF PASS maputo_cta_x2: 31 passed (113 min), own checks pass; release 1.1 and E1 digests
     - +29.8, +30.5 (x2)
     - 0
     - +7.46, +8.54 (x2) (FF)
     - 0
     - 0
     - 10,266; 11,938 (x2)
     - release_1_2.rst
   * - R4
     - 48385f2
     - sign-off --release of maputo_cta on F9's layout: SIGNOFF PASS, 31 passed, frozen 2 added, 0 removed, resized or moved, 5 nets rerouted
     - +29.8
     - 0
     - +7.46 (FF)
     - 0
     - 0
     - 10,266
     - release_1_2.rst
   * - R5
     - 48385f2
     - sign-off --release of maputo_cta_x2 on F9's layout: SIGNOFF PASS, 31 passed, frozen 4 added, 0 removed, resized or moved, 9 nets rerouted
     - +30.5
     - 0
     - +8.54 (FF)
     - 0
     - 0
     - 11,938
     - release_1_2.rst
   * - B1
     - 48385f2
     - release 2.0 baseline from R4 and R5: 1,368,360 and 1,437,958 macro clock cycles (chip enable high in 3.9% and 3.8%), workload power 91.30 and 97.72 mW, standard cells 13.22 and 15.36 mW; register gating candidates
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_0_baseline.rst
   * - F10
     - ca231f6
     - release 2.0 layouts of both levels built in a fresh clone; sign-off failed equiv on 32 and 39 undecided spare flip-flops
     - \-
     - \-
     - \-
     - 0
     - \-
     - 10,401.8; 12,173.9
     - release_2_0.rst
   * - F11
     - 423b813
     - make signoff-level of both levels again in F10's clone, figures recorded: SIGNOFF PASS, 29 passed each; standard cells 8.29 and 10.67 mW, macro clock edges 3.90% and 3.83% of release 1.2's
     - +43.9; +38.5
     - 0
     - +6.77; +7.02
     - 0
     - 0 (77 of 384; 85 of 425)
     - 10,401.8; 12,173.9
     - release_2_0.rst
   * - R6
     - bc20af4
     - sign-off --release of maputo_cta on F10's layout: SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults
     - +43.9
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_0.rst
   * - R7
     - bc20af4
     - sign-off --release of maputo_cta_x2 on F10's layout: SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults
     - +38.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_0.rst
   * - M4
     - c594e4e
     - mutant draws at seeds 2 and 3 of both levels on release 2.0's RTL; maputo_cta seed 3 at 25 of 30 (bar 26)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - mutants.rst
   * - T1 to T3
     - 64c399a
     - port traces of the locked bench on release 1.2 (patched and not) and 2.0 RTL in both simulators at both levels, replays of the design alone from zero, ones and random starts; the workload end differs by a race in the bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench_end.rst
   * - K1
     - ea91b68
     - maputo_cta_compact from synthesis to its first ECO layout: region table, placed paths, global routing judged before detailed routing; ECO targets derived (16 and 6 ps)
     - +49.5 (routed, before the ECO)
     - \-
     - +1.1
     - none (19.3% used)
     - 0 router violations
     - 10,142 placed
     - release_2_1.rst
   * - K2
     - 06e8f1c
     - sign-off of maputo_cta_compact on its ECO layout with SLVT clock buffers: SIGNOFF FAIL, 27 passed; failed gatesim (a random start, G1) and goals (standard cells 8.51 mW, goal 8.29)
     - +49.5
     - \-
     - +6.0
     - \-
     - 0
     - 10,508
     - release_2_1.rst
   * - K3
     - 8ac3de4
     - sign-off --record of maputo_cta_compact on its ECO layout with LVT clock buffers: SIGNOFF PASS maputo_cta_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record; own checks passed
     - +36.6
     - \-
     - +6.1
     - none (19.2% used)
     - 0
     - 10,499
     - release_2_1.rst
   * - D8
     - 7344cb9
     - sign-off DRC at seeds 2 to 4 on maputo_cta_compact's ECO layout (K3): no marker in a judged rule in any draw; with the default draw 166 of 330 windows (50.3%)
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - drc_draws.rst
   * - R8
     - f79eb8b
     - sign-off --release of maputo_cta: SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults
     - +43.9
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_1.rst
   * - R9
     - f79eb8b
     - sign-off --release of maputo_cta_x2: SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults
     - +38.5
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_1.rst
   * - R10
     - f79eb8b
     - sign-off --release of maputo_cta_compact: SIGNOFF PASS maputo_cta_compact: 30 passed; not applicable: frozen, antenna, levels, faults
     - +36.6
     - \-
     - \-
     - \-
     - \-
     - \-
     - release_2_1.rst
   * - F12
     - 3274614
     - make signoff-level of the three levels in a fresh clone on a new machine: SIGNOFF PASS, 30 passed each; own checks passed; release digests of maputo_cta and maputo_cta_x2 and the committed views of all three levels rebuilt
     - +43.9; +36.6; +38.5
     - 0
     - +6.77; +6.08; +7.02
     - \-
     - 0
     - 10,402; 10,499; 12,174
     - release_2_1.rst
