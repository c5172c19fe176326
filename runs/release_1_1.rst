Release 1.1 runs (F8, R2, R3, F8b)
==================================

Release 1.1 is commit 0bd7381 for both levels. Every run below worked in
one fresh clone of that commit, with an empty build folder, under
``/var/cache``.

Run F8: ``make signoff LEVELS=maputo_cta SIGNOFF_JOBS=6`` and
``make signoff LEVELS=maputo_cta_x2 SIGNOFF_JOBS=6`` side by side, started
at 19:11. Each built every stage, the sign-off subset that the ECO reads,
the ECO, sign-off's parasitics of the ECO layout and the views written from
them, and then ran ``signoff run signoff/LEVEL.toml`` and the project's own
checks. Once the views of each level were built, the release runs R2 and R3
started on the same layouts, and with four sign-off runs at once the
machine ran out of memory: the kernel killed both of F8's sign-off commands
after their equiv check, each with 6 checks passed and none failed. F8's own
checks then ran and passed for both levels:

.. list-table::
   :header-rows: 1

   * - Own check
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Scan shift, every chain
     - 16 of 16 (938 to 939)
     - 16 of 16 (1,032 to 1,033)
   * - No unknown control output after reset
     - RTL, synthesis, layout
     - RTL, synthesis, layout
   * - BIST paths
     - 18 of 18 macros
     - 19 of 19 macros
   * - SLVT share
     - 3.3%
     - 6.5%
   * - Final netlist against the RTL (``make equivalence-final``)
     - EQUIVALENT
     - EQUIVALENT
   * - The same proof on a netlist with one gate changed
     - refused, as it must be
     - refused, as it must be

``make layout-digest`` in the clone gave release 1.0's digests for
``maputo_cta`` and F7's for ``maputo_cta_x2``:

.. code-block:: text

   b859144a32e45f7b  build/flow/synth/maputo_cta.v
   77779f1c754dced6  build/flow/scan_chains.tsv
   aef37e3f71d7fd42  build/flow/results/asap7/maputo_cta/base/6_final.def
   ab4acf5c5b28a6f7  build/flow/results/asap7/maputo_cta/base/6_final.gds
   86586e6224deaa40  build/flow/eco/results/asap7/maputo_cta/base/6_final.def
   db79c34994a005c8  build/flow/eco/results/asap7/maputo_cta/base/6_final.gds
   3544e88883c91244  build/maputo_cta_x2/synth/maputo_cta_x2.v
   55cd600fb2a179e8  build/maputo_cta_x2/scan_chains.tsv
   29a0a24fddc50c6c  build/maputo_cta_x2/results/asap7/maputo_cta_x2/base/6_final.def
   770af56f3533272d  build/maputo_cta_x2/results/asap7/maputo_cta_x2/base/6_final.gds
   94fb35b504a2e17e  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.def
   9a832bdc0643a53f  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.gds

Runs R2 and R3: ``signoff run signoff/maputo_cta.toml -D flow=build/flow/eco
--release -j 4 --out build/release/maputo_cta`` and the same for
``maputo_cta_x2`` on ``build/maputo_cta_x2/eco``, in the clone, on F8's
layouts and views.

Both passed, with nothing pending:

.. code-block:: text

   SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R2, ``maputo_cta``
     - R3, ``maputo_cta_x2``
   * - Setup slack at SS, hold slack at FF
     - +29.8 ps, +7.46 ps
     - +30.5 ps, +8.54 ps
   * - Scan shift setup at SS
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
   * - Lines and branches covered
     - 99.4%, 98.9%
     - 99.7%, 99.1%
   * - DRC (77 and 85 windows), markers in judged rules
     - 0
     - 0

The figures equal F6's (``maputo_cta``) and F7's (``maputo_cta_x2``) where
the layout decides them, as the digests say they must. Coverage and the
derivative's mutant figures rose with the new bench runs. The derivative's
default-draw survivors are 11 (proved by ``tests/proofs/proj_recip_round.sh``,
which sign-off does not decide), 24, 91 and 111; ``maputo_cta``'s one is
95, proved by ``tests/proofs/assoc_count.sh``.

Tag ``v1.1`` was put on commit 0bd7381 once R2 and R3 had passed. F8 is a
fresh clone of that commit, so its digests above are those of the tagged
commit; no second clone was made after the tag.

Run F8b reran ``make signoff`` for each level in the clone after R2 and R3
ended, which reruns only the sign-off command and the own checks because
every stage's inputs were unchanged.

F8b started at 20:45 for ``maputo_cta`` and 20:59 for ``maputo_cta_x2``
and had not finished when this record was written. Its build folder was
lost before its result was read, so F8b has no result. The sign-off
verdicts of release 1.1 are R2's and R3's. The release 1.2 runs rebuilt
both levels' release 1.1 layouts from committed files and found the same
digests (record of the functional ECO).

What was not run: a second fresh clone after the tag, and CI on commit
0bd7381 beyond the groups that the runs above contain.
