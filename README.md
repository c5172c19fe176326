# Maputo-CTA

Maputo-CTA is the LED constellation tracking accelerator of the headset SoC.
It takes blob centroids from four tracking cameras, keeps a track of every
blob from frame to frame, decodes each track's blink history into an LED ID,
and scores the DSP's P3P pose hypotheses by reprojecting the controllers' LED
model. The block, `maputo_cta`, is one flat ASAP7 block at 800 MHz with 18
SRAM macros at one projection lane, memory BIST and 16 scan chains. Its
derivative `maputo_cta_x2` has two projection lanes and 19 macros (section
Derivative below), and `maputo_cta_compact` is the same block and cell in a
die 20.2% smaller (section Compact outline below). The SoC takes
`maputo_cta` or `maputo_cta_compact`, never both.

![Floorplan of the routed layout: macros by function, cell density, pin groups by edge](doc/layout.png)

**Status: release 2.1, all three levels signed off.** Release 2.1 is
commit f79eb8b and holds the three levels (`doc/release.rst`); releases are
named by their commits. It adds `maputo_cta_compact` and leaves the layouts
of `maputo_cta` and `maputo_cta_x2` as release 2.0 built them: at commit
f79eb8b their synthesized netlists, routed and ECO DEF and GDS rebuild with
release 2.0's digests (`make layout-digest`). Run K3 signed the compact
level off with its figures recorded (`SIGNOFF PASS maputo_cta_compact: 29
passed`). Release runs R8 to R10 ran `signoff run signoff/LEVEL.toml
--release` on the three layouts at commit f79eb8b: `SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults`, `SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults` and `SIGNOFF PASS maputo_cta_compact: 30 passed; not applicable: frozen, antenna, levels, faults`
(`runs/release_2_1.rst`). Later commits add records and documents, and one
fix of the flow's content stamps (the level's geometry file and the
channel check became inputs of the floorplan and macro stages, so that a
change to them rebuilds those stages), which changes no layout. Nothing is pending in
`signoff/pending`. Frozen has nothing to judge in these layouts, antenna
does not apply because the kit has no antenna rules, and levels and faults
have nothing to judge.

Run F12 then ran `make signoff` of the three levels in a fresh clone of
commit 3274614 on a new machine with an empty build cache: `SIGNOFF PASS`
at every level (30 passed each), every own check passed, the layouts of
`maputo_cta` and `maputo_cta_x2` rebuilt with release 2.0's digests, the
compact level's figures equal K3's, and the views of all three levels
equal the committed ones byte for byte (`runs/release_2_1.rst`).
Continuous integration passed end to end on the same commit. Commit
3274614 differs from the release commit only in records, documents, a
comment and the flow's content stamps. Later commits correct the interface
specification and the plan where they misdescribed the RTL, and change no
design file.

Release 2.0 (commit bc20af4) made the new layouts of both first levels from
the RTL, with release 1.2's outline, pins and floorplan: each memory
wrapper gates its macro's clock with the macro's chip enable, register
groups that change in few cycles are clocked through gates, and spare cells
stand ready for later metal-only changes. Its figures below are from run
F11, in a fresh clone of its commit, and its release runs R6 and R7 passed
(`runs/release_2_0.rst`).

In the workload window of the locked bench, the macro clock pins see
53,316 rising edges against release 1.2's 1,368,360 (3.90%), and
sign-off's clock-pin activity and the project's own count on the final
netlist agree macro by macro. The standard cells, with the gates and
spares, take 8.29 mW against 13.2 mW. The workload power is 49.14
mW, of which 40.85 mW is the macros: the locked drop allowance of 37.0
mW, which takes every macro as accessed in every cycle, and 3.85 mW
from the macros' typical-only views. Both are estimates, and the release
claims no milliwatts that rest on them.

Release 1.2 (commit 48385f2) builds from its own commit: check it out, run
`make eco-source`, then `make signoff`, as its README says. Its RTL fix of
the queue is part of `rtl/` since release 2.0.

The outline is fixed in `flow/outline.json` and held by the limits' die
area goal: die 238.302 x 159.030 um, core 236.142 x 156.870 um, 53.9% start
utilization at 3:2. The block has one projection lane; the requirements
plan two projection lanes and 19 SRAMs, which is `maputo_cta_x2` (section
Derivative below). The block is flat, so there is no hierarchy to time
flat.

