DRC on further window draws (runs D2 to D4)
===========================================

Sign-off's DRC runs the kit's deck on a sample of the die, a fifth of its
10 um windows, and ``--seed`` draws another sample. ``make drc-draws``
(LEVEL=maputo_cta and LEVEL=maputo_cta_x2) ran
``signoff run signoff/LEVEL.toml --only drc --seed N`` for seeds 2, 3 and 4
on each level's ECO layout, each with its own output folder, and
``scripts/drc_windows.py`` placed every window of every draw on the die's
tile grid and counted the distinct windows. The default draw is that of run
F7, whose layouts are the ones judged here (ECO DEF digests
86586e6224deaa40 and 94fb35b504a2e17e, release 1.0's for ``maputo_cta``).
The seed 2 draws ran at commit 468a6e2 and seeds 3 and 4 at 455336a, and
every draw's report names the same ECO DEF.

Every draw passed: no marker in a judged rule, the GDS equal to the
database. No flow change was needed.

.. list-table:: DRC window draws of maputo_cta
   :header-rows: 1

   * - Draw
     - Windows run
     - Markers in judged rules
     - Markers not judged
     - Windows not in an earlier draw
     - Windows covered so far
   * - default (F7)
     - 77 of 384
     - 0
     - 51,130
     - 77
     - 77 (20.1%)
   * - seed 2
     - 77 of 384
     - 0
     - 50,364
     - 54
     - 131 (34.1%)
   * - seed 3
     - 77 of 384
     - 0
     - 48,221
     - 30
     - 161 (41.9%)
   * - seed 4
     - 77 of 384
     - 0
     - 49,389
     - 19
     - 180 (46.9%)

.. list-table:: DRC window draws of maputo_cta_x2
   :header-rows: 1

   * - Draw
     - Windows run
     - Markers in judged rules
     - Markers not judged
     - Windows not in an earlier draw
     - Windows covered so far
   * - default (F7)
     - 85 of 425
     - 0
     - 55,925
     - 85
     - 85 (20.0%)
   * - seed 2
     - 85 of 425
     - 0
     - 56,648
     - 56
     - 141 (33.2%)
   * - seed 3
     - 85 of 425
     - 0
     - 55,214
     - 47
     - 188 (44.2%)
   * - seed 4
     - 85 of 425
     - 0
     - 57,096
     - 22
     - 210 (49.4%)

The four draws together checked 180 of 384 windows of ``maputo_cta``
(46.9%) and 210 of 425 of ``maputo_cta_x2`` (49.4%). Later draws repeat
earlier windows more often than independent fifths would, so each further
seed adds less. The windows that no draw reached were not checked, and the
memories stay black boxes in every draw. The markers that are not judged
lie in the same 13 rules as in the default draws (integration notes, Layout
checks).

The window tally refuses a draw whose drc check did not pass, whose window
count differs from the deck's note, or whose windows it cannot place on
distinct tiles; ``make drc-draws-case`` shows it failing on a report that
names two windows with none present. Its first two ways of placing a
window (the centre of the layers' boxes, then their overlap) put two
windows on one tile or found no overlap where a window lay over a macro;
the tile whose centre lies inside the most layers' boxes placed every window
of all eight draws on a tile of its own.

Release 2.0 (runs D5 to D7)
---------------------------

``make drc-draws`` ran sign-off's DRC at seeds 2, 3 and 4 on the release 2.0
ECO layouts of both levels, built in the working tree at the commits of
run F10, whose ECO DEF and GDS digests equal those of F10's fresh clone
(2e69085ab65feb7a and 2aac85644ec029f1 for ``maputo_cta``, DEF 63d296bffdaf1d43
for the derivative). The default draw is F11's. Every draw found no marker
in a judged rule.

.. include:: drc_draws_2_0.rst

.. include:: drc_draws_2_0_x2.rst

With the default draw the four draws covered 186 of the 384 windows of
``maputo_cta`` (48.4%) and 213 of the 425 of ``maputo_cta_x2`` (50.1%).

Release 2.1 (run D8)
--------------------

``make drc-draws LEVEL=maputo_cta_compact`` ran sign-off's DRC at seeds 2,
3 and 4 on the compact level's ECO layout that run K3 signed off; the
default draw is K3's. Every draw found no marker in a judged rule, and the
four draws covered 166 of the die's 330 windows (50.3%).

.. include:: drc_draws_2_1_compact.rst
