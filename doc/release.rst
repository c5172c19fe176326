Maputo-CTA release 1.0
======================

Release 1.0 of ``maputo_cta`` is commit 2e9115f (2e9115f31005fe7ae7156f4c14dd3a9166cdad69), tagged
``v1.0``.
The block is one flat ASAP7 block of 238.302 x 159.030 um at 800 MHz, with
one projection lane, 18 SRAM macros, memory BIST and 16 scan chains. Run
F6 ran ``make signoff`` in a fresh clone of that commit, and release run R1
then ran ``signoff run signoff/maputo_cta.toml --release`` on the layout
that F6 built, which ended with
``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna,
levels, faults``. Nothing was pending.

Contents
--------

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
-------

The release run's figures are given in the record of sign-off run 6
and in the README's table of targets. Setup slack is +29.8 ps at SS, hold slack
+7.46 ps at FF, the static drop 1.22% of the supply on the worse rail, the
BIST march 5,129 cycles and a 48-LED hypothesis 192 cycles.

Known limitations
-----------------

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
