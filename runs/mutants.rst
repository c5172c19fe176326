Mutants of the derivative's default draw
========================================

Sign-off's mutant check of ``maputo_cta_x2`` in run F7 (commit 0d104a9)
caught 26 of 30 mutants over all modules and 15 of 20 in control logic,
just over the bars of 85% and 70%. Nine mutants survived. Each was read in
the RTL and on sign-off's mutated netlist, and answered with a bench check,
a proof, or a written reason. The testbench document lists the answers
under Survivors of the derivative's default draw.

Causes and fixes
----------------

Three survivors sat behind stimulus that no run made. The track table's
write data bit 9 (mutant 13) is inverted on the update and inverted back by
the ID merge, so only a pose read between a row's update and its decoding
sees it. A read taken together with a write and waiting behind the write's
response through a core reset (95) must end with SLVERR, but no run held a
response that long. A result port that starts an observation group while a
pose group is ready (108) repeats a track row only when both are ready in
the same cycle. The bench's new scene after the cases of ``+test=cases``
makes each of these cases, with the expected beats derived from the
interface specification's arithmetic, and it also writes and reads back
every codebook word, which catches word 105 loading on reads (98).

Bit 13 of a blob buffer's odd read bits stuck at 0 in their OR (27) needs a
fault that only a read expecting 0 sees. The macro models gained
``+bist_stuck=NAME:BIT:VALUE``, and the fault run with ``u_hist_mem_c2``
corrupted now also holds bit 27 of ``u_blob_mem_c0_b1`` at 1, in both design
files, so no run was added.

The reciprocal's bit 5 of the Newton correction inverted in the rounding
(11) can change no output, because the correction's low 31 bits are never 0
or 32 for a real depth. ``tests/proofs/proj_recip_round.sh`` proves it with
ABC in about a minute, fails its control mutant, and runs in CI.

Three survivors remain:

* 24: the ID decoder waits one cycle more on every row, because the
  association lane always takes a post at once. Every beat is the same and
  only later (8 cycles a frame in ``+test=workload``, and cameras change
  order), which the specification leaves free.
* 111: association lane 1 keeps its blob read enable high outside the row
  scan. The extra reads are of the settled bank and unused, and a new
  track's fetch finds its data already read, so frames with new tracks end up
  to a cycle a track sooner, with the same beats.
* 91: projection lane 1 loads the pose's rows in every cycle 0, LED or not.
  With ``scan_en`` low the extra load only reaches products of a stage
  without an LED. A 24-step k-induction of the lane with ``scan_en`` free
  found a result changed in its base case at step 18, through a gate that
  ``scan_en`` opens between LEDs. With ``scan_en`` held at 0, ABC's
  ``dprove`` on the lane's miter, results masked by ``res_valid``, ended
  undecided after 8 minutes, and the k-induction had not finished its base
  case after 15 minutes. Neither was committed.

Each caught mutant was also made by hand in a copy of the RTL (the track
table's write data on ``u_track_mem_c2``'s port in ``rtl/maputo_cta.sv``,
the others in their unit) and run at two lanes in the simulator of
``tools/``: every one ended with ``BENCH FAIL``, and the RTL with
``BENCH PASS`` at both lane counts.

Runs
----

Run M1: ``signoff run signoff/maputo_cta_x2.toml --only bench,mutants -j 3``
on an export of commit c6b6128 (the checks of this record, the design file
with 11 runs), and ``signoff run signoff/maputo_cta.toml --only bench -j 1``
beside it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 640 s
           note: survivor 11 (all): rtl/proj_recip.sv:84: u_cta.u_proj[0].u_lane.u_recip.correction[5] inverted
           note: survivor 24 (all): rtl/id_decoder.sv:290: u_cta.u_id_decoder.post_accept inverted in '!post_pending || post_accept'
           note: survivor 91 (control): rtl/proj_lane.sv:216: u_cta.u_proj[1].u_lane.token_valid[0] stuck at 1
           note: survivor 111 (control): rtl/assoc_lane.sv:403: the case match for 'if (blob == count) begin' stuck at 1
   figures: bench_hypothesis_cycles=96 bench_inlier_latency_cycles=16 bench_bist_cycles=5129
   maputo_cta:  PASS  bench        14 of 14 items passed, 85 s

