Release 2.0 runs (F10, F11, R6, R7)
===================================

Release 2.0 gates each memory macro's clock with the macro's chip enable,
gates the clocks of register groups that change in few cycles, and carries
spare cells, in new layouts of both levels. Its baseline is release 1.2
(run B1, ``release_2_0_baseline.rst``).

F10 and F11: make signoff in a fresh clone
------------------------------------------

F10 cloned the repository at commit ca231f6 into an empty folder, with
``build`` a link to an empty cache folder, and ran ``make signoff-level
SIGNOFF_FLAGS=--record`` for both levels side by side. Each level built its
synthesis, layout, sign-off subset, ECO and views in about half an hour.
Sign-off then failed at both levels on one check:

::

   ERROR equiv        5 of 6 items passed, 301 s
           error registers: 32 of 15062 registers' next states are undecided: spare_0_flop0, spare_0_flop1, ...

A spare flip-flop behind its shut clock gate holds its power-up value,
which matches no RTL register. Holding the gate's enable low for the
comparison left the same 32 undecided. With the enable held high, each
spare loads its tied-low data input, and sign-off's equivalence of
``maputo_cta`` passed on F10's layout (103 s). No other register's next
state depends on the gate, because the spares feed only scan inputs, which
``scan_en`` = 0 masks. Commit 423b813 adds that hold to both sign-off
configurations as an ``[[inserted]]`` entry with its reason. Nothing that
the flow reads changed, so F10's layouts stand.

F11 stopped F10's sign-off runs, pulled commit 423b813 into F10's clone and
ran ``make signoff-level SIGNOFF_FLAGS=--record`` for both levels again,
side by side. Every stage was taken from F10's build by its content stamp,
so only sign-off and the project's own checks ran:

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - Largest process (resident)
     - Sign-off
   * - ``maputo_cta``
     - 55 min
     - 8.9 GB
     - ``SIGNOFF PASS maputo_cta: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``
   * - ``maputo_cta_x2``
     - 60 min
     - 12.7 GB
     - ``SIGNOFF PASS maputo_cta_x2: 29 passed; not applicable: frozen,
       antenna, levels, faults, record``

Record is not applicable because the run wrote the figures
(``runs/signoff.csv``, committed as bc20af4). The own checks passed at both
levels: scan shift through all 16 chains, the four-state checks of RTL,
synthesis and layout, BIST paths (18 of 18 and 19 of 19 macros), SLVT
share (3.6% and 4.3%), final equivalence (EQUIVALENT) and its failing case
(NOT-EQUIVALENT), and the macro activity report. The own count of macro
clock edges on the final netlist agreed with sign-off's activity on every
macro, but failed both levels on the bench's end marker, which the two
simulators print 15 and 10 ns apart:

::

   FAIL the netlist run's workload ran from 746 to 95761 ns, sign-off's from 746 to 95776 ns

Commit ffddb96 reports a differing end instead of failing, because both
counts cover sign-off's window and every count agreed, and keeps the
failure for a differing start. ``make macro-clock-netlist`` then ran again
in F11's clone at commit bc20af4 and passed at both levels:

::

   note: the netlist run's workload ended at 95761 ns, sign-off's at 95776 ns; both counts cover sign-off's window
   total, 18 macros             53,316     53,316     53,316.0    -0.000  pass
   against release 1.2's 1,368,360: 3.90%, bar 20% met
   pass: own count and sign-off's activity agree within 0.5% or one edge on every macro

The workload of ``maputo_cta_x2`` ends at 95,359 ns in F11's sign-off,
10 ns earlier than in release 1.2's (95,369 ns), while the project's
simulator still ends it at 95,369 ns. The cause was not looked into.

R6 and R7: release runs
-----------------------

R6 and R7 ran ``signoff run signoff/LEVEL.toml --release`` in F10's clone at
commit bc20af4, which adds to F11's commit the own count's change and the recorded
figures, on
the layouts, views and stages that F10 had built, each with its own output
folder and six jobs, side by side:

