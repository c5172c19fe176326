Maputo-CTA releases
===================

Release 2.1
-----------

Release 2.1 is commit f79eb8b (f79eb8b3c4bc6980e1e50446c42f8b1881436d60). It adds the level
``maputo_cta_compact`` and keeps ``maputo_cta`` and ``maputo_cta_x2`` as
release 2.0 built them. It is named by its commit.

What changed
~~~~~~~~~~~~

- ``maputo_cta_compact`` is ``maputo_cta``, the same RTL, netlist and cell
  name, in a die of 212.922 x 142.020 um (30,239 um2, 20.2% below
  ``maputo_cta``'s 37,897 um2). The two levels are one logical block in
  two outlines, and the SoC takes one of them.
- Its floorplan was designed anew from a table of regions: the ID decoder
  moves to the east region, the histories share an 18 um channel, the LED
  model copy stands under the queue, and every macro pin edge faces 18 um
  of clear channel, which the macro placement checks.
- Its pins are ``maputo_cta``'s on the same edges, layers and order, mapped
  onto the smaller die; its feed points lie under the bumps of this die.
- It places at a density of 0.75, builds its clock tree in LVT buffers,
  spreads its spare clusters on a grid in the core's proportion, and
  derives its own ECO targets. ``maputo_cta`` and ``maputo_cta_x2`` keep
  their settings, and their netlists and layouts rebuild with release
  2.0's digests.
- The project's own scan shift and four-state benches fix their time unit
  and check both clock periods.

Figures
~~~~~~~

.. list-table:: ``maputo_cta_compact`` against ``maputo_cta`` 2.0 (runs K1, K3 and F11)
   :header-rows: 1

   * - Figure
     - ``maputo_cta``
     - ``maputo_cta_compact``
   * - Die area
     - 37,897 um2
     - 30,239 um2
   * - Start utilization
     - 53.9%
     - 68.2%
   * - Standard cells placed (after repair)
     - 59,627 cells, 10,172 um2
     - 59,623 cells, 10,142 um2
   * - Wire length (routed)
     - 432,695 um
     - 424,548 um
   * - Global-routing overflow before detailed routing
     - none, 14.8% used
     - none, 19.2% used
   * - Setup at SS, hold at FF after the ECO
     - +43.9 ps, +6.77 ps
     - +36.6 ps, +6.08 ps
   * - Static IR drop, worse rail
     - 0.64%
     - 0.70%
   * - Standard-cell power
     - 8.29 mW
     - 8.24 mW
   * - Workload power, macros as estimates
     - 49.14 mW
     - 49.09 mW

The runs
~~~~~~~~

Run K3 signed ``maputo_cta_compact`` off on its ECO layout and recorded its
figures (``SIGNOFF PASS maputo_cta_compact: 29 passed``). Release runs R8
to R10 ran ``signoff run signoff/LEVEL.toml --release`` at commit f79eb8b on
the three layouts: ``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults``, ``SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults`` and ``SIGNOFF PASS maputo_cta_compact: 30 passed; not applicable: frozen, antenna, levels, faults``. The run records are
``runs/release_2_1.rst`` and ``runs/bench_end.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

- The locked bench's reset check fails from one random start on one
  compact netlist (run G1), a weakness of the bench that later layouts do
  not show.
- The bench's workload end differs between the simulators by a race in
  the locked bench.
- The released levels keep their spare clusters' single row, and the
  seed-3 mutant draw of ``maputo_cta`` stays one short of its bar.
- No fresh clone ran ``make signoff`` of the three levels for this release.
- The memory views are typical only, so memory timing and the macros'
  power are estimates.

Release 2.0
-----------

Release 2.0 is commit bc20af4 (bc20af4797cf823c16b9c75621cb5cb700d47082), new layouts of both levels from the
RTL. It is named by its commit.

What changed
~~~~~~~~~~~~

- Each memory wrapper clocks its macro through its own clock gate
  (``ICGx5_ASAP7_75t_SL``), enabled by the macro's chip enable after the
  BIST multiplexer and, in test, by ``scan_en``. An assertion in each
  wrapper holds the gated clock high in exactly the cycles that select the
  macro. No register stage and no cycle were added to any path.
- Register groups that change in few cycles are clocked through the
  general gate: six groups in each association lane (the track maps and the
  read, match, build and frame registers), the configuration registers and
  the queue's pose registers, about 3,700 flip-flops in the RTL of ``maputo_cta``. Each
  enable is the group's own load condition or wider, with an assertion that
  no change of the group is hidden.
- Spare cells, 0.47% of each layout's cells, with their flip-flops in the
  scan chains behind a gate that is shut in ``func`` (integration notes,
  Changes in release 2.0).
- The queue fix of release 1.2 is part of ``rtl/hyp_queue.sv``, and the
  bench is the locked one. The functional-ECO stage and its patches are
  gone, so both levels build from ``rtl/`` and ``tb/`` alone.
- The macro models count idle BIST cycles by time, since a gated macro sees
  no idle clock edge.
- The floorplan places release 1.2's pins one by one, so both LEF
  abstracts are unchanged. The SDC views name new reference registers, and
  every Liberty arc moved with the new layout (integration notes).

Figures
~~~~~~~

.. list-table:: Release 2.0 against release 1.2 on the locked workload (runs F11 and B1)
   :header-rows: 1

   * - Figure
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Macro clock edges in the workload window
     - 53,316 (3.90% of 1,368,360)
     - 55,038 (3.83% of 1,437,958)
   * - Standard-cell power, measured
     - 8.29 mW (13.22)
     - 10.67 mW (15.36)
   * - Workload power, with the macros as estimates
     - 49.14 mW (91.30)
     - 53.71 mW (97.72)
   * - Setup at SS, hold at FF
     - +43.9 ps, +6.77 ps
     - +38.5 ps, +7.02 ps
   * - Spare cells
     - 293 in 29 clusters
     - 353 in 35 clusters

The macros' share of the workload power is the locked drop allowance and
what the typical-only macro views charge, so the release claims the cut in
macro clock edges and the standard-cell power, and no milliwatts of the
macros (integration notes, Changes in release 2.0).

The runs
~~~~~~~~

Run F10 built both levels side by side in a fresh clone of commit ca231f6
with an empty build folder. Its sign-off failed only the equivalence of the
spare flip-flops, which a shut gate leaves holding their power-up value.
Run F11 ran ``make signoff-level`` again in that clone at commit 423b813,
which holds the spare gate open for that comparison, reusing F10's stages
by their content stamps: ``SIGNOFF PASS maputo_cta: 29 passed`` and
``SIGNOFF PASS maputo_cta_x2: 29 passed``, with the figures recorded in
``runs/signoff.csv``. Release runs R6 and R7 ran ``signoff run signoff/LEVEL.toml --release`` on F10's layouts at commit bc20af4, which adds to F11's commit
the own count's change and the recorded figures: ``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults`` and ``SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults``. The run record is
``runs/release_2_0.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

- The seed-3 mutant draw of ``maputo_cta`` catches 25 of 30, one short of
  the bar; every survivor is answered by an own test, a proof or a reason.
- The even half of the spare clusters stands in one row across the die.
- Sign-off's equivalence compares with the spare gate held open.
- The memory views are typical only, so memory timing and the macros'
  power are estimates.
- Release 1.2 (commit 48385f2) builds from its own commit, with ``make
  eco-source`` before ``make signoff``.

Release 1.2
-----------

Release 1.2 is commit 48385f2 (48385f2e26a4ddf2c4b9f5ea74f9e5f7ae70a57d), a functional ECO of release 1.1
(commit 0bd7381) in both levels. It is named by its commit; no tag is
needed to find it.

The fix
~~~~~~~

The interface specification (Pose scoring) gives a pose taken into an empty
queue its first model read 7 to 10 cycles after the take, and the DSP
schedules its RANSAC passes on that range. In release 1.1 a second pose
taken in the next cycle pushed the first pose's head read back by a cycle,
because the queue's write goes ahead of its read, so at one slot phase in
four the first read came 11 cycles after the take. Pose ready now also
drops for the cycle after a pose is taken into an empty queue. The first
three poses of a burst are taken at edges T, T + 3 and T + 4 (T, T + 1 and
T + 4 before); no pose starts later, so scoring throughput is unchanged. The specification's queue
section says so, and it now also states that a BIST start is ignored while
a march runs, as the controller and the bench already did.

The patch
~~~~~~~~~

``rtl/`` and ``tb/`` stay as release 1.1 left them, so ``make`` rebuilds
the released layouts bit for bit; the change is ``eco/queue_first_read.patch``,
which ``make eco-source`` applies to a copy (``eco/README.rst``). It changes
one expression of ``hyp_queue``'s ready register and the burst probe, which
now holds the first pose of a burst to a lone pose's latency at every slot
phase and the next two poses to T + 3 and T + 4. The probe fails on release
1.1's RTL and passes on the fix (run P1).

Sign-off's register-by-register comparison of each released layout with
the synthesis of the patched RTL names one register whose next state
differs, the pose ready register. Each level's gate patch
(``eco/LEVEL.tcl``) adds two cells between existing nets and that
register's D pin, placed in free sites beside the logic that they join,
with every other cell locked, and the router reroutes the touched nets
incrementally. The release's timing ECO then runs on the patched layout's
sign-off parasitics. No register was added, so the scan chains and clock
tree are unchanged.

.. list-table:: Frozen figures against the released ECO layout
   :header-rows: 1

   * - Figure
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - cells_added
     - 2
     - 4
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - 5
     - 9

``maputo_cta_x2``'s two more cells are hold buffers of its timing ECO. The
frozen check kept ports, pins, pin order, outline, placement and clock tree
with no exception.

The runs
~~~~~~~~

Run F9 ran ``make signoff-level`` for both levels, side by side, in a fresh
clone of commit 48385f2 with an empty build folder. It rebuilt release
1.1's layouts with release 1.1's digests, then the functional ECO, the
views and sign-off, which gave ``SIGNOFF PASS maputo_cta: 31 passed`` and
``SIGNOFF PASS maputo_cta_x2: 31 passed`` (not applicable: antenna, levels,
faults), and the project's own checks passed for both: scan shift through
16 of 16 chains, the four-state checks of RTL, synthesis and layout, BIST
paths 18 of 18 and 19 of 19, SLVT 3.3% and 6.5%, and the final netlist
proved equal to the patched RTL, with the one-gate case refused. Release
runs R4 and R5 then ran ``signoff run signoff/LEVEL.toml --release`` on
F9's layouts, each with its own output folder: ``SIGNOFF PASS maputo_cta: 31 passed`` (R4, 37 minutes) and ``SIGNOFF PASS maputo_cta_x2: 31 passed`` (R5, 44 minutes), not applicable: antenna, levels, faults. Nothing was pending.

.. list-table:: Time of F9 on the 15-core machine, sign-off at eight jobs
   :header-rows: 1

   * - Level
     - Wall time
   * - ``maputo_cta``
     - 94 min
   * - ``maputo_cta_x2``
     - 113 min
   * - both, side by side
     - 113 min

Figures of F9 (unchanged from release 1.1 where not named):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Setup slack at SS, hold slack at FF
     - +29.8 ps, +7.46 ps
     - +30.5 ps, +8.54 ps
   * - DSP pose inputs, worst setup slack at SS (own tables)
     - +135.3 ps (+192.5 ps in release 1.1)
     - +127.6 ps (+175.3 ps in release 1.1)
   * - Scan shift setup
     - +1,192 ps
     - +1,187 ps
   * - Static drop, worse rail
     - 1.22%
     - 1.25%
   * - Workload power (macros estimated)
     - 91.3 mW
     - 97.7 mW
   * - Mutants caught, default draw (run M3 and F9)
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Coverage of lines and branches
     - 99.4%, 98.9%
     - 99.7%, 99.1%

What the SoC must do
~~~~~~~~~~~~~~~~~~~~

Replace the Liberty views of the level that it uses, and the netlist, GDS
and SPEF. Nothing changes at the pins: the LEF and the SDC views are byte
for byte those of release 1.1, and outline, pins, macros and clock tree are
where release 1.1 put them. In the Liberty views four arcs moved, the
largest being ``dsp_pose_valid``'s setup to ``clk``, by up to +76 ps at the
slow corner (integration notes, Changes in release 1.2). The DSP's pose
handshake sees ``dsp_pose_ready`` low for one cycle after a pose taken into
an empty queue, as the interface specification states.

Known limits
~~~~~~~~~~~~

Those of release 1.1 hold, except the queue's first read, which this
release fixes. The seed 2 and 3 mutant draws and the further DRC draws ran
on release 1.1's RTL and layouts, not on the patched ones. The result
port's assertion that stops the RTL bench from a random two-state start was
left as it is; release 1.2's patch keeps to the queue fix.

Release 1.1
-----------

Release 1.1 is commit 0bd7381 (0bd73812a93162f4c487a3b5972b27755da9aa48). The tag ``v1.1`` was set
on it where the release was made, but a clone need not carry tags, so the
commit names the release. It contains both levels of the block:

* ``maputo_cta``, one projection lane and 18 SRAM macros, die 238.302 x
  159.030 um, with the RTL and layout of release 1.0 unchanged (the same
  netlist, DEF and GDS digests);
* ``maputo_cta_x2``, two projection lanes and 19 SRAM macros, die 249.588
  x 166.590 um, the configuration that the requirements plan (96 cycles a
  48-LED hypothesis).

Run F8 ran ``make signoff`` for each level in a fresh clone of that commit
with an empty build folder, and release runs R2 and R3 then ran
``signoff run signoff/LEVEL.toml --release`` on the layouts and views that
F8 built (record in the run records, Release 1.1 runs). R2 ended with
``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna,
levels, faults`` and R3 with ``SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen,
antenna, levels, faults``. Nothing was pending.

What changed since 1.0, and why:

* The hand-off views of both levels are written from sign-off's own
  parasitics of the ECO layout, not from the flow's extraction, which read
  up to 7 ps of setup and 5 ps of hold better. The read-back compares every
  port group of the views with the flat layout on the same parasitics
  (largest difference 1.0 ps and 0.9 ps). The Liberty arcs carry no
  on-chip variation, and the integration notes give the derates that the
  SoC must apply.
* The derivative has its own views (``views/maputo_cta_x2/``), pin map,
  test integration content and integration notes.
* The testbench gained probe runs and a scene after the cases, which catch
  survivors of sign-off's default and seed draws of both levels. Five mutant
  proofs run in CI.
* ``make signoff`` also proves each final netlist equal to the RTL, which
  decides the arithmetic registers that sign-off's comparison with the RTL
  leaves to random cycles, and sees the proof refuse a changed netlist.
* ``make drc-draws`` runs sign-off's DRC on three more window draws.

Figures of the release runs (R2, R3):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Setup slack at SS, hold slack at FF
     - +29.8 ps, +7.46 ps
     - +30.5 ps, +8.54 ps
   * - Scan shift setup
     - +1,192 ps
     - +1,187 ps
   * - Static drop, worse rail
     - 1.22%
     - 1.25%
   * - Workload power (macros estimated)
     - 91.3 mW
     - 97.7 mW
   * - Mutants caught, default draw
     - 30 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - Coverage of lines and branches
     - 99.4%, 98.9%
     - 99.7%, 99.1%
   * - DRC windows of four draws together (runs D2 to D4)
     - 180 of 384 (46.9%), no marker in a judged rule
     - 210 of 425 (49.4%), no marker in a judged rule

Known limits of both levels:

* The macros have typical-only timing views, so memory timing (10% derate)
  and memory power are estimates.
* Sign-off checks the layout only in part: DRC on window samples with the
  memories as black boxes, LVS without device extraction, no antenna rules
  in the kit. The SoC must run the checks of the integration notes, section
  Layout checks, after its merge.
* The GDS contains the memories as empty cells.
* The ECO's repair targets rest on the measured extraction error of each
  level's layout and must be derived again after a layout change.
* A row's 4-bit frame stamp aliases poses a multiple of 16 frames old.
* A pose taken into an empty queue with a second pose right behind it can
  have its first read 11 cycles after the take, one more than the interface
  specification states (testbench document, Probes). Release 1.2 fixes
  it.
* Sign-off's mutant figures still count the survivors that the project's
  proofs decide. Survivors that remain, with their reasons, are in the
  testbench document.

Known limits of ``maputo_cta_x2`` alone: its views and tables are new in
this release and have been read back only around the block, not in an SoC.

Release 1.0
-----------

Release 1.0 of ``maputo_cta`` is commit 2e9115f (2e9115f31005fe7ae7156f4c14dd3a9166cdad69); the
tag ``v1.0`` on it is a convenience that a clone need not carry.
The block is one flat ASAP7 block of 238.302 x 159.030 um at 800 MHz, with
one projection lane, 18 SRAM macros, memory BIST and 16 scan chains. Run
F6 ran ``make signoff`` in a fresh clone of that commit, and release run R1
then ran ``signoff run signoff/maputo_cta.toml --release`` on the layout
that F6 built, which ended with
``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna,
levels, faults``. Nothing was pending.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file
     - ``rtl/``, listed in ``design.json``
   * - Macro simulation models
     - ``sim/macros/``
   * - Testbench and its runs
     - ``tb/``, ``tests/cases/``
   * - Reference model and its tests
     - ``model/``, ``tests/model/``
   * - Constraints by mode, and the merged constraints of the flow
     - ``constraints/``
   * - Synthesis, floorplan, scan, power grid, placement, clock tree,
       routing and ECO scripts
     - ``tools/``, ``flow/``, ``Makefile``
   * - Sign-off configuration and the specification's limits
     - ``signoff/``
   * - LEF abstract, Liberty for ``func``, ``shift`` and ``bist`` at the slow
       and fast corners, SDC per mode
     - ``views/``, rebuilt and compared by ``make signoff``
   * - GDS (memories as empty cells), netlist and SPEF
     - built by ``make views`` into ``build/views/``, not committed
   * - Scan and BIST pin map with chain lengths
     - ``doc/pin_map.rst``
   * - Specification, interface, integration notes, test integration
     - ``doc/``
   * - Run records
     - ``runs/``

Figures
~~~~~~~

The release run's figures are given in the record of sign-off run 6
and in the README's table of targets. Setup slack is +29.8 ps at SS, hold slack
+7.46 ps at FF, the static drop 1.22% of the supply on the worse rail, the
BIST march 5,129 cycles and a 48-LED hypothesis 192 cycles.

Known limitations
~~~~~~~~~~~~~~~~~

- The macros have typical-only timing views. Memory timing carries a 10%
  derate in place of the cells' 5% and, with the memory power, is an
  estimate.
- The hand-off views' SPEF comes from the flow's own extraction, which has
  one model for both corners, and the Liberty views are built on it.
- The ECO's repair targets (9 ps of setup, 8 ps of hold) rest on the error
  of the flow's extraction against sign-off's that run F5 measured, at most
  4.4 ps of hold and 5.2 ps of setup.
- A row's 4-bit frame stamp cannot tell a pose exactly a multiple of 16
  frames old from a current one, and only the late flag shows such a pose.
- The inlier latency is measured at the ports, less the fixed queue and
  result-port latencies that the unit benches assert.
- Sign-off checks the layout only in part, because the ASAP7 kit has no
  sign-off decks and no antenna rules. In runs F6 and R1 the DRC deck ran on
  77 of the die's 384 windows of 10 um, with the memory macros as black
  boxes by their LEF pins, and did not judge the 51,130 markers in the 13
  rules that stock blocks also break. LVS traced the GDS's metal and vias to
  the cells' pins and extracted no device. Antenna was not checked. The
  integration notes (section Layout checks) give what the SoC must run after
  its merge.
- The GDS contains the memories as empty cells, because the kit ships no
  layout for them. The SoC's merge supplies it.
