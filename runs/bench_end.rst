Workload end of the locked bench in the two simulators (T1 to T3)
=================================================================

The locked bench prints the start and end of its workload case
(``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``), and sign-off's
power window follows them. Sign-off's simulator ended the workload of
``maputo_cta`` at 95,776 ns and the project's simulator at 95,761 ns. At
``maputo_cta_x2`` sign-off's end was 95,359 ns in release 2.0, against the
95,369 ns recorded for release 1.2, while the project's simulator gave
95,369 ns in both releases. This record finds where the runs part and why.

Runs
----

Three source trees were taken with ``git archive``: release 2.0 (commit
bc20af4), release 1.2 (commit 48385f2 with ``eco/queue_first_read.patch``
applied, as its sign-off ran it) and the same commit without the patch,
whose RTL lacks the queue fix. ``scripts/port_trace.py`` runs the
locked bench unchanged inside ``port_trace_harness``
(``scripts/port_trace_tb.sv``), which samples every top-level port a quarter
period after each rising ``clk`` edge and writes one line a cycle. It runs
sign-off's simulator with the build options of sign-off's bench check
(two states, every variable starting at zero) and the project's simulator
through ``tools/simulate.sh`` (four states, starting unknown). The comparison
reports the first differing cycle and its ports.

.. code-block:: sh

   python3 scripts/port_trace.py run --simulator signoff --tree $TREE --design designs/maputo_cta_x2.json \
     --work $WORK --label r20_x2_signoff --threads 4
   python3 scripts/port_trace.py run --simulator project --tree $TREE --design designs/maputo_cta_x2.json \
     --work $WORK --label r20_x2_project
   python3 scripts/port_trace.py compare $WORK/r12_x2_signoff.trace $WORK/r20_x2_signoff.trace

Each of these runs printed ``BENCH PASS``. The harness reproduces the
ends of sign-off's runs F11 (95,776 and 95,359 ns) and X2r (95,369 ns).

.. list-table:: Workload end in ns (T1)
   :header-rows: 1

   * - Level, RTL
     - Sign-off's simulator
     - Project's simulator
   * - ``maputo_cta``, 48385f2 unpatched
     - not run
     - 95,771
   * - ``maputo_cta``, release 1.2
     - 95,776
     - 95,761
   * - ``maputo_cta``, release 2.0
     - 95,776
     - 95,761
   * - ``maputo_cta_x2``, 48385f2 unpatched
     - 95,369
     - 95,374
   * - ``maputo_cta_x2``, release 1.2
     - 95,359
     - 95,369
   * - ``maputo_cta_x2``, release 2.0
     - 95,359
     - 95,369

.. list-table:: First differing cycle of the port traces (T1)
   :header-rows: 1

   * - Traces
     - First differing cycle
     - Ports
   * - Release 1.2 against 2.0, either simulator, either level
     - none
     - every port equal in every cycle (90,897 and 90,885 cycles at
       ``maputo_cta``, 85,682 and 85,690 at ``maputo_cta_x2``)
   * - Sign-off's simulator against the project's, same RTL, either level
       and release
     - 1 (0.938 ns)
     - inputs ``dsp_pose_data``, ``blob_camera``, ``blob_data``,
       ``dsp_result_ready`` (outputs differ there only as unknown against 0)
   * - 48385f2 unpatched against 1.2, ``maputo_cta_x2``, either simulator
     - 48,950 (61,187 ns)
     - ``dsp_pose_ready``, 1 against 0
   * - 48385f2 unpatched against 1.2, ``maputo_cta``, project's simulator
     - 46,610 (58,262 ns)
     - ``dsp_pose_ready``, 1 against 0

Cause
-----

The difference between the simulators lies in the bench. Its blob, pose and
result-ready drivers are three ``always @(negedge clk)`` processes that draw
from one shared random state, for the gaps between records, for the idle
data and for ``dsp_result_ready``. Two things that the language leaves to
the simulator set which driver gets which number:

- ``clk`` is declared without a value. In four states it starts unknown, so
  the bench's ``clk = 0`` at time 0 is a falling edge and the drivers run
  once at time 0. In two states it already starts at 0 and the first
  falling edge is at 1.25 ns.
- Processes woken by one event run in an order of the simulator's choosing.
  The project's simulator runs the blob driver before the pose driver and
  sign-off's runs the pose driver first.

From the bench's seed (``0x2545f491``), cycle 1 shows it: the project's
simulator drives ``blob_data`` = ``8b9a74ab64e1b3ac`` (words 1 and 2 of the
sequence) and ``dsp_pose_data`` = word 3 replicated, while sign-off's drives
zeros and, at the next edge, ``dsp_pose_data`` = word 0 and ``blob_data`` =
words 2 and 3. From there the two runs carry different random gaps and
``dsp_result_ready`` patterns, both valid, and the workload ends 12 cycles
apart at ``maputo_cta`` and 8 cycles apart at ``maputo_cta_x2``. The design,
the macro models and the release make no part of it.