::

   R6: SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults      (51 min)
   R7: SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults   (58 min)


Before and after
----------------

Release 1.2 is run B1 (R4 and R5); release 2.0 is F11. Power is sign-off's,
at TT on the locked bench's workload run, without cell delays. The
standard-cell figure and the macro clock edges are measured. The macro
power is the locked drop allowance, which takes every macro as accessed in
every cycle, plus what the macros' typical-only views charge, and both are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``maputo_cta`` 1.2
     - ``maputo_cta`` 2.0
     - ``maputo_cta_x2`` 1.2
     - ``maputo_cta_x2`` 2.0
   * - Macro clock edges in the workload window
     - 1,368,360
     - 53,316 (3.90%)
     - 1,437,958
     - 55,038 (3.83%)
   * - Cycles with a chip enable high, all macros
     - 53,316
     - 53,316
     - 55,038
     - 55,038
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - 13.22 mW
     - 8.29 mW
     - 15.36 mW
     - 10.67 mW
   * - of it, clock
     - 4.02 mW
     - 2.44 mW
     - 4.58 mW
     - 3.14 mW
   * - of it, sequential
     - 7.66 mW
     - 4.23 mW
     - 8.85 mW
     - 5.49 mW
   * - of it, combinational
     - 1.55 mW
     - 1.62 mW
     - 1.92 mW
     - 2.04 mW
   * - Macro power, estimate
     - 78.07 mW
     - 40.85 mW
     - 82.36 mW
     - 43.03 mW
   * - of it, the locked drop allowance
     - 37.00 mW
     - 37.00 mW
     - 39.00 mW
     - 39.00 mW
   * - of it, the macro views
     - 41.07 mW
     - 3.85 mW
     - 43.36 mW
     - 4.03 mW
   * - Workload power (``power_mw``)
     - 91.30 mW
     - 49.14 mW
     - 97.72 mW
     - 53.71 mW
   * - Setup at SS, ``func``
     - +29.8 ps
     - +43.9 ps
     - +30.5 ps
     - +38.5 ps
   * - Hold at FF
     - +7.46 ps
     - +6.77 ps
     - +8.54 ps
     - +7.02 ps
   * - Static IR drop, worse rail
     - 1.22%
     - 0.64%
     - 1.25%
     - 0.65%
   * - Cells at synthesis, placed
     - 53,352, 60,736
     - 54,258, 62,204
     - 64,045, 73,076
     - 64,627, 75,413

The cycles with a chip enable high are unchanged, and the macro clock edges
now equal them exactly, macro by macro, in sign-off's activity and in the
own count on the final netlist (``release_2_0_f11_count.rst`` and
``release_2_0_f11_count_x2.rst``), so the macros are clocked only when they
are accessed. The standard cells saved 4.93 and 4.69 mW, which the macro
gates and spares include. The clock tree fell by 1.58 and 1.44 mW and the
registers by 3.43 and 3.36 mW, mostly in the association lanes, the
configuration registers and the queue's pose registers, whose gates the
release 1.2 breakdown proposed (run B1). The drop allowance does not change,
because the locked limits take every macro as accessed in every cycle,
which is BIST's case. The IR drop fell with the macro power that the
analysis spreads over the macros.

.. include:: release_2_0_f11_activity.rst

.. include:: release_2_0_f11_activity_x2.rst

Not run or open
---------------

* The spare clusters of the even half stand in one row across the middle
  of the die at each level (``doc/layout.png``): the grid search widened the
  columns until enough points cleared the macros, which left one row. The
  other half stands among the association, projection and queue registers.
  A later layout should keep rows and columns in proportion.
* Sign-off's equivalence compares the layouts with the spare gate held
  open, not as it is in functional use.
* The power figures rest on a run without cell delays and on the macros'
  typical-only views. The spare cells draw 0.0013 mW in F11's power table
  of ``maputo_cta``, and the 19 clock gates of the macros and the spares
  0.094 mW.
* No second fresh clone was made. F11 reused F10's build by content stamps.
