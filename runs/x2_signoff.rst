Derivative: first full pass
===========================

Run X2, commit dcfaa46: ``make signoff-level LEVEL=maputo_cta_x2`` on the
working build of run X1, with every stage after the floorplan, the scan
stitch (16 chains of 1,032 to 1,033 with four lockup latches), the clock
trees, routing, the scripted ECO, the GDS and the views named
``maputo_cta_x2``, then ``signoff run signoff/maputo_cta_x2.toml`` in full
(8 jobs, 27 minutes) and the project's own checks. Run X2r then ran the same
command on the same layout with ``--record``.

Verdict
-------

.. code-block:: text

   X2   SIGNOFF FAIL maputo_cta_x2 (not signed off): 29 passed; failed: record;
        not applicable: frozen, antenna, levels, faults
        error run: runs/signoff.csv has no row for maputo_cta_x2: run once with --record, and commit it
   X2r  SIGNOFF PASS maputo_cta_x2: 29 passed; not applicable: frozen, antenna, levels, faults, record

The only miss of X2 was the record: a new level has no row in
``runs/signoff.csv`` until one run writes it. X2r wrote 19 figures, which
are committed, so the next run compares against them. The own checks
passed on X2's final netlist: scan shift through all 16 chains (2,130
cycles at 10 ns), no unknown control output after reset on RTL, synthesis
and layout, 19 of 19 macros with no BIST register on a functional path, and
6.5% SLVT.

