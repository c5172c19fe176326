Release 2.0 baseline (B1): workload power and macro activity of release 1.2
=============================================================================

Release 2.0 is measured against release 1.2 (commit 48385f2) at both levels.
The baseline figures come from the two release runs of that commit, R4
(``maputo_cta``, 18 macros) and R5 (``maputo_cta_x2``, 19 macros), which
ran ``signoff run --release`` on the layouts that F9 built (release 1.2 run
record). No flow or sign-off step was run again for this record. Each
figure was read back from the run's own folder by ``scripts/macro_activity.py``:

.. code-block:: sh

   make macro-activity SIGNOFF_OUT=<R4 folder> MACRO_ACTIVITY_RST=runs/release_2_0_baseline_r4.rst \
     MACRO_ACTIVITY_LABEL="run R4 (release 1.2, commit 48385f2)"
   make macro-activity LEVEL=maputo_cta_x2 SIGNOFF_OUT=<R5 folder> MACRO_ACTIVITY_RST=runs/release_2_0_baseline_r5.rst \
     MACRO_ACTIVITY_LABEL="run R5 (release 1.2, commit 48385f2)"

The script takes the power figures and the workload window from the
sign-off report, the activity of every macro's ``clk`` and ``ce_in`` pin
from the activity that sign-off annotated from the bench's workload run, the
power of each macro instance from the power check's instance table, and
the drop allowance of each macro from the level's locked limits. It fails
when a file, a figure or a macro pin's activity line is missing or does not
parse, when the macro count differs from the level's, and when
``macro_power_mw`` is not the allowance plus the views' power or the
standard-cell power is not its clock, sequential, combinational and pad
split. Its failing case (``make macro-activity-case``, in
``scripts-cases``) is a cut-down R4 folder without the clock pin's line of
``u_track_mem_c2``.

Figures
-------

.. list-table:: Release 1.2 at both levels, workload test at TT
   :header-rows: 1

   * - Figure
     - ``maputo_cta`` (R4)
     - ``maputo_cta_x2`` (R5)
   * - Workload window
     - 95,025 ns (76,020 cycles)
     - 94,603 ns (75,682 cycles)
   * - Macro clock cycles, all macros
     - 1,368,360
     - 1,437,958
   * - Cycles with the chip enable high, all macros
     - 53,316
     - 55,038
   * - Chip-enable duty, mean (least, most)
     - 3.90% (0.08%, 7.36%)
     - 3.83% (0.08%, 7.39%)
   * - Workload power (``power_mw``)
     - 91.30 mW
     - 97.72 mW
   * - Macro power (``macro_power_mw``)
     - 78.07 mW
     - 82.36 mW
   * - of it, the locked drop allowance
     - 37.00 mW
     - 39.00 mW
   * - of it, the macro views (estimate)
     - 41.07 mW
     - 43.36 mW
   * - Standard cells (``power_mw`` less ``macro_power_mw``)
     - 13.22 mW
     - 15.36 mW
   * - of it, clock
     - 4.02 mW
     - 4.58 mW
   * - of it, sequential
     - 7.66 mW
     - 8.85 mW
   * - of it, combinational
     - 1.55 mW
     - 1.92 mW

The macro clock cycles are the rising edges at the macro clock pins in the
window, half the pin's toggle rate times the window. Every macro clock pin
toggles at the core clock's rate, so each macro sees every one of the
76,020 or 75,682 cycles. The chip enable is high in 3.9% of them, from 0.08%
for the hypothesis queue to 7.4% for camera 3's second blob buffer. A macro
clock that runs only in cycles that select its macro would therefore leave
about 53,300 and 55,000 macro clock cycles of the same workload. The
cycles with the chip enable high are its duty times the macro's clock
cycles. The duty comes from a run without cell delays, where the chip
enable changes only at clock edges.

The window is the power check's own (746 to 95,771 ns in R4, 746 to
95,349 ns in R5), which ends 5 ns before the end of the bench's workload.

Macro power is not measured. Sign-off adds each macro's drop allowance from
the locked limits (2 mW, 3 mW for the queue) as if every macro were accessed
in every cycle, 37 mW for 18 macros and 39 mW for 19. The macros'
typical-only Liberty views then charge 1.345 pJ on every rising and every
falling clock edge with no condition on the chip enable, 2.152 mW a macro
at 800 MHz, and 0.129 mW of leakage. Their other pins add less than
0.003 mW a macro. The views' share (2.28 mW a macro) is an estimate,
because a compiled SRAM that its chip enable deselects draws far less on a
clock edge than the view charges. The standard-cell power is sign-off's own
figure, with its clock, sequential and combinational split.

.. include:: release_2_0_baseline_r4.rst

.. include:: release_2_0_baseline_r5.rst

Idle registers that are clocked
-------------------------------

The standard cells' clock and sequential power (11.67 mW in R4) was traced
through R4's power instance table and activity. Of the 15,009 flip-flops,
7,578 sit behind the existing clock gates (the codebook words, the residual
rows and observation buffer of the result port, and the projection lane's
stages) and 108 are on ``aclk``, together 0.28 mW. The 4,096 codebook
flip-flops, whose gates rarely open, take 0.003 mW of it. The other 7,323
are clocked in every cycle and take 7.38 mW, about 1.0 uW each whatever
their data do. Of these, 5,743 (5.47 mW) change
their output in at most 1% of the cycles. The free-running leaf clock
buffers take a further 2.95 mW for 7,546 clock pins, about 0.39 uW a pin.

