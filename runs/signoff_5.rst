Sign-off run 5: make signoff from a clean checkout
==================================================

Run F5 is ``make signoff`` in a fresh clone of commit 299fce3 with an empty
build folder: synthesis, every layout stage, the sign-off subset that the
ECO reads, the ECO, the hand-off views, ``signoff run
signoff/maputo_cta.toml`` (8 cores) and the project's own scripts. It took
50 minutes and ended with exit status 0.

Verdict::

   SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts passed on the same ECO netlist: ``scan_shift: 16 of 16
chains passed``, ``xcheck`` on RTL, synthesis and layout, 18 of 18 macros in
the BIST path check, and ``slvt_share: 3.3% of 60734 cells (at most 35%)``.

Wall time per stage
-------------------

Taken from the time stamps of the run's log and of the stage stamps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 12 s
   * - floorplan, macros, taps, power grid
     - 14 s
   * - global placement, pins, placement
     - 19 s
   * - clock tree
     - 28 s
   * - global route
     - 10 s
   * - detailed route and fill
     - 11 s
   * - final report and GDS
     - 25 s
   * - sign-off subset that the ECO reads (slack, electrical, clocks, 4 cores)
     - 22 min
   * - ECO and its GDS
     - 26 s
   * - hand-off views
     - 40 s
   * - ``signoff run`` (8 cores)
     - 24.5 min
   * - own scripts
     - 15 s

The ECO's targets
-----------------

The ECO times the routed layout on the parasitics that sign-off extracted
from it, but the nets that it adds or reroutes are timed on the layout
tool's own estimate until sign-off extracts them again. Its target must
therefore cover the error of the layout tool's parasitics against
sign-off's. ``make eco-margin`` measures that error. For every mode, corner
and clock pair it lists the twenty worst ends by sign-off's parasitics
(``flow/slack_ends.tcl``, one corner a session), times the same ends on the
flow's own extraction of the same layout, and takes the difference
(``scripts/extraction_margin.py``).

On the ECO layout of run F4 (the layout that passed with +0.34 ps of hold),
the flow read hold up to 4.42 ps better than sign-off at FF (aclk to clk
ends; 2.34 ps on clk to aclk, 1.51 ps on clk to clk) and setup up to
5.18 ps better at SS (shift, clk to clk). Elsewhere it read the ends worse
than sign-off did, by up to 17 ps::

   setup: the flow reads up to 5.18 ps better than sign-off at slow, so a target of 9 ps keeps 3 ps
   setup at fast: worst slack 235.31 ps clears its own error and the kept slack (5.12 ps)
   hold: the flow reads up to 4.42 ps better than sign-off at fast, so a target of 8 ps keeps 3 ps
   hold at slow: worst slack 16.01 ps clears its own error and the kept slack (10.78 ps)

The ECO's targets are that error rounded up, plus 3 ps to keep at
sign-off: 9 ps of setup and 8 ps of hold (``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` in the Makefile, in place of 0). Setup binds at SS and
hold at FF; at the other corner the worst slack already clears that
corner's own error and the kept 3 ps, which the script checks.

The ECO then found 716 hold ends under 8 ps at FF and added 695 hold
buffers; no end was under 9 ps of setup. The router finished with 0
violations. Sign-off read +7.46 ps of hold at FF, against +0.34 ps in F4.
Measured again on F5's own ECO layout, the flow's optimism was at most
4.42 ps of hold at FF and 2.62 ps of setup at SS, so both targets still
cover it.

Repeatability
-------------

Every stage runs with a pinned thread count: synthesis, the flow, the ECO
and the layout tool's sessions on 8 threads, the sign-off subset on 4 cores
and the sign-off run on 8, the views on 4 and the own scripts on 3.
``make layout-digest`` gave the same digests for the rebuild in this run's
clone and for a rebuild of the same layout inputs in the working tree
(commits efb1bc8 to 4f52cd3, whose changes leave every layout input as in
299fce3):

.. list-table::
   :header-rows: 1

   * - File
     - Digest, both rebuilds
   * - synthesized netlist
     - b859144a32e45f7b
   * - chain report
     - 77779f1c754dced6
   * - base layout, DEF
     - aef37e3f71d7fd42
   * - base layout, GDS without its date records
     - ab4acf5c5b28a6f7
   * - ECO layout, DEF
     - 86586e6224deaa40
   * - ECO layout, GDS without its date records
     - db79c34994a005c8

The base DEF also equals the one that the sign-off subset of commit 24b2617
judged the session before (its digest is among that report's inputs). The
GDS files differ only in the dates that every write stamps.

F4 against F5
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - F4 (saved ECO folder)
     - F5 (clean checkout)
   * - verdict
     - PASS, 29 passed
     - PASS, 30 passed (rebuilt now judged)
   * - setup slack, func and bist, SS
     - +29.8 ps
     - +29.8 ps
   * - hold slack, FF (func, shift / bist)
     - +0.34 ps
     - +7.46 ps / +8.07 ps
   * - hold slack, TT and SS
     - +8.6 ps, +16.0 ps
     - +13.1 ps, +20.7 ps
   * - setup slack, shift, SS
     - +1,192 ps
     - +1,192 ps
   * - placed cells, cell area
     - 60,042, 10,226 um2
     - 60,734, 10,266 um2
   * - utilization
     - 56.0%
     - 56.1%
   * - wire length, vias
     - 418,015 um, 622,073
     - 418,337 um, 624,684
   * - clock skew, slew, port skew
     - 23.5 ps, 32.4 ps, 10.3 ps
     - 23.5 ps, 32.4 ps, 10.4 ps
   * - static drop, worst rail
     - 1.22%
     - 1.22%
   * - power on the workload (TT), macros
     - 91.3 mW, 78.1 mW
     - 91.3 mW, 78.1 mW

The worst paths of each mode and corner after the ECO, with their class,
are listed below. They come from ``make tables`` on this run's layout and
parasitics (copied from the test integration document's generated tables);
the tables by port group, class and macro are in that document's section
Timing tables. The worst setup paths are in the association lanes'
distance pipeline (``u_assoc[2]``, +29.7 ps) and the projection lane's
normalization (+31.2 ps); the worst hold ends at FF are scan inputs
(``SI``) of neighbouring flip-flops, at +8.1 ps, which the ECO brought from
under 2 ps.

.. include:: signoff_5_paths.rst

Not run, and open
-----------------

The clone held the committed files of 299fce3 only. Memory timing and power
rest on typical-only macro views and are estimates. ``runs/signoff.csv``
still held F2's figures in this run (its record check passed, since every
figure lay within the 2% bounds).

Run F5r recorded F5's figures: ``signoff run signoff/maputo_cta.toml -D
flow=build/flow/eco -j 8 --record`` in the same clone, on the same layout,
ended with ``SIGNOFF PASS maputo_cta: 29 passed; not applicable: frozen,
antenna, levels, faults, record`` and wrote 20 figures to
``runs/signoff.csv``. Against F2's, the file now holds hold slack +7.456 ps
(was -0.968 ps), cell area 10,266 um2 (10,225.8), wire length 418,337 um
(418,013) and power 91.2958 mW (91.2945).