Misses by class
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Result
     - Worst figure
   * - Setup
     - met in every mode and corner
     - +30.5 ps, ``func`` and ``bist`` at SS (ID decoder rank registers)
   * - Hold
     - met
     - +8.54 ps, ``func`` at FF
   * - Slew, capacitance, fanout
     - met (19 of 19 items; neither Liberty nor the SDC limits fanout)
     - \-
   * - Clocks
     - met (24 of 24)
     - skew 26.2 ps, port skew 11.6 ps, slew 32.4 ps, latency 211 ps
   * - DRC
     - no marker in a judged rule; 85 of 425 windows of 10 um checked, memories as
       black boxes, 55,925 markers in 13 rules that stock blocks also break
     - 0
   * - IR drop
     - met
     - 1.25% on VSS (8.78 mV), 1.19% on VDD, both at track table camera 2
   * - Electrical
     - met
     - \-
   * - Record
     - missed in X2, written in X2r
     - no row for the level

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``maputo_cta`` (F6)
     - ``maputo_cta_x2`` (X2)
   * - Cells at synthesis (sign-off's count)
     - 53,136
     - 64,227
   * - Placed cells, cell area
     - 60,734, 10,266 um2
     - 73,072, 11,938 um2
   * - Utilization of the core
     - 56.1%
     - 56.1%
   * - Hold buffers of the ECO
     - 695
     - 677
   * - Setup, hold
     - +29.8 ps, +7.46 ps
     - +30.5 ps, +8.54 ps
   * - Scan shift setup
     - +1,192 ps
     - +1,187 ps
   * - Power on the workload (estimate)
     - 91.3 mW
     - 97.7 mW (macros 82.4 mW)
   * - IR drop, worse rail
     - 1.22%
     - 1.25%
   * - Hypothesis, inlier latency, BIST
     - 192, 16, 5,129 cycles
     - 96, 16, 5,129 cycles
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 26 of 30, 15 of 20
   * - Coverage (lines, branches)
     - 99.4%, 98.5%
     - 99.7%, 98.7%

The ECO targets were derived for this layout (``make eco-margin`` on the base
layout against the sign-off subset's parasitics: the flow read setup up to
7.02 ps better than sign-off at SS and hold up to 5.21 ps better at FF), so
it repaired to 11 ps of setup and 9 ps of hold. The base layout already met
at sign-off (setup +30.5 ps, hold +0.58 ps), and the ECO raised hold to
+8.54 ps with 677 buffers and a clean route.

Worst paths
-----------

The five worst setup and hold endpoints of every mode and corner are in
``doc/timing_x2/corner_paths.rst`` (``make tables LEVEL=maputo_cta_x2`` on
X2's parasitics). Worst of each mode:

.. code-block:: text

   func  SS setup  +30.03  u_cta.u_id_decoder.stage2_rank[2]        other (u_id_decoder)
   func  SS setup  +35.70  u_cta.u_proj[1].u_lane.x_low[29]          inlier pipeline
   func  FF hold    +8.97  u_cta.u_result_port.gen_row[1]...entry[4]/SI   scan
   shift SS setup +1187.2  u_cta.u_reset_sync.u_sync.first_stage     reset
   shift FF hold    +8.97  u_cta.u_result_port.gen_row[1]...entry[4]/SI   scan
   bist  SS setup  +30.03  u_cta.u_id_decoder.stage2_rank[2]        other (u_id_decoder)
   bist  FF hold    +8.97  u_cta.u_result_port.gen_row[1]...entry[4]/SI   scan

The pose, ready and track-table paths of the specification's derivative
section, on the routed base layout with the flow's extraction
(``make lane-paths-final LEVEL=maputo_cta_x2``):

.. code-block:: text

   pose pins to channel registers             257     183.1    68.5
   dsp_result_ready to result hold enables    258     100.9    45.2
   queue pose register to lane 0 control      280     393.9   104.3
   queue pose register to lane 1 control      288     467.4   104.2
   lanes_ready to pose_start                  249     520.3   103.2
   track-table read data to lane 0             62     762.1    59.6
   track-table read data to lane 1             62     759.8    57.1

``maputo_cta`` unchanged
------------------------

Run C1: ``make eco`` and ``make layout-digest`` in a fresh clone of commit
179028a (the Makefile's levels, the derivative's floorplan branches and
the per-level ECO targets in place) with an empty build folder, 23 minutes:

.. code-block:: text

   b859144a32e45f7b  build/flow/synth/maputo_cta.v  (bytes)
   77779f1c754dced6  build/flow/scan_chains.tsv  (bytes)
   aef37e3f71d7fd42  .../results/asap7/maputo_cta/base/6_final.def  (bytes)
   ab4acf5c5b28a6f7  .../results/asap7/maputo_cta/base/6_final.gds  (gds, dates left out)
   86586e6224deaa40  .../eco/results/asap7/maputo_cta/base/6_final.def  (bytes)
   db79c34994a005c8  .../eco/results/asap7/maputo_cta/base/6_final.gds  (gds, dates left out)

These are release 1.0's digests. Later commits change the testbench, the
derivative's files, CI and documents, none of which is an input of
``maputo_cta``'s layout.

Not run or weak
---------------

- ``make signoff`` for both levels from a clean checkout was not run; X2 ran
  on the working build, and ``maputo_cta`` was last signed off in F6 and R1
  on its release commit.
- Sign-off's equivalence check passed, noting that 862 of 51,341 compare
  points rest on 20,000 random cycles and not on a proof, and that the scan
  outputs are not compared.
- Four mutants of 30 and five of 20 survive (26 and 15 meet the bars of
  85% and 70% with no margin on the first). None is proved equivalent: a
  reciprocal correction bit, a track table write-data bit that every row's
  second write of a frame hides, the ID decoder's post acceptance, a blob
  buffer's BIST compare bit 27 that the macro models cannot fault, and
  control mutants in lane 1's row gate, the AXI reset, the codebook write
  enable, the result port's observation start and an association lane's
  read enable.
- Memory timing and power rest on the typical-only macro views and are
  estimates. The views and the pin map committed in ``views/maputo_cta_x2/``
  were built from X2's layout before the run, and sign-off's rebuilt check
  held them equal (11 of 11).

Run F7: both levels from a clean checkout
-----------------------------------------

``make signoff`` in a fresh clone of commit 0d104a9 with an empty build
folder, 92 minutes: both levels rebuilt from synthesis through the ECO and
views, each signed off, then the own checks.

.. code-block:: text

   SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults
   SCAN SHIFT PASS 16 chains (both levels); xcheck rtl, synth, layout PASS (both)
   bist paths: 18 of 18 (maputo_cta), 19 of 19 (maputo_cta_x2)

The derivative's record check now compares against X2r's row and passes.
``make layout-digest`` in that clone gave release 1.0's six digests for
``maputo_cta`` (netlist b859144a32e45f7b, ECO DEF 86586e6224deaa40).