The largest groups, with an enable that the RTL already computes or that
the interface specification defines, are listed below. The enable duty is
taken from the activity of the registers that carry or follow the enable
in R4, and the saving assumes that a gated register draws nothing in a
cycle with its gate closed, as the codebook's nearly do.
The clock-tree column is the share of the free-running leaf buffers that
the gated pins load today, an upper bound, because clock tree synthesis
will build a new subtree under each gate. About 70 gates would be added,
roughly 0.02 mW.

.. list-table:: Register clock-gating candidates, R4
   :header-rows: 1

   * - Unit, registers
     - Flip-flops
     - Power today (mW)
     - Enable
     - Enable duty
     - Saving, registers (mW)
     - Saving, clock tree (mW)
   * - Association lanes (4), track maps ``claimed`` and ``live``
     - 1,532
     - 1.47
     - ``claimed``: frame start (``IDLE`` with ``frame_valid``) or
       ``ROW_FETCH``; ``live``: reset, or ``ROW_WRITE`` or ``NEW_WRITE`` with
       ``own_next``
     - below 3%
     - 1.43
     - 0.58
   * - Association lanes (4), data registers with a load enable
       (``row_word``, ``own_wdata``, ``history``, ``hist_wdata``,
       ``best_*``, ``velocity``, ``cur_frame``, ``count``, ``merge_*``,
       ``blob_word``)
     - 1,280
     - 1.19
     - the RTL's own load conditions: ``own_read_done``,
       ``hist_read_done``, ``blob_read_done``, ``compare_valid``, the build
       states and frame start
     - below 9%
     - 1.09
     - 0.46
   * - Result port, header FIFO ``header`` and output ``dsp_result_data``
     - 524
     - 0.50
     - header entry: ``started`` with ``header_write``, or ``row_close``
       or ``complete`` with ``header_in``; output: a beat is loaded
       (``out_load`` and ``offer_valid``)
     - below 0.3%
     - 0.50
     - 0.20
   * - Hypothesis queue, ``pose`` and ``head_pose``
     - 487
     - 0.45
     - ``pose_start``, ``read_pending``
     - 0.04%
     - 0.45
     - 0.19
   * - Hypothesis queue, pin register ``in_data``
     - 256
     - 0.44
     - a pose is taken (``dsp_pose_valid`` and ``dsp_pose_ready``)
     - 0.04%
     - 0.44
     - 0.10
   * - Registers, configuration (``FOCAL``, ``CENTRE``, ``GATE``,
       ``INLIER_THRESH``, ``ID_DECODE``, ``LED_COUNT``, model words,
       ``IRQ_ENABLE``)
     - 369
     - 0.36
     - core reset, or an AXI write reaches the core (``write_start``)
     - below 0.6%
     - 0.36
     - 0.14
   * - Blob ingest, pin, skid and per-camera frame registers
     - 340
     - 0.34
     - a record is taken (``blob_valid`` and ``blob_ready``), ``take``,
       ``take`` of an end-of-frame record
     - below 2%
     - 0.33
     - 0.13
   * - Memory wrappers (18), BIST command stage and read compare
     - 299
     - 0.29
     - ``bist_mode``
     - 0 in ``func``
     - 0.29
     - 0.12
   * - Total
     - 5,087
     - 5.05
     -
     -
     - 4.88
     - 1.92

R5 has the same groups, with 315 command-stage flip-flops in its 19
wrappers, and each saving within 0.02 mW of R4's.

Each enable follows the specification or a state that the RTL already
decodes. A track map changes only at a frame's start and in the
association's match and write steps. The header FIFO and the queue's pose
registers are written only when a pose is allocated or read from the
queue. The configuration registers are RW registers of the register map,
which change only on a write or a core reset. A record, pose or result beat
moves only at an edge where valid and ready are both high, and the
memories take the BIST command stage only with ``bist_mode`` high, which is
static. The synchronous resets must stay inside the enables, as listed.

Three candidates need care beyond the enable:

- ``in_data`` and the blob pin registers would move the pins'
  ``dsp_pose_valid`` and ``blob_valid`` onto a gate's enable, inside the
  port budgets (0.44 and 0.69 ns less uncertainty) with the gate's setup.
  About half of ``in_data``'s 0.44 mW is the bench's data changing while
  ``dsp_pose_valid`` is low, so the saving of an SoC whose DSP holds its
  data is nearer 0.25 mW.
- ``dsp_result_data``'s enable contains ``dsp_result_ready``, whose path is
  budgeted at 0.40 ns. The gate replaces 256 hold multiplexers on that
  path with one enable pin. With the gate, ``dsp_result_data`` holds the
  last beat while ``dsp_result_valid`` is low and is unknown after reset
  until the first beat, which the four-state check must accept.
- With the command stage gated, the wrapper's ``bist_fail`` update must
  also be qualified with ``bist_mode``, so that command bits held from
  before cannot set or clear it in ``func``.

Not run or not checked
----------------------

No gate was added and nothing was simulated or timed for this record. The
savings are estimates from R4's activity and power tables, at the enable
duties above. The groups were found with a one-off query of R4's instance
table and activity, which is not committed. It selects the flip-flops whose
clock pin toggles at the core clock's rate and groups them by instance name.
The macro views' share rests on the typical-only Liberty views and is an
estimate.
