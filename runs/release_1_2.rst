Release 1.2 runs (F9, R4, R5, C2)
=================================

Release 1.2 is commit 48385f2 (48385f2e26a4ddf2c4b9f5ea74f9e5f7ae70a57d),
the functional ECO of both levels (run record of the functional ECO).

F9: make signoff in a fresh clone
---------------------------------

F9 cloned the repository at commit 48385f2 into an empty folder, with
``build`` a link to an empty cache folder, ran ``make eco-source`` and then
``make signoff-level`` for both levels side by side, each with its own build
folder. Each level rebuilt release 1.1's flow and ECO, the synthesis of the
patched RTL, the gate patch, the timing ECO, the views, sign-off at its
default eight jobs and the project's own checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - Largest process (resident)
     - Sign-off
     - Own checks
   * - ``maputo_cta``
     - 94 min
     - 12.9 GB
     - ``SIGNOFF PASS maputo_cta: 31 passed; not applicable: antenna,
       levels, faults``
     - scan shift 16 of 16 chains, four-state checks of RTL, synthesis and
       layout, BIST paths 18 of 18, SLVT 3.3%, final equivalence EQUIVALENT
       and its failing case NOT-EQUIVALENT
   * - ``maputo_cta_x2``
     - 113 min
     - 15.5 GB
     - ``SIGNOFF PASS maputo_cta_x2: 31 passed; not applicable: antenna,
       levels, faults``
     - scan shift 16 of 16 chains, four-state checks of RTL, synthesis and
       layout, BIST paths 19 of 19, SLVT 6.5%, final equivalence EQUIVALENT
       and its failing case NOT-EQUIVALENT

Both levels together took 113 minutes of wall time on the 15-core machine,
the two runs side by side; one after the other they would take about the
sum, 3 hours 27 minutes, or less without the contention. The resident
sizes are those of the largest single process that ``/usr/bin/time``
reported for each level, not the machine's total.

``make layout-digest`` in F9 gave release 1.1's digests for both released
layouts, and E1's for the functional ECO:

::

   b859144a32e45f7b  build/flow/synth/maputo_cta.v
   77779f1c754dced6  build/flow/scan_chains.tsv
   aef37e3f71d7fd42  build/flow/results/asap7/maputo_cta/base/6_final.def
   ab4acf5c5b28a6f7  build/flow/results/asap7/maputo_cta/base/6_final.gds
   86586e6224deaa40  build/flow/eco/results/asap7/maputo_cta/base/6_final.def
   db79c34994a005c8  build/flow/eco/results/asap7/maputo_cta/base/6_final.gds
   b162f25dbfc827a7  build/flow/functional_eco/synth/maputo_cta.v
   4917ed477ada5df1  build/flow/functional_eco/results/asap7/maputo_cta/base/6_final.def
   185a2a393488c14f  build/flow/functional_eco/results/asap7/maputo_cta/base/6_final.gds
   3544e88883c91244  build/maputo_cta_x2/synth/maputo_cta_x2.v
   55cd600fb2a179e8  build/maputo_cta_x2/scan_chains.tsv
   29a0a24fddc50c6c  build/maputo_cta_x2/results/asap7/maputo_cta_x2/base/6_final.def
   770af56f3533272d  build/maputo_cta_x2/results/asap7/maputo_cta_x2/base/6_final.gds
   94fb35b504a2e17e  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.def
   9a832bdc0643a53f  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.gds
   6e6a69e715077409  build/maputo_cta_x2/functional_eco/synth/maputo_cta_x2.v
   a1f99fbc88a18ff9  build/maputo_cta_x2/functional_eco/results/asap7/maputo_cta_x2/base/6_final.def
   5ae4f15af4fb0cfc  build/maputo_cta_x2/functional_eco/results/asap7/maputo_cta_x2/base/6_final.gds

Frozen figures of F9's sign-off runs, against the released ECO layouts:

.. list-table::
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

``maputo_cta_x2``'s two more cells are the hold buffers of its timing ECO.
The frozen check kept ports, pins, pin order, outline, placement and clock
tree, with no exception.

R4 and R5: release runs
-----------------------

R4 and R5 ran ``signoff run signoff/LEVEL.toml --release`` in F9's clone on
the layouts, views and sign-off folders that F9 had built, each with its own
output folder and six jobs, side by side:

::

   R4: SIGNOFF PASS maputo_cta: 31 passed; not applicable: antenna, levels, faults      (37 min)
   R5: SIGNOFF PASS maputo_cta_x2: 31 passed; not applicable: antenna, levels, faults   (44 min)

Lines of the two reports:

::

   R4  PASS  rebuilt      11 of 11 items passed
   R4  PASS  frozen       6 of 6 items passed
   R4  PASS  equiv        6 of 6 items passed
   R4  PASS  mutants      2 of 2 items passed
   R4  PASS  record       22 of 22 items passed
   R5  PASS  rebuilt      11 of 11 items passed
   R5  PASS  frozen       6 of 6 items passed
   R5  PASS  equiv        6 of 6 items passed
   R5  PASS  mutants      2 of 2 items passed
   R5  PASS  record       21 of 21 items passed

Their frozen figures equal F9's (2 and 4 cells added, none removed, resized
or moved, 5 and 9 nets rerouted), and their slack, drop, power, mutant and
coverage figures equal F9's: setup +29.8 and +30.5 ps at SS, hold +7.46 and
+8.54 ps at FF, drop 1.22% and 1.25%, mutants 100% and 95% of the default
draw's 30 and 20 (maputo_cta), 93.3% and 90% (maputo_cta_x2). Nothing was
pending. The timing tables of the test integration document were
regenerated from F9's sign-off folders (``make tables``), which judged the
same layouts.

C2: continuous integration
--------------------------

``.ci/run`` ran in a fresh clone of commit 5328e92 (the candidate plus
document commits) with an empty ``HOME``, while F9 shared the machine. It
ended with exit 0 after 29 minutes 23 seconds: sign-off's lock, design,
bench, mutants and coverage groups of both levels passed (SIGNOFF PARTIAL,
as ``--only`` gives), the five mutant proofs, the flow through global
placement, equivalence, early sign-off, target and feed-point checks of
both levels passed, and ``make test`` ended with ``94 passed, 0 failed``.

What was not run: a second fresh clone, the seed 2 and 3 mutant draws and
the further DRC draws on the patched layouts.