.. list-table::
   :header-rows: 1

   * - Figure
     - F7
     - M1
   * - Caught over all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Caught in control logic
     - 15 of 20 (75.0%)
     - 18 of 20 (90.0%)
   * - Survivors proved equivalent by the project
     - 0
     - 1 (11)
   * - Bench time of all runs (sign-off's ``rtl_simulation_s``)
     -
     - 10.2 s

The scene makes ``+test=cases`` about 19 us of simulated time and 1 s of
wall time longer. It found 6, 11, 12 and 12 reads between a row's update and
its decoding for cameras 0 to 3 at two lanes, and 5, 11, 11 and 10 at one.

Not run or open
---------------

* The mutant check of ``maputo_cta`` was not run again; its bench passed.
* The gate-level runs (sign-off's ``gatesim``) and coverage were not run on
  the new scene.
* Draws at seeds 2 and 3 are covered below, under Three draws of both
  levels.
* Mutants 24, 91 and 111 still count as survivors in sign-off's figures,
  and so does 11, which sign-off's own analysis does not decide.

Three draws of both levels (run M2)
-----------------------------------

Draws at ``--seed 2`` and ``--seed 3`` of both levels, on the bench of
commit 468a6e2, left 8 and 11 survivors of ``maputo_cta`` and 8 and 6 of
``maputo_cta_x2``, and the seed-2 draw of each level and the seed-3 draw of
``maputo_cta`` failed the 85% bar. Their survivors sat in logic that the
cases load lightly: association lanes 2 and 3, projection lane 1, byte
strobes, the queue's slot timing, full track tables and each of the
wrappers' four BIST compare branches. The probe runs of the bench (two
runs, functional and memory) answer them, and the testbench document lists
every survivor with its check, proof or reason under Survivors of the seed
draws. Four new proofs (``assoc_write_address``, ``id_decoder_rest``,
``result_port_slot`` and ``proj_recip_round``) each fail on a control change
that does alter an output, and CI runs every script under ``tests/proofs``.

Run M2 drew seeds 2 and 3 again on the bench of commit 0bd7381, with
``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3``. The default
draws are those of run F8 (``make signoff`` of the same commit).

.. list-table:: Mutants caught, all modules and control logic
   :header-rows: 1

   * - Level, draw
     - Before (bench of 468a6e2 or F7)
     - After (0bd7381)
     - Survivors after, with their answer
   * - ``maputo_cta``, seed 2
     - 25 of 30, 17 of 20 (FAIL)
     - 30 of 30, 19 of 20
     - 93: order of groups that wait together, which the specification
       leaves free
   * - ``maputo_cta``, seed 3
     - 21 of 30, 18 of 20 (FAIL)
     - 27 of 30, 19 of 20
     - 2, 12, 25 and 98: no output changes or only timing that the
       specification leaves free, no proof written (testbench document)
   * - ``maputo_cta_x2``, seed 2
     - 25 of 30, 17 of 20 (FAIL)
     - 29 of 30, 19 of 20
     - 2: proof undecided; 91: proved by ``assoc_write_address.sh``
   * - ``maputo_cta_x2``, seed 3
     - 28 of 30, 16 of 20
     - 30 of 30, 17 of 20
     - 94: proved by ``id_decoder_rest.sh``; 105: proved by
       ``result_port_slot.sh``; 106: no output changes, no proof written

Sign-off's count in these draws still includes the proved survivors,
because its own analysis does not decide them, and a mutant that hangs the
bench counts as caught. Every survivor of all six draws has been examined:
each is caught, proved or listed with its reason in the testbench document.
What was not run: gate-level simulation and coverage of the probe runs
outside the F8 sign-off run, and no draw beyond seed 3.

Default draws on the functional ECO's sources (run M3)
------------------------------------------------------

The functional ECO changes the released sources only through the patches
that ``make eco-source`` applies to a copy. The queue fix keeps
``dsp_pose_ready`` low also in the cycle after a pose is taken into an empty
queue, and the result probes then hold the first pose of a burst to the
latency of a lone pose at every slot phase. Both levels' sign-off
configurations name that copy, so run M3 drew the default mutants again on
it, at commit 612dc68, one level after the other:

.. code-block:: text

   signoff run signoff/maputo_cta_x2.toml --only lock,design,bench,mutants,coverage -j 4
   signoff run signoff/maputo_cta.toml --only lock,design,bench,mutants,coverage -j 4

Every group passed at both levels. The lines below are from their output,
with the copy's paths shortened to ``build/eco_source``:

.. code-block:: text

   maputo_cta_x2:
   PASS  bench        16 of 16 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  mutants      2 of 2 items passed, 655 s
           note: all: set aside by rule, without proof, and redrawn: 19, 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 11 (all): build/eco_source/rtl/proj_recip.sv:84: u_cta.u_proj[0].u_lane.u_recip.correction[5] inverted (Yosys's $add, pin Y, bit 5 of 43)
           note: survivor 24 (all): build/eco_source/rtl/id_decoder.sv:290: u_cta.u_id_decoder.post_accept inverted in '!post_pending || post_accept', in the logic of u_cta.u_id_decoder.row
           note: control: set aside by rule, without proof, and redrawn: 92, 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 91 (control): build/eco_source/rtl/proj_lane.sv:216: u_cta.u_proj[1].u_lane.token_valid[0] stuck at 1 in 'phase == 2'd0 && token_valid[0]', in the logic of u_cta.u_proj[1].u_lane.u_rows_gate.en
           note: survivor 111 (control): build/eco_source/rtl/assoc_lane.sv:403: the case match for 'if (blob == count) begin' stuck at 1, in the logic of u_cta.u_assoc[1].u_lane.blob_rd_en
   figures: bench_hypothesis_cycles=96 bench_inlier_latency_cycles=16 bench_bist_cycles=5129

   maputo_cta:
   PASS  bench        16 of 16 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 411 s
           note: survivor 95 (control): build/eco_source/rtl/assoc_lane.sv:304: the case match for 'if (frame_valid) begin' stuck at 1, in the logic of u_assoc[2].u_lane.count
   figures: bench_hypothesis_cycles=192 bench_inlier_latency_cycles=16 bench_bist_cycles=5129

.. list-table:: Default draws, release 1.1 against the functional ECO
   :header-rows: 1

   * - Figure
     - ``maputo_cta``, R2
     - ``maputo_cta``, M3
     - ``maputo_cta_x2``, R3
     - ``maputo_cta_x2``, M3
   * - Caught over all modules
     - 30 of 30
     - 30 of 30
     - 28 of 30
     - 28 of 30
   * - Caught in control logic
     - 19 of 20
     - 19 of 20
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 95
     - 95
     - 11, 24, 91, 111
     - 11, 24, 91, 111
   * - Lines and branches covered
     - 99.4%, 98.9%
     - 99.4%, 98.9%
     - 99.7%, 99.1%
     - 99.7%, 99.1%

No survivor is new. Each is the mutant of the same number and change as in
release 1.1, and the derivative's four sit on the lines that run M1
printed. The patch touches only the hypothesis queue, and the
modules that hold the survivors (association lane, ID decoder, projection
lane and its reciprocal) are byte for byte the released ones in the copy.
The answers therefore stand as before:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level, number
     - Answer
   * - ``maputo_cta``, 95
     - proved equivalent by ``tests/proofs/assoc_count.sh``, run again for
       M3: ``pass`` for the mutant and a counterexample for its control, in
       18 s
   * - ``maputo_cta_x2``, 11
     - proved equivalent by ``tests/proofs/proj_recip_round.sh``, run again
       for M3: ``pass`` for the mutant and a counterexample for its control,
       in 61 s
   * - ``maputo_cta_x2``, 24
     - left with its reason: one more cycle a row in the ID decoder, with the
       same beats, which the interface specification leaves free
   * - ``maputo_cta_x2``, 91
     - left with its reason: no output changes while ``scan_en`` is low, and
       the proof of that stayed undecided
   * - ``maputo_cta_x2``, 111
     - left with its reason: extra unused reads of the settled bank, so frames
       with new tracks can end a cycle sooner with the same beats, which the
       interface specification leaves free

The testbench document gives each reason in full, under Survivors of the
derivative's default draw and Equivalent mutants.

The patched logic is in the draws and is caught. ``maputo_cta``'s mutant 14
holds the new ready condition
``!((stored_next != 7'd0 || pose_take) && !head_valid_next && !read_now)``
at 0, and ``+test=bist +bist_order`` fails with ``blob_ready or
dsp_pose_ready not high in the cycle after edge 133 of the release``. In
``maputo_cta_x2`` the queue's room condition (15) fails the functional
probes, and ``in_valid`` stuck at 0 (90) hangs them. The tightened burst
probe passes on the patched RTL at both levels, with the first pose of a
burst scoring with the latency of a lone pose at each phase:

.. code-block:: text

   maputo_cta_x2:
   lone pose latency 34 33 32 35 cycles by phase
   first pose of a burst: latency 34 33 32 35 cycles by phase

   maputo_cta:
   lone pose latency 41 40 39 42 cycles by phase
   first pose of a burst: latency 41 40 39 42 cycles by phase

Sign-off proved mutants 25 and 26 of ``maputo_cta`` and 96 and 97 of
``maputo_cta_x2`` equivalent on its own and drew others in their place. No
test or proof changed, so each design file still holds 12 bench runs.

What was not run: gate-level simulation, the draws at seeds 2 and 3 on the
patched copy, and any whole sign-off run. The record of release 1.1 keeps
the survivors of R2 and R3 but not every drawn mutant, so the draws were
compared by their survivors and by the caught mutants that run M1 names
(13, 27, 95, 98 and 108 of ``maputo_cta_x2``, each caught again by the same
run). The bench checks a burst's first-pose latency, but not the edges at
which the burst is taken (T, T + 3, T + 4 in the interface specification's
Pose scoring).

Seed draws on release 2.0's RTL (run M4)
----------------------------------------

Release 2.0 gates every macro clock in its memory wrapper and the clocks of
idle register groups in the association lanes, the registers and the
hypothesis queue. Run M4 drew seeds 2 and 3 of both levels on that RTL
(commit 4819e6f), with

.. code-block:: text

   signoff run signoff/LEVEL.toml --only mutants --seed N -j 3

Three draws pass. Seed 3 of ``maputo_cta`` fails the 85% bar over all
modules with 25 of 30 caught, and it stays a listed miss:

.. code-block:: text

   maputo_cta, seed 2:
   PASS  mutants      2 of 2 items passed, 434 s
           note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

   maputo_cta, seed 3:
   FAIL  mutants      1 of 2 items passed, 554 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see .../mut_s3_maputo_cta/mutants/mutants.csv

   maputo_cta_x2, seed 2:
   PASS  mutants      2 of 2 items passed, 504 s

   maputo_cta_x2, seed 3:
   PASS  mutants      2 of 2 items passed, 623 s

.. list-table:: Mutants caught on release 2.0's RTL
   :header-rows: 1

   * - Level, seed
     - All modules
     - Control logic
     - Survivors
   * - ``maputo_cta``, 2
     - 29 of 30, 1 set aside
     - 19 of 20
     - 18, 91
   * - ``maputo_cta``, 3
     - 25 of 30 (FAIL)
     - 19 of 20
     - 2, 12, 19, 23, 27, 96
   * - ``maputo_cta_x2``, 2
     - 29 of 30
     - 18 of 20
     - 9, 92, 97
   * - ``maputo_cta_x2``, 3
     - 28 of 30
     - 16 of 20
     - 26, 30, 94, 104, 105, 109

Nine of the seventeen survivors are expressions that the earlier draws
already left, on lines whose code release 2.0 did not change, and their
answers stand. The proofs among them were run again on the current RTL and pass,
each with its control mutant failing: ``assoc_write_address.sh`` at one and
two lanes (control asserted in frames 273 and 267),
``id_decoder_rest.sh``, and ``result_port_slot.sh`` at one and two lanes.

The other eight are new. Four are caught by own tests on a patched copy of the RTL, which ``make
survivor-cases`` repeats as failing cases. A macro gate enable stuck at 1
(18, 19) is flagged by the macro clock checker in the workload, with the
bench's own checks passing. Row 76's live bit inverted (26) fails the
association lane's unit bench, whose table check sees the phantom row. The
history word built in every cycle (97) fails only the build gate's
assertion in the same unit bench, because the word written is unchanged.

Four change no output. The model copy read in every cycle (9) and camera
0's track table read in lane 0's slot for every camera (23) only add reads
whose data no register takes, and macro clock edges with the chip enable
high: 85,673 against 3,800 at ``u_model_mem_l0`` and 7,928 against 4,586
at ``u_track_mem_c0`` in the workload. ``history`` reloaded on every read
(30) takes the history macro's held data, which is still the current row's
read when it is used. Residual entry 3 of row 4 loaded when nothing is
written (109) is either written again or sent as zero beyond the row's
count. The testbench document gives each answer under Survivors of the seed
draws.

Not run or open:

* No test bounds how often a macro is accessed, so extra unused reads (9,
  23) are not caught, though each adds macro clock cycles to the release's
  figure of merit.
* Seed 3 of ``maputo_cta`` stays below the bar. Sign-off's count does not
  include own tests or proofs, and of its five survivors over all modules
  only 19 is caught by an own test.
* 2, 9, 12, 23, 27, 30, 91, 96, 105 and 109 rest on written reasons,
  without a proof.
* The draws were not repeated after ``survivor-cases`` was written, since
  that target does not change sign-off's bench. No gate-level run or
  coverage run belongs to M4.

Default draws of release 2.0 (run F11)
--------------------------------------

Sign-off's default draws in run F11 caught 29 of 30 and 20 of 20 at
``maputo_cta`` and 26 of 30 and 18 of 20 at ``maputo_cta_x2``, both above
the bars. ``maputo_cta``'s survivor 30 (the association lane's best
distance bit 6 stuck at 0) changes the association when a later blob lies
nearer than the first match by less than 64 in squared distance, which no
frame of the bench held. The association lane's unit bench gained such a
frame, and ``make survivor-cases`` sees it fail on the mutant. The
derivative's survivors are answered in the testbench document: 18 (a macro
gate's test enable stuck at 1) is caught by the survivor and macro clock
cases, 11 is proved by ``tests/proofs/proj_recip_round.sh``, and 22, 26, 91
and 110 keep the reasons of their earlier twins. Sign-off's count is
unchanged by the own tests, and the draws were not repeated.