The derivative's end did not move with release 2.0. Release 1.2's RTL with
its queue patch gives exactly release 2.0's trace in sign-off's simulator
and ends at 95,359 ns. Release 1.2's own release run R5 agrees, since its
power window (746 to 95,349 ns) is F11's. The 95,369 ns stood in
``runs/signoff.csv`` from run X2r (commit 27a6670), which signed off the
RTL before the queue fix, and release 1.2 did not record its figures again.
The move is therefore the queue fix, a design change: in the cycle after a
pose is taken into an empty queue, ``dsp_pose_ready`` is low (interface
specification, Pose scoring). With sign-off's stimulus this first happens
at cycle 48,950, the next pose of that burst is taken two cycles later, and
the workload ends 8 cycles earlier. The same fix also moves the project's
simulator, from 95,374 to 95,369 ns at ``maputo_cta_x2`` and from 95,771 to
95,761 ns at ``maputo_cta``, so the project's unchanged 95,369 ns compares
release 1.2's patched RTL with release 2.0, not with the recorded figure.

Design alone (T2)
-----------------

To show that the design does not depend on the simulator or on its
power-up state, ``port_replay_harness`` drives the design top alone with
the inputs of a T1 trace, each cycle's inputs at the falling edge before
it, and traces its ports again. Data buses are compared only while their
valid is high (``--qualify``), and comparisons start at cycle 5, the fifth
``clk`` edge of the first reset.

.. code-block:: sh

   python3 scripts/port_trace.py run --simulator project --tree $TREE --work $WORK \
     --label replay_r20_cta_project_of_signoff --replay $WORK/r20_cta_signoff.trace
   python3 scripts/port_trace.py run --simulator signoff --tree $TREE --work $WORK --build $WORK/replay_r20_cta.obj \
     --label replay_r20_cta_signoff_random2 --replay $WORK/r20_cta_signoff.trace --start random --seed 2
   python3 scripts/port_trace.py compare --from-cycle 5 --qualify dsp_result_data=dsp_result_valid \
     --qualify s_axi_rdata=s_axi_rvalid $WORK/r20_cta_signoff.trace $WORK/replay_r20_cta_signoff_random2.trace

.. list-table:: Replays against the trace that gave their inputs (T2)
   :header-rows: 1

   * - Inputs of
     - Replayed on
     - Result
   * - Sign-off's simulator, release 2.0, each level
     - Project's simulator, release 1.2 and release 2.0 RTL
     - equal from cycle 5
   * - Project's simulator, ``maputo_cta`` release 2.0
     - Sign-off's simulator, release 2.0
     - equal from cycle 5
   * - Sign-off's simulator, release 2.0, each level
     - Sign-off's simulator, release 2.0, from zeros, from ones and from
       three random starts (seeds 1 to 3)
     - equal from cycle 3

Given the same inputs, the design's ports agree in both simulators and
from every start tried, so function after reset depends neither on the
simulator nor on the power-up state. No failing case was found, and none is
added. Two things differ only where no transfer is made: the four-state runs
hold ``dsp_result_data`` partly unknown, and the runs from ones or a random
start show power-up bits on it (in up to 42,764 cycles), while
``dsp_result_valid`` is low. ``s_axi_rdata`` does the same in up to 144
cycles with ``s_axi_rvalid`` low. Before reset has acted, the memory
wrappers' clock gate assertion fails at 1 ns from ones or a random start
(``u_queue_mem`` and ``u_blob_mem_c0_b1`` first), so the replay harness
enables assertions only once both resets have been low for four ``clk``
edges. None failed after that.

Comparison check (T3)
---------------------

The comparison must fail on two traces that differ in one bit of one
cycle. ``tests/cases/port_trace_one_bit`` holds five cycles of T1's
``maputo_cta`` trace and a copy with bit 4 of ``dsp_result_data`` flipped
in cycle 7,195:

.. code-block:: sh

   scripts/expect_failure.sh $WORK/port_trace_one_bit.log "first differing cycle: 7195" "dsp_result_data: " \
     "bits 4" "PORT TRACE DIFFER" -- python3 scripts/port_trace.py compare \
     tests/cases/port_trace_one_bit/first.trace tests/cases/port_trace_one_bit/second.trace

It failed as expected, and the first trace against itself passed.

Not run
-------

The unpatched ``maputo_cta`` of 48385f2 was not run in sign-off's simulator. The
project's simulator was not run from another power-up state, because its
runs through ``tools/simulate.sh`` start from unknown values. Netlists were
not traced. The bench is locked, so its stimulus stays simulator-dependent.
Separate random streams for the three drivers, with no driver step at
time 0, would remove the difference.