## Targets and results

Figures are from run F11 (release 2.0 layouts, built by F10 from commit
ca231f6) unless the row names another source; release runs R6 (commit
bc20af4) and R8 (commit f79eb8b) judged the same layout. Memory timing and power rest on typical-only macro views and
are estimates. Port groups give the worst setup slack at SS and hold slack
at FF over `func` and `bist` (scan pins in `shift`), from `make tables` on
F11's layout and sign-off's parasitics (`doc/timing/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Macro clock edges in the workload window | at most 20% of release 1.2's 1,368,360 | 53,316 (3.90%), equal to the cycles with a chip enable high, macro by macro, in sign-off's activity and the own count on the final netlist | F11, `make macro-clock-netlist` |
| Standard-cell power (`power_mw` - `macro_power_mw`) | at most release 1.2's 13.2 mW | 8.29 mW (clock 2.44, sequential 4.23, combinational 1.62), a goal of the sign-off configuration | F11 |
| Workload power | reported, macros as estimates | 49.14 mW: macros 40.85 mW (allowance 37.00 and views 3.85, both estimates) and standard cells 8.29 mW; release 1.2 91.30 mW | F11 |
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, 40 ps uncertainty | +43.9 ps (func, bist) | F11 |
| Hold at FF, every mode | >= 0, 10 ps uncertainty (60 ps clk to aclk) | +6.77 ps | F11 |
| Scan shift | 100 MHz | +1,185 ps setup; 16 of 16 chains shift on the final netlist | F11 |
| Macro clock pins | at most 60 ps slew at TT, within the pin's limit at SS | 31 to 33 ps at TT, 45 to 47 ps at SS (limit 227 ps); 41 to 42 and 60 to 61 ps at the gates' outputs (10 to 90%) | F11 tables |
| Outline and pins | release 1.2's | 238.302 x 159.030 um (37,897 um2); LEF abstract byte for byte release 1.2's | F11 goals, views |
| Layers | signals M1 to M7, power M8 and M9 | signals M1 to M7 (routing, targets check). Power: the M8 and M9 mesh, joined to the cells' M1 and M2 rails and the macros' M4 supply pins by 0.12 um M5 straps at a 2.7 um pitch over the whole core, which tap the thin rails at every crossing (specification, Power) | F11, CI, `flow/pdn.tcl` |
| Static IR drop | 3% per rail | 0.64% on the worse rail | F11 |
| SLVT share | at most 35% of cells | 3.6% | `make vt-share` in F11 |
| Scan chains | 16, lengths within 5% | 16 of 941 to 942 (0.1%), with 58 spare flip-flops | `doc/pin_map.rst` |
| BIST march of every macro | under 20,000 cycles | 5,129 cycles, every macro passes | F11 bench and gatesim |
| Functional SRAM paths | no register stage added by BIST | 18 of 18 macros pass | `make bist-paths` in F11 |
| Hypothesis time x lanes | at most 192 lane-cycles | 192 (1 lane) | F11 bench |
| Inlier latency | at most 20 cycles | 16 | F11 bench |
| Cells | ceiling 100,000 | 54,258 at synthesis, 62,204 placed | F11 |
| Spare cells | about 0.5% | 293 cells (0.47%) in 29 clusters | `doc/spares.rst` |
| Routing and DRC | no violation | 0 router violations. The deck ran on 77 of the die's 384 windows, with the memory macros as black boxes by their LEF pins, and found no marker in a judged rule; three more draws (D5 to D7) found none either, and the four covered 186 of the 384 windows (48.4%). It does not judge the 50,502 markers in the 14 rules that stock blocks also break. The SoC must run the full deck on the whole die with the memories' layout (integration notes, Layout checks) | F11, D5 to D7 |
| Antennas | no violation | not checked, because the kit has no antenna rules. The SoC must apply its own process flow's antenna rules after the merge | F11 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 and 20 of 20; seed 2: 29 of 30 and 19 of 20; seed 3: 25 of 30 (a miss of one) and 19 of 20 | F11, M4 |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.0% of branches | F11 |

## Open and known limits

- The seed-3 mutant draw of `maputo_cta` misses the 85% bar by one (25 of
  30). Every survivor of the seed and default draws is answered by an own
  test, a proof or a reason (`runs/mutants.rst`, `tb/README.rst`), but
  sign-off's count includes only its own bench.
- The even half of the spare clusters stands in one row across the middle
  of the die at `maputo_cta` and `maputo_cta_x2` (`doc/layout.png`),
  because their grid search widened the columns until enough points
  cleared the macros; their release 2.0 layouts are kept as they are. The
  compact level's grid keeps rows and columns in the core's proportion.
- Sign-off's equivalence compares the layouts with the spare flip-flops'
  clock gate held open. Shut, as in functional use, a spare flip-flop holds
  its power-up value, which the check cannot decide; the spares feed only
  scan inputs, which `scan_en` = 0 masks.
- Memory timing and power rest on the macros' typical-only views and are
  estimates; their paths carry a wider derate (10%) than the cells' 5%. The
  macro views charge every clock edge alike, so the saving of a compiled
  SRAM from the gating is not known, and the drop allowance still takes
  every macro as accessed in every cycle.
- The ECO repairs setup to 10 ps and hold to 7 ps (`maputo_cta`), to 6
  and 7 ps (`maputo_cta_x2`) and to 16 and 6 ps (`maputo_cta_compact`) on
  sign-off's parasitics, derived from the
  flow's extraction error on these layouts (`make eco-margin`); a layout
  change needs the derivation again. Three layouts of this release gave
  targets from 6 to 12 ps of setup, so the error moves by several ps from
  layout to layout.
- The bench's workload end differs between sign-off's simulator and the
  project's (95,776 against 95,761 ns at `maputo_cta`, 95,359 against
  95,369 ns at the derivative). Runs T1 to T3 (`runs/bench_end.rst`) found
  the cause in the locked bench: its three stimulus drivers share one
  random state, which the two simulators hand out in a different order
  from cycle 1. Release 1.2 (with its queue fix) and release 2.0 give equal
  port traces in every cycle, the derivative's sign-off end moved with the
  queue fix, and the design alone behaves alike in both simulators and from
  zero, ones and random starts. The bench is locked, so the difference
  stays; the macro clock counts cover sign-off's window.
- The locked bench's `resets` test with traffic checks the AXI responses
  at the first `aclk` edge that samples `aresetn` low, when the slave still
  shows its state from before the reset. From a random start in which that
  state holds a write half taken, the check fails (run G1: K2's compact
  netlist, random start seed 3; `runs/release_2_1.rst`). No run differs
  after the reset. Later layouts map the seeds to other states and pass,
  so the weakness remains and is listed here.
- The project's own scan shift and four-state benches fix their own time
  unit and precision and measure both clock periods, so the cell models can
  no longer stretch their clock; each fails on a copy at the models' 10 ps
  precision.
- A row's 4-bit frame stamp cannot tell a pose exactly a multiple of 16
  frames old from a current one, which only the late flag shows (interface
  specification, Pose scoring).
- The inlier latency figure is measured at the ports, less the fixed queue
  and result-port latencies that the unit benches assert.
- From a random two-state start (`+verilator+rand+reset+2`), the RTL bench
  stops at 1 ns on the result port's assertion that bounds its committed
  row count, before the reset has acted. Sign-off's RTL runs start from
  zeros and its gate-level runs from random states carry no assertions, so
  no verdict rests on it. Release 2.0 leaves that assertion as it is.
- The timing tables are the project's own sessions on sign-off's
  parasitics, and single endpoints can read differently from sign-off's
  timer by tens of ps (test integration document, Timing tables).
- The Liberty views carry no on-chip variation: the SoC must derate the
  block's arcs by 0.95 early and 1.05 late (integration notes).
- Sign-off's comparison of each final netlist with the RTL leaves the
  arithmetic registers to random cycles; the project's own proof of the
  final netlist against the RTL decides them (`make equivalence-final`).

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

**Status: release 2.1 (commit f79eb8b), signed off, with release 2.0's
layout.** Figures are from run F11 on the layout that F10 built in a fresh
clone of commit ca231f6, and from release runs R7 (release 2.0) and R9
(release 2.1) on that layout (`runs/release_2_0.rst`,
`runs/release_2_1.rst`), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Macro clock edges in the workload window | at most 20% of release 1.2's 1,437,958 | 55,038 (3.83%), equal to the cycles with a chip enable high, macro by macro, in sign-off's activity and the own count | F11 |
| Standard-cell power | at most release 1.2's 15.4 mW | 10.67 mW (clock 3.14, sequential 5.49, combinational 2.04) | F11 |
| Workload power | reported, macros as estimates | 53.71 mW: macros 43.03 mW (allowance 39.00 and views 4.03, estimates), standard cells 10.67 mW; release 1.2 97.72 mW | F11 |
| Setup at SS, every mode | 1.25 ns, 40 ps uncertainty | +38.5 ps (func, bist), shift +1,173 ps | F11 |
| Hold at FF | >= 0 | +7.02 ps | F11 |
| Outline and pins | release 1.2's | 249.588 x 166.590 um (41,579 um2); LEF abstract byte for byte release 1.2's | F11 goals, views |
| Static IR drop | 3% per rail | 0.65% (worse rail) | F11 |
| SLVT share | at most 35% | 4.3% | F11 |
| Scan chains | 16 within 5% | 16 of 1,036 to 1,037, all 16 shift, with 70 spare flip-flops | F11 |
| Spare cells | about 0.5% | 353 cells (0.47%) in 35 clusters | `doc/spares_x2.rst` |
| BIST | under 20,000 cycles, every macro | 5,129 cycles, 19 macros; lane 1's copy flagged by its planted fault | F11 bench |
| Functional SRAM paths | no BIST register stage | 19 of 19 | F11 |
| Hypothesis, lanes, inlier latency | at most 96 cycles at 2 lanes, at most 20 | 96, 2, 16 | F11 bench |
| Cells | ceiling 100,000 | 64,627 at synthesis, 75,413 placed | F11 |
| Routing, DRC | no violation | 0 router violations; the deck on 85 of 425 windows, no marker in a judged rule, 55,609 markers in stock-broken rules not judged; four draws covered 213 of 425 windows (50.1%) | F11, D5 to D7 |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20; seed 2: 29 of 30 and 18 of 20; seed 3: 28 of 30 and 16 of 20 | F11, M4 |
| Coverage | 90% | 99.7% of lines, 99.1% of branches | F11 |
| Hand-off views | read back within budgets | 76 of 76 port-group checks, at most 1.43 ps from the flat layout | commit 2686207 |

Open for the derivative: memory timing and power are estimates as for
`maputo_cta`; the spare clusters' row and the mutant survivors listed
above; its views have been read back around the block only.

## Compact outline `maputo_cta_compact`

`maputo_cta_compact` is `maputo_cta` in a die of 30,239 um2, 20.2% below
37,897 um2: the same RTL, design top, bench, synthesized netlist and cell
name, laid out anew. Its outline comes from release 2.0's synthesized
netlist at the lowest start utilization whose die lies within 30,300 um2
(68.2%), its floorplan from a table of regions made before the first
placement, and its pins are `maputo_cta`'s, mapped onto the smaller die on
the same edges, layers and order. Its configuration is
`signoff/maputo_cta_compact.toml`, its outline and geometry are in
`flow/maputo_cta_compact/`, and its views in `views/maputo_cta_compact/`
(`doc/pin_map_compact.rst`). Every make target takes
`LEVEL=maputo_cta_compact`. The specification's section Compact outline
gives the region table and the placed paths, and the integration notes'
section Outline `maputo_cta_compact` the pins, bumps and views.

![Floorplan of the compact level's ECO layout](doc/layout_compact.png)

Figures are from run K3 (`signoff run --record` on the ECO layout at
commit 8ac3de4, whose flow inputs equal the release commit's) unless the
row names another run; release run R10 judged the same layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Die area | at most 30,300 um2, 3:2 | 212.922 x 142.020 um, 30,239 um2 (37,897 for `maputo_cta`) | K3 goals |
| Start and placed utilization | the level's own, by the outline rule | 68.2% start; 68.7% planned over the rows, 56 to 74% placed by region | K1, region table |
| Setup at SS, every mode | 1.25 ns, 40 ps uncertainty, 5% OCV | +36.6 ps (func, bist), shift +1,196 ps | K3 |
| Hold at FF | >= 0 | +6.08 ps | K3 |
| ECO targets | derived on this layout | 16 ps setup and 6 ps hold, from K1's ECO layout; derived again on K3's layout, 12 and 7 ps, for the next layout (hold keeps +6.1 ps at sign-off) | K1, K3 |
| Standard-cell power | no higher than `maputo_cta` 2.0's 8.29 mW | 8.24 mW (clock 2.42, sequential 4.21, combinational 1.61), a goal of the sign-off configuration; 8.51 mW with SLVT clock buffers (K2) | K3 |
| Workload power | reported, macros as estimates | 49.09 mW: macros 40.85 mW (allowance 37.00 and views 3.85, estimates), standard cells 8.24 mW | K3 |
| Macro clock edges | at most 20% of release 1.2's 1,368,360 | 53,316 (3.90%), sign-off's activity and the own count equal on every macro | K3 |
| Static IR drop | 3% per rail, bumps of this die | 0.70% on the worse rail (308 feed points a rail) | K3 |
| SLVT share | at most 35% | 5.0% | K3 |
| Scan | 16 chains within 5%, spares included | 16 of 941 to 942, all 16 shift on the final netlist | K3 |
| BIST | every macro, under 20,000 cycles; no BIST stage on a functional path | 5,129 cycles; 18 of 18 macros | K3 |
| Hypothesis, lanes, latency | 192 lane-cycles at 1 lane, at most 20 | 192, 1, 16 | K3 bench |
| Cells | ceiling 100,000 | 54,258 at synthesis, 62,995 in the ECO layout | K3 |
| Spare cells | about 0.5%, half on a grid in proportion | 293 cells (0.47%) in 29 clusters, 14 on a 9 by 5 grid | `doc/spares_compact.rst` |
| Global routing | no overflow before detailed routing | none on any layer, 19.2% of the resources (14.8% for `maputo_cta`) | K1, K3 |
| Routing and DRC | no violation | 0 router violations; the deck on 66 of 330 windows, no marker in a judged rule, 42,722 markers in 13 stock-broken rules not judged; three more draws (D8) found none either, and the four covered 166 of the 330 windows (50.3%) | K3, D8 |
| Wire length | reported | 424,548 um (`maputo_cta`: 432,695 um in F11) | K3 |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 29 of 30, 20 of 20; 99.4% of lines, 99.0% of branches | K3 |
| Hand-off views | read back within budgets | 64 of 64 timed port-group checks, at most 1.2 ps from the flat layout | commit 8ac3de4 |

Open for the compact level: the gate-level random start G1 and the other
limits of `maputo_cta` above; memory timing and power are estimates.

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
- `doc/release.rst`: the contents and known limitations of releases 2.1, 2.0, 1.2, 1.1 and 1.0
- `doc/spares.rst`, `doc/spares_x2.rst`, `doc/spares_compact.rst`: the spare cells of each layout (generated)
- `doc/regions_compact.rst`: the compact level's region table (generated, part of the specification)
- `tb/README.rst`: the testbench's runs and what each checks
- `runs/`: the table of runs and a record of each run that decided something

## Hand-off views

`make views` builds them for each level from its ECO layout into
`build/views/` (`build/maputo_cta_x2/views/` for the
derivative): the GDS,
the netlist, the LEF abstract, Liberty for `func`, `shift` and `bist` at the
slow and fast corners, SPEF for both corners, an SDC per mode and the pin
map. The SPEF files are sign-off's own parasitics of that layout, from
`signoff run ... --only parasitics`, and every Liberty view is written from
them in a session with one corner loaded, so the views carry none of the
flow extraction's optimism (up to 7 ps of setup on the derivative). The
read-back times each view around the block and compares every port group
with the flat layout on the same parasitics: the largest difference was
1.10 ps for `maputo_cta` and 1.43 ps for `maputo_cta_x2` (commit 2686207,
views of release 2.0), against a bound of 3 ps, and 76 of 76 group checks
meet their budgets at each level. Release 2.0 keeps both LEF abstracts byte
for byte, names new reference registers in the SDC views and rewrites every
Liberty arc (integration notes, Changes in release 2.0). The Liberty arcs carry no on-chip variation, so
the SoC must derate the block's arcs by 5% as the integration notes say.
The GDS contains the memories as empty cells, because the kit ships no
layout for them, and the SoC's merge supplies it. Sign-off's LVS on this kit
traces the GDS's metal and vias to the cells' pins, with the memories as
black boxes, and extracts no device. The LEF, the six Liberty files and the
three SDCs of each level are committed in `views/`,
`views/maputo_cta_x2/` and `views/maputo_cta_compact/` (whose files carry
the cell name `maputo_cta`, and whose read-back passed 64 of 64 timed
port-group checks within 1.2 ps of the flat layout, commit 8ac3de4), and
the pin maps in `doc/`; sign-off's rebuilt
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
| `make views-changes` | the committed views against those just built, arc by arc |
| `make eco-margin` | the flow's extraction against sign-off's on the worst ends of each clock pair, and the ECO targets that follow |
| `make views` | the hand-off views in `build/views/`; `make views-readback` reads them back around the block |
| `make tables` | the timing tables of the test integration document, from a sign-off run's parasitics |
| `make picture` | `doc/layout.png` and `doc/layout_routed.png` from the ECO layout, with the macro clock gates and the spare clusters marked |
| `make macro-clock` | a checker bound to every memory wrapper counts gated clock edges against cycles with the chip enable high in the workload and BIST runs; `make macro-clock-cases` sees it flag a gate enable held open and held closed, and `make macro-order-cases` sees the macro models' BIST order and stall checks fail on their planted faults |
| `make macro-clock-netlist` | the bench's workload on the final netlist with a counter in every macro model, compared macro by macro with the clock-pin activity of a sign-off run (run in `make signoff`); `make macro-clock-netlist-case` sees the comparison fail on a doctored activity |
| `make macro-activity` | each macro's chip-enable duty and clock cycles in a sign-off run's workload window, and the workload power split into the drop allowance, the macro views' estimate and the standard cells |
| `make macro-gates-case` | the clock tree hooks' check that every macro clock pin is driven by its own gate, on the placed layout and on a copy with one pin moved onto the clock net, which it must refuse |
| `make survivor-cases` | own tests that catch mutant survivors of the seed and default draws (`runs/mutants.rst`, `tb/README.rst`) |
| `make spare-list` | the spare cells of the ECO layout for the integration notes (`doc/spares.rst`) |
| `make mapped-pins` | `flow/pins/LEVEL.tcl` for a level in another outline: `maputo_cta`'s released pins on the same edges, layers and order, the DSP interfaces moved as blocks to the centres that the level's floorplan gives |
| `make region-table` | the table of regions of a level with its own arrangement (`doc/regions_compact.rst`); `make region-table-case` sees it refuse an overfull region |
| `make channels-case` | the macro placement's check that every macro pin edge faces 18 um of clear channel, on the floorplan and on a copy with a macro moved into the queue's channel, which it must refuse |
| `make frozen-pins` | `flow/pins/LEVEL.tcl`, the released pins of a level from release 1.2's LEF abstract, which the floorplan places |
| `make layout-digest` | digests of the netlist and layouts, to compare two rebuilds |
| `make signoff` | the three levels in turn, each from a clean build: every stage, the ECO, the views, `signoff run signoff/LEVEL.toml` (with `SIGNOFF_FLAGS`, for example `--record`) and the project's own checks; `make signoff-level LEVEL=...` for one level. In run F10 (fresh clone of commit ca231f6, both levels side by side on 15 cores) each level built its layout, ECO and views in about 30 minutes; sign-off and the own checks then took 55 and 60 minutes in run F11 |
| `make equivalence-final` | proves the final netlist after the ECO equal to the RTL; `make equivalence-final-case` sees the proof refuse a netlist with its `irq` buffer made an inverter (both run in `make signoff`) |
| `make drc-draws` | sign-off's DRC on three more window draws of the ECO layout, and the share of windows that the four draws cover |
| `tests/proofs/*.sh` | each proves that a surviving mutant changes no output, and that the same proof fails on a change that does (20 s to a minute each) |
| `bash .ci/run` | what continuous integration runs: sign-off's lock, design, bench, mutants and coverage groups of both parts, the compact level's lock, design and bench groups, every mutant proof, the flow through global placement with the channel and macro gate checks and their refused cases, the compact level's region table and its refused case, equivalence, the early sign-off, the target check and the feed points of the three levels, the test command `make test`, the macro clock tests and the survivor cases. It passed end to end on commit 3274614 (39 minutes) |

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
