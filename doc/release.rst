Maputo-CTA releases
===================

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
