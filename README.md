# Maputo-CTA

Maputo-CTA is the LED constellation tracking accelerator of the headset SoC.
It takes blob centroids from four tracking cameras, keeps a track of every
blob from frame to frame, decodes each track's blink history into an LED ID,
and scores the DSP's P3P pose hypotheses by reprojecting the controllers' LED
model. The block, `maputo_cta`, is one flat ASAP7 block at 800 MHz with 18
SRAM macros at one projection lane, memory BIST and 16 scan chains. Its
derivative `maputo_cta_x2` has two projection lanes and 19 macros (section
Derivative below).

![Floorplan of the routed layout: macros by function, cell density, pin groups by edge](doc/layout.png)

**Status: release 1.2, both levels signed off.** Release 1.2 is commit
48385f2 and holds both levels (`doc/release.rst`); releases are named by
their commits, and a tag, where one exists, is only a convenience. It is a
functional ECO of release 1.1 (commit 0bd7381): pose ready also drops for
the cycle after a pose is taken into an empty queue, so that the first
model read comes 7 to 10 cycles after the take, as the interface
specification states (`eco/README.rst`). Run F9 built both levels with
`make signoff-level` in a fresh clone of that commit with an empty build
folder, side by side: release 1.1's layouts, rebuilt with release 1.1's
digests, the gate patch of two cells a level, the timing ECO, the views and
the project's own checks, which passed for both, and sign-off, which gave
`SIGNOFF PASS maputo_cta: 31 passed` and `SIGNOFF PASS maputo_cta_x2: 31
passed`. Its frozen check found 2 and 4 cells added and none removed,
resized or moved. Release runs R4 and R5 ran `signoff run
signoff/LEVEL.toml --release` on F9's layouts: `SIGNOFF PASS maputo_cta:
31 passed` and `SIGNOFF PASS maputo_cta_x2: 31 passed`. Nothing
is pending in `signoff/pending` (`runs/release_1_2.rst`). Antenna does not
apply, because the ASAP7 kit has no antenna rules, and levels and faults
have nothing to judge.

The requirements plan two projection lanes and 19 SRAMs, which is
`maputo_cta_x2` (section Derivative below). `maputo_cta`, with one lane and
18 SRAMs, keeps release 1.0's layout under the functional ECO: its
released netlist, DEF and GDS digests in F9 equal those of release 1.0
(commit 2e9115f, run R1), and its figures below come from release 1.2's
layout unless a row names an older run.

The RTL in `rtl/` is frozen at release 1.1, and release 1.2's change
stands as a patch in `eco/` that the build applies to a copy. The outline
is fixed in `flow/outline.json` and held by the limits' die area goal: die
238.302 x 159.030 um, core 236.142 x 156.870 um, 53.9% start utilization
at 3:2. The block has one projection
lane, the count within one to three that comes nearest 50,000 cells (53,136
at synthesis; run S1). The block is flat, so there is no hierarchy to time
flat.

## Targets and results

Figures are from run F9 (release 1.2, commit 48385f2) on the layout after
the functional ECO, unless the row names another source; release run R4
judged the same layout. Memory timing and power rest on typical-only macro
views and are estimates. Port groups give the worst setup slack at SS and
hold slack at FF over `func` and `bist` (scan pins in `shift`), from
`make tables` on F9's layout and sign-off's parasitics; these own sessions
agree with sign-off's worst slack of each mode within 1 ps, but a single
port path can read up to 27 ps lower than in sign-off's timer (test
integration document, Timing tables).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, 40 ps uncertainty | +29.8 ps (func, bist) | F9 |
| Hold at FF, every mode | >= 0, 10 ps uncertainty (60 ps clk to aclk) | +7.46 ps (+0.34 ps in F4, before the derived ECO targets) | F9 |
| AXI4-Lite clock | 400 MHz, synchronous | timed with the core clock | F9 |
| Scan shift | 100 MHz | +1,192 ps setup | F9 |
| DSP pose inputs | 810 ps outside | setup +135 ps (+192 ps in release 1.1, before `dsp_pose_valid` also fed the ready register), hold +8.9 ps | F9 tables |
| DSP result outputs | 810 ps outside | setup +156 ps, hold +42.8 ps | F9 tables |
| `dsp_result_ready` to the result hold enables | 0.40 ns inside | setup +90.5 ps, hold +10.3 ps | F9 tables |
| Blob stream in, out | 560 ps each way | in +438 / +9.0 ps, out +222 / +140 ps | F9 tables |
| AXI4-Lite in, out; `irq`; BIST pins | 1.25 ns each way | in +814 / +8.2 ps, out +983 / +54.8 ps; +988 / +70.9 ps; +1,024 / +56.8 ps | F9 tables |
| Scan pins in, out | 4 ns each way | in +5,756 / +9.3 ps, out +5,584 / +22.9 ps | F9 tables |
| Modes | func, shift, bist | all timed at SS, TT, FF | F9 |
| Outline | 3:2 rectangle, 54% start utilization | 238.302 x 159.030 um (37,897 um2), 53.9% | F9 goals |
| Layers | signals M1 to M7, power M8 and M9 | met (routing, targets check) | F6, CI |
| Static IR drop | 3% per rail | 1.22% (blob-buffer band 1.12% in F6) | F9 |
| SLVT share | at most 35% of cells | 3.3% | `make vt-share` in F9 |
| Scan chains | 16, lengths within 5% | 16 of 938 to 939 (0.1%) | `doc/pin_map.rst` |
| BIST march of every macro | under 20,000 cycles | 5,129 cycles, every macro passes | F9 bench and gatesim |
| Functional SRAM paths | no register stage added by BIST | 18 of 18 macros pass | `make bist-paths` in F9 |
| Hypothesis time x lanes | at most 192 lane-cycles | 192 (1 lane) | F9 bench |
| Inlier latency | at most 20 cycles | 16 | F9 bench |
| Cells | ceiling 100,000 | 53,352 at synthesis of the patched RTL, 60,736 placed (60,734 at release 1.1 and the 2 patch cells) | F9 |
| Routing and DRC | no violation | 0 router violations. The deck ran on 77 of the die's 384 windows of 10 um, with the memory macros as black boxes by their LEF pins, and found no marker in a judged rule; three more draws on release 1.1's layout found none either, and the four covered 180 of the 384 windows (46.9%). It does not judge the 51,130 markers in the 13 rules that stock blocks also break. The SoC must run the full deck on the whole die with the memories' layout (integration notes, Layout checks) | F9, D2 to D4 |
| Antennas | no violation | not checked, because the kit has no antenna rules. The SoC must apply its own process flow's antenna rules after the merge | F6, R1 |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 on the patched RTL; the survivor is proved equivalent (`tests/proofs/assoc_count.sh`). Seeds 2 and 3 on release 1.1's RTL: 30 of 30 and 19 of 20, 27 of 30 and 19 of 20 | F9, M3, M2 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.9% of branches | F9 |

## Open and known limits

- Memory timing and power rest on the macros' typical-only views and are
  estimates; their paths carry a wider derate (10%) than the cells' 5%.
- The ECO repairs hold to 8 ps and setup to 9 ps on sign-off's parasitics,
  derived from the flow's extraction error (run F5's record); a layout
  change that moves that error beyond 5 ps needs the derivation again
  (`make eco-margin`).
- The timing ECO is part of the flow and rebuilds from the routed
  database. The functional ECO of release 1.2 starts from the released ECO
  layout, which the flow rebuilds from the frozen `rtl/` and `tb/`, and
  sign-off's frozen check holds it to that start (`eco/README.rst`).
- A row's 4-bit frame stamp cannot tell a pose exactly a multiple of 16
  frames old from a current one, which only the late flag shows (interface
  specification, Pose scoring).
- The inlier latency figure is measured at the ports, less the fixed queue
  and result-port latencies that the unit benches assert.
- Sign-off's mutant check still counts mutant 95 (the association lane's
  `count` loaded in every idle cycle) as a survivor, because its own
  analysis does not decide it; `tests/proofs/assoc_count.sh` proves it
  equivalent, and CI runs the proof.
- From a random two-state start (`+verilator+rand+reset+2`), the RTL bench
  stops at 1 ns on the result port's assertion that bounds its committed
  row count: the core's reset register can start at 0, so the assertion is
  not yet disabled, before the reset has acted. Sign-off's RTL runs start
  from zeros and its gate-level runs from random states carry no
  assertions, so no verdict rests on it. Release 1.2's patch keeps to the
  queue fix and leaves that assertion as it is.
- The timing tables are the project's own sessions on sign-off's
  parasitics. They agree with sign-off's worst slack of each mode and corner
  within 1 ps in 14 of 18 cases (setup at TT and FF in `func` and `bist`
  reads 1.9 to 4.7 ps lower), and single endpoints differ by up to 59 ps.
- The Liberty views carry no on-chip variation: the SoC must derate the
  block's arcs by 0.95 early and 1.05 late (integration notes).
- Mutants of the seed draws that survive without a proof (seed 2: 93; seed
  3: 2, 12, 25, 98 of `maputo_cta`; seed 2: 2 and seed 3: 106 of the
  derivative; default draw of the derivative: 24, 91, 111; the seed draws
  were run on release 1.1's RTL, not on the patched one) change only
  orders or timing that the specification leaves free, or no output at
  all where a proof would need several units in one miter. Each is listed
  with its reason in the testbench document (`runs/mutants.rst`).
- Sign-off's comparison of each final netlist with the RTL leaves the
  arithmetic registers (515 of `maputo_cta`, 862 of the derivative) to
  random cycles; the project's own proof of the final netlist against the
  RTL decides them (`runs/equivalence.rst`).
- DRC has run on 46.9% and 49.4% of the two dies' windows over four draws,
  with the memories as black boxes; the rest is for the SoC's full deck.
  Three of the four draws ran on release 1.1's layouts; release 1.2 changes
  two cells a level, which the default draw's windows may not contain.
- Release 1.2 rests on one fresh clone (F9); no second clone was made.
  Continuous integration ran end to end on commit 5328e92 (29 minutes,
  longer than its 20-minute aim, with F9 on the same machine).
- The burst probe checks the first three takes of a burst (T, T + 3,
  T + 4), not the rest of the intake that the specification's queue
  section describes.

## Derivative `maputo_cta_x2`

`maputo_cta_x2` is the same RTL with two projection lanes and 19 macros, so
a 48-LED hypothesis takes 96 cycles: a top `rtl/maputo_cta_x2.sv` holds
`maputo_cta` with `PROJ_LANES` = 2 as `u_cta`, with its own design file
(`designs/maputo_cta_x2.json`), configuration (`signoff/maputo_cta_x2.toml`),
outline (`flow/maputo_cta_x2/`), floorplan, layout and views
(`views/maputo_cta_x2/`, `doc/pin_map_x2.rst`). Every make target takes
`LEVEL=maputo_cta_x2`. The floorplan, its area budget per region and the
placed paths are in the specification's derivative section.

![Floorplan of the derivative's ECO layout](doc/layout_x2.png)

**Status: release 1.2 (commit 48385f2), signed off.** Figures are from
run F9, which built the layout after the functional ECO in a fresh clone of
that commit, and from release run R5 on that layout
(`runs/release_1_2.rst`), unless the row names another run. Its released
ECO layout is release 1.1's (ECO DEF digest 94fb35b504a2e17e), and the
functional ECO added two patch cells and two hold buffers to it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, every mode | 1.25 ns, 40 ps uncertainty | +30.5 ps (func, bist), shift +1,187 ps | F9 |
| Hold at FF | >= 0 | +8.54 ps | F9 |
| Placed setup at SS before routing | within 5% of the period | +19.6 ps | X1 |
| Outline | 3:2, 54% start utilization | 249.588 x 166.590 um (41,579 um2), 53.9% | F9 goals |
| Static IR drop | 3% per rail | 1.25% (worse rail) | F9 |
| SLVT share | at most 35% | 6.5% | F9 |
| Scan chains | 16 within 5% | 16 of 1,032 to 1,033, all 16 shift | F9 |
| BIST | under 20,000 cycles, every macro | 5,129 cycles, 19 macros; lane 1's copy flagged by its planted fault | F9 bench |
| Functional SRAM paths | no BIST register stage | 19 of 19 | F9 |
| Hypothesis, lanes, inlier latency | at most 96 cycles at 2 lanes, at most 20 | 96, 2, 16 | F9 bench |
| Cells | ceiling 100,000 | 64,045 at synthesis of the patched RTL, 73,076 placed | F9 |
| Workload power | estimate | 97.7 mW (macros 82.4 mW, estimated) | F9 |
| Routing, DRC | no violation | 0 router violations; the deck on 85 of 425 windows, no marker in a judged rule, 55,925 markers in 13 stock-broken rules not judged; four draws, three of them on release 1.1's layout, covered 210 of 425 windows (49.4%) | F9, D2 to D4 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 on the patched RTL (11 proved equivalent by the project); seeds 2 and 3 on release 1.1's RTL: 29 of 30 and 19 of 20, 30 of 30 and 17 of 20 | F9, M3, M2 |
| Coverage | 90% | 99.7% of lines, 99.1% of branches | F9 |
| Hand-off views | read back within budgets | 76 of 76 port-group checks, at most 0.86 ps from the flat layout | commit 6516f62 |

Open for the derivative: memory timing and power are estimates as for
`maputo_cta`; the mutant survivors listed above; its views have been read
back around the block only.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and the
  derivation of the main sizes and budgets
- `doc/interface.rst`: ports, records, registers, reset behaviour and the
  rules that the testbench checks
- `doc/integration.rst`: what the SoC must provide and keep, the hand-off
  views, and their read-back against the port budgets
- `doc/test_integration.rst`: timing by mode, interface, unit and macro, the
  timing exceptions, scan and BIST results (tables generated in `doc/timing/`)
- `doc/pin_map.rst`: the scan and BIST pin map with chain lengths (generated)
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `doc/release.rst`: the contents and known limitations of releases 1.2, 1.1 and 1.0
- `eco/README.rst`: the functional ECO of release 1.2, its patches and how the gate patch was derived
- `tb/README.rst`: the testbench's runs and what each checks
- `runs/`: the table of runs and a record of each run that decided something

## Hand-off views

`make views` builds them for each level from its layout after the
functional ECO into `build/views/` (`build/maputo_cta_x2/views/` for the
derivative): the GDS,
the netlist, the LEF abstract, Liberty for `func`, `shift` and `bist` at the
slow and fast corners, SPEF for both corners, an SDC per mode and the pin
map. The SPEF files are sign-off's own parasitics of that layout, from
`signoff run ... --only parasitics`, and every Liberty view is written from
them in a session with one corner loaded, so the views carry none of the
flow extraction's optimism (up to 7 ps of setup on the derivative). The
read-back times each view around the block and compares every port group
with the flat layout on the same parasitics: the largest difference was
1.0 ps for `maputo_cta` and 0.86 ps for `maputo_cta_x2` (commit 6516f62,
views of release 1.2), against a bound of 3 ps. Release 1.2 changed four
arcs of each Liberty view and neither the LEF nor the SDC views (integration
notes, Changes in release 1.2). The Liberty arcs carry no on-chip variation, so
the SoC must derate the block's arcs by 5% as the integration notes say.
The GDS contains the memories as empty cells, because the kit ships no
layout for them, and the SoC's merge supplies it. Sign-off's LVS on this kit
traces the GDS's metal and vias to the cells' pins, with the memories as
black boxes, and extracts no device. The LEF, the six Liberty files and the
three SDCs of each level are committed in `views/` and
`views/maputo_cta_x2/`, and the pin maps in `doc/`; sign-off's rebuilt
check holds them equal to the rebuilt ones. `make views-commit` refreshes
them after a layout change. The integration notes say which file is which.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, Yosys,
Verilator, KLayout, Python 3, and the installed sign-off command `signoff`,
which alone signs the design off. Synthesis, placement and routing,
simulation and equivalence run on the tools that `tools/README.rst` lists
with their versions and steps. Every step pins its thread count.

| Command | What it does |
|---|---|
| `make test` | unit testbenches, the reference model's tests, and the faulty cases that the target check and the own scripts must reject; ends with `N passed, N failed` |
| `make ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make final` | the flow to the routed GDS |
| `make eco` | the sign-off subset that times the routed layout, then the scripted ECO on its parasitics |
| `make eco-source` | copies `rtl/` and `tb/` to `build/eco_source/` and applies the patches of `eco/`; sign-off's configurations name that copy |
| `make functional-eco` | the gate patch of `eco/LEVEL.tcl` on the released ECO layout, incremental routing, and the ECO on the patched layout's sign-off parasitics (`eco/README.rst`) |
| `make functional-eco-difference` | sign-off's register-by-register comparison of the released layout with the patched synthesis, which names the registers that the gate patch must change |
| `make views-changes` | the committed views against those just built, arc by arc |
| `make eco-margin` | the flow's extraction against sign-off's on the worst ends of each clock pair, and the ECO targets that follow |
| `make views` | the hand-off views in `build/views/`; `make views-readback` reads them back around the block |
| `make tables` | the timing tables of the test integration document, from a sign-off run's parasitics |
| `make picture` | `doc/layout.png` and `doc/layout_routed.png` from the layout after the functional ECO |
| `make layout-digest` | digests of the netlist and layouts, to compare two rebuilds |
| `make signoff` | both levels in turn, each from a clean build: every stage, the ECO, the functional ECO, the views, `signoff run signoff/LEVEL.toml` and the project's own checks; `make signoff-level LEVEL=...` for one level. In run F9 (fresh clone of release 1.2, sign-off at its default eight jobs on 15 cores) `maputo_cta` took 94 minutes and `maputo_cta_x2` 113 minutes, side by side, so both levels took 113 minutes; one after the other they take up to the sum, 3 hours 27 minutes |
| `make equivalence-final` | proves the final netlist after the functional ECO equal to the patched RTL; `make equivalence-final-case` sees the proof refuse a netlist with its `irq` buffer made an inverter (both run in `make signoff`) |
| `make drc-draws` | sign-off's DRC on three more window draws of the layout after the functional ECO, and the share of windows that the four draws cover |
| `tests/proofs/*.sh` | each proves that a surviving mutant changes no output, and that the same proof fails on a change that does (20 s to a minute each) |
| `bash .ci/run` | what continuous integration runs: the patched copy of the sources, sign-off's lock, design, bench, mutants and coverage groups of both parts, every mutant proof, the flow through global placement, equivalence, the early sign-off, the target check and the feed points of both levels, and the test command `make test` (29 minutes in a fresh clone of commit 5328e92 with an empty HOME, while two layout runs shared the machine; `94 passed, 0 failed`) |

The derivative `maputo_cta_x2` runs the same testbench from its own design
file, `designs/maputo_cta_x2.json`, whose bench define makes the testbench
instantiate `maputo_cta_x2` and expect two lanes, 19 BIST macros and lane
1's model copy at `BIST_FAIL` bit 18 (`tb/README.rst`). Both parts share the
reference model's cases, which do not depend on the lane count. CI runs the
derivative's lock, design, bench, mutants and coverage groups after those of
`maputo_cta`. In the CI run of commit 5979715 (20 minutes 47 seconds in
all, `91 passed, 0 failed` from `make test`), the derivative's groups took
9.1 minutes against 4.8 for `maputo_cta`, and its flow, equivalence, early
sign-off and target checks about 3 minutes more.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
