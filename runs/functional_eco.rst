Functional ECO of both levels (P1, E1)
======================================

The result probes of release 1.1 found that a pose taken into an empty
queue, with a second pose taken in the next cycle, can have its first model
read 11 cycles after the take, where the interface specification (Pose
scoring) gives 7 to 10. Both levels were released, so the fix went into
their released layouts as a functional ECO (``eco/README.rst``). Runs P1 and
E1 were made in the development build on commits 612dc68 to 48385f2, the
layouts of E1 from commit 612dc68, whose gate patches and flow are those of
the release candidate.

Cause
-----

The queue macro takes a write and a head read on one port, and the write
of a taken pose goes first. A pose taken at edge T is written at T + 1, and
its head read, due at T + 2, is pushed to T + 3 when a second pose was
taken at T + 1. Pose ready already dropped in the cycle before a due head
read, but the rule looked at the queue's count, which shows the first pose
only from T + 2, one cycle too late to stop the take at T + 1. From T + 3
the pose starts at the next slot 3, up to 3 cycles later, so at one slot
phase in four the first read came at T + 11.

The fix drops ready for the cycle after a take into an empty queue, a term
of the existing ready logic (``eco/queue_first_read.patch``). A burst is
then taken at T, T + 3, T + 4 and on, against T, T + 1, T + 4 and on before;
no pose starts later. No register and no data path were added.

Probe on both RTLs (P1)
-----------------------

The burst probe of ``+test=probes +part=functional`` now holds the first
pose of a burst to a lone pose's latency at every phase (the allowance of
one more cycle is gone) and the second and third poses to T + 3 and T + 4.
Run with Verilator from the patched testbench on the released RTL and on
the patched RTL:

.. list-table::
   :header-rows: 1

   * - Level, RTL
     - Lone pose, phases 0 to 3 (cycles)
     - First pose of a burst
     - Result
   * - ``maputo_cta_x2``, release 1.1
     - 34 33 32 35
     - 34 33 36 35
     - BENCH FAIL: the first pose of a burst at phase 2 scored after 36
       cycles, a lone pose after 32 to 35
   * - ``maputo_cta_x2``, patched
     - 34 33 32 35
     - 34 33 32 35
     - BENCH PASS
   * - ``maputo_cta``, release 1.1
     - 41 40 39 42
     - 41 40 43 42
     - BENCH FAIL at phase 2 (43 cycles against 39 to 42)
   * - ``maputo_cta``, patched
     - 41 40 39 42
     - 41 40 39 42
     - BENCH PASS

The release 1.1 run of ``maputo_cta`` used the probe before the check of
the second and third takes was added; the three other runs used the probe
as committed. All twelve bench runs of each level passed on the patched
RTL, with the same figures as release 1.1 (BIST 5,129 cycles, hypothesis
96 and 192 cycles, inlier latency 16) except the workload's end, 10 ns
earlier on ``maputo_cta_x2`` (95,359 ns). The reference model holds no
cycle timing, so it did not change.

Gate patch (E1)
---------------

``make functional-eco-difference`` ran sign-off's equivalence check of each
released ECO layout against the synthesis of the patched RTL:

::

   maputo_cta:    fail registers: 1 of 15010 registers' next states differ from the synthesised netlist: u_hyp_queue.dsp_pose_ready
   maputo_cta_x2: fail registers: 1 of 16521 registers' next states differ from the synthesised netlist: u_cta.u_hyp_queue.dsp_pose_ready

The gate patch of each level (``eco/LEVEL.tcl``) adds two cells between
existing nets and that register's D pin. ``make functional-eco`` placed
them and routed the five nets whose pins changed:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Placed at (um)
     - Beside
   * - ``maputo_cta``
     - ``eco_ready_take_inv`` (INVx1)
     - 172.800, 129.330
     - ``_066502_``, the AND3 of ``in_valid``'s next state
   * - ``maputo_cta``
     - ``eco_ready_gate`` (OA21x2)
     - 170.532, 126.360
     - ``_081645_``, the ready register's released next state
   * - ``maputo_cta_x2``
     - ``eco_ready_take`` (NAND2x1)
     - 158.760, 131.490
     - ``_089995_``, the AND3 of ``in_valid``'s next state
   * - ``maputo_cta_x2``
     - ``eco_ready_gate`` (AND2x2)
     - 158.490, 126.630
     - ``_107000_``, the ready register's released next state

