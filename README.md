# Maputo-CTA

Maputo-CTA is the LED constellation tracking accelerator of the headset SoC.
It takes blob centroids from four tracking cameras, keeps a track of every
blob from frame to frame, decodes each track's blink history into an LED ID,
and scores the DSP's P3P pose hypotheses by reprojecting the controllers' LED
model. The block, `maputo_cta`, is one flat ASAP7 block at 800 MHz with 18
SRAM macros at one projection lane, memory BIST and 16 scan chains.

![Routed layout](doc/layout.png)

**Status: signed off on the ECO layout.** Sign-off run F4 in `runs/` (the
ECO layout of commit 24b2617, on the frozen outline) ended with
`SIGNOFF PASS maputo_cta: 29 passed`; frozen, antenna, rebuilt, levels and
faults had nothing to judge. The project's own checks of what the command
does not measure (scan shift through every chain, no unknown control output
after reset, no BIST register on a functional memory path, SLVT share) pass
on the same netlist. `make signoff`, which rebuilds everything from a clean
checkout before it runs the command and those checks, has not yet been run
end to end; F4 judged a saved copy of the folder that its targets build.
Nothing is pending in `signoff/pending`.

The RTL is frozen (a later change needs a reason from a report, a review or a failing test), with the outline fixed in `flow/outline.json`: die
238.302 x 159.030 um, core 236.142 x 156.870 um, 53.9% start utilization at
3:2. The block has one projection lane, the count within one to three that
comes nearest 50,000 cells (53,136 at synthesis; run S1). The block is flat,
so there is no hierarchy to time flat.

## Targets and results

Measured figures are from run F4 (commit 24b2617) unless the row names
another run; memory timing and power rest on typical-only macro views and
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 1.25 ns, 40 ps uncertainty | +29.8 ps (func, bist) | F4 |
| Hold at FF, every mode | >= 0, 10 ps uncertainty (60 ps clk to aclk) | +0.34 ps (-0.97 ps before the ECO, F2) | F4 |
| AXI4-Lite clock | 400 MHz, synchronous | timed with the core clock | F4 |
| Scan shift | 100 MHz | +1,192 ps setup | F4 |
| DSP pose and result ports | 810 ps each way | budgets met (sdc, slack) | F4 |
| Blob stream | 560 ps each way | met | F4 |
| AXI, clocks, BIST pins; scan pins | 1.25 ns; 4 ns | met | F4 |
| Modes | func, shift, bist | all timed at SS, TT, FF | F4 |
| Outline | 3:2 rectangle, 54% start utilization | 238.302 x 159.030 um, 53.9% | frozen outline |
| Layers | signals M1 to M7, power M8 and M9 | met (routing, targets check) | F4, CI |
| Static IR drop | 3% per rail | 1.22% (blob-buffer band 1.12%) | F4 |
| SLVT share | at most 35% of cells | 3.3% | `scripts/vt_share.py` on F4's netlist |
| Scan chains | 16, lengths within 5% | 16 of 938 to 939 (0.1%) | `doc/pin_map.rst` |
| BIST march of every macro | under 20,000 cycles | 5,129 cycles, every macro passes | F4 bench |
| Functional SRAM paths | no register stage added by BIST | 18 of 18 macros pass | `make bist-paths` |
| Hypothesis time x lanes | at most 192 lane-cycles | 192 (1 lane) | F4 bench |
| Inlier latency | at most 20 cycles | 16 | F4 bench |
| Cells | ceiling 100,000 | 53,136 at synthesis, 60,042 placed | F4 |
| Routing and DRC | no violation | 0 router violations, DRC clean | F4 |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | F4 |
| Coverage | 90% of lines and branches | passed | F4 |

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and the
  derivation of the main sizes and budgets
- `doc/interface.rst`: ports, records, registers, reset behaviour and the
  rules that the testbench checks
- `doc/integration.rst`: what the SoC must provide, and the hand-off views
- `doc/pin_map.rst`: the scan and BIST pin map with chain lengths (generated)
- `doc/design_review.rst`: the faults found in the plan and what covers them
- `runs/`: the table of runs and a record of each run that decided something

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts, Yosys,
Verilator, KLayout, Python 3, and the installed sign-off command `signoff`,
which alone signs the design off. Synthesis, placement and routing,
simulation and equivalence run on the tools that `tools/README.rst` lists
with their versions and steps.

| Command | What it does |
|---|---|
| `make test` | unit testbenches, the reference model's tests and the target check's faulty cases; ends with `N passed, N failed` |
| `make ci-flow` | synthesis through global placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make final` | the flow to the routed GDS |
| `make eco` | the scripted ECO on the routed database, from sign-off's parasitics |
| `make views` | GDS, netlist, LEF, Liberty per mode and corner, SPEF and SDC in `build/views/` |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/maputo_cta.toml` and the project's own checks |
| `bash .ci/run` | what continuous integration runs; its test command is `make test` (about 6 minutes in a fresh clone) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