Every other cell was locked during legalization, and the script found no
start cell moved, changed or removed. The router ended with 0 violations
on both levels.

Sign-off's slack, electrical and clock checks on the patched layouts gave
the parasitics for the timing ECO:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Timing ECO
   * - ``maputo_cta``
     - +29.8
     - +7.46
     - nothing to repair: hold 8.1 ps on the flow's session, target 8
   * - ``maputo_cta_x2``
     - +30.5
     - +8.54
     - hold 9.0 ps on the flow's session against a target of 9: two hold
       buffers on one end, router clean

These are release 1.1's slacks to within 0.01 ps: the new cells sit off the
worst paths.

The release layouts rebuilt from committed files with release 1.1's
digests (``make layout-digest``, after the flow had been rerun because the
tool include changed):

::

   b859144a32e45f7b  build/flow/synth/maputo_cta.v
   86586e6224deaa40  build/flow/eco/results/asap7/maputo_cta/base/6_final.def
   db79c34994a005c8  build/flow/eco/results/asap7/maputo_cta/base/6_final.gds
   3544e88883c91244  build/maputo_cta_x2/synth/maputo_cta_x2.v
   94fb35b504a2e17e  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.def
   9a832bdc0643a53f  build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.gds

and E1's functional ECO gave:

::

   b162f25dbfc827a7  build/flow/functional_eco/synth/maputo_cta.v
   4917ed477ada5df1  build/flow/functional_eco/results/asap7/maputo_cta/base/6_final.def
   185a2a393488c14f  build/flow/functional_eco/results/asap7/maputo_cta/base/6_final.gds
   6e6a69e715077409  build/maputo_cta_x2/functional_eco/synth/maputo_cta_x2.v
   a1f99fbc88a18ff9  build/maputo_cta_x2/functional_eco/results/asap7/maputo_cta_x2/base/6_final.def
   5ae4f15af4fb0cfc  build/maputo_cta_x2/functional_eco/results/asap7/maputo_cta_x2/base/6_final.gds

Views
-----

``make views`` rebuilt both levels' views on sign-off's parasitics of the
E1 layouts, and ``make views-changes`` compared them with release 1.1's
before ``make views-commit``. The LEF and the three SDCs of each level are
unchanged. Each Liberty view has four arcs that moved by 0.05 ps or more:

.. list-table:: Largest change of any table entry, new less old
   :header-rows: 1

   * - Arc
     - ``maputo_cta`` slow
     - ``maputo_cta`` fast
     - ``maputo_cta_x2`` slow
     - ``maputo_cta_x2`` fast
   * - ``dsp_pose_valid`` setup to ``clk``
     - +75.58 ps
     - +38.73 ps
     - +76.05 ps
     - +36.65 ps
   * - ``dsp_pose_valid`` hold to ``clk``
     - -7.46 ps
     - -4.01 ps
     - -8.44 ps
     - -4.17 ps
   * - ``dsp_pose_ready`` clock to output (two arcs)
     - +0.26 ps
     - +0.12 ps
     - +0.37 ps
     - +0.18 ps

The three modes' views of one corner move alike.

``dsp_pose_valid`` now also reaches the ready register through the two
patch cells. The read-back met all 76 port-group budgets of each level,
and the views were within 1.0 ps (``maputo_cta``) and 0.86 ps
(``maputo_cta_x2``) of the flat layouts.

Sign-off in the development build
---------------------------------

A whole sign-off run of ``maputo_cta_x2`` on E1's layout, made before the
views were committed, passed 30 checks and failed only ``rebuilt``, on the
six Liberty views, which were then committed (``SIGNOFF FAIL
maputo_cta_x2 (not signed off): 30 passed; failed: rebuilt``). Frozen
passed 6 of 6 with 4 cells added (the two patch cells and two hold
buffers), 0 removed, 0 resized, 0 moved and 9 nets rerouted; record passed
21 of 21 against release 1.1's figures, and the project's own checks
passed, the final equivalence proof and its failing case among them. The same
run of ``maputo_cta`` was killed by the kernel for lack of memory after
frozen had passed (6 of 6), because three sign-off runs shared the
machine; its own scripts passed. The release runs repeat both in full.

What was not run: the seed 2 and 3 mutant draws and the further DRC draws
on the patched layouts.
