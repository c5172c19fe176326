Maputo-CTA test integration
===========================

Both parts of Maputo-CTA carry the same test logic. ``maputo_cta`` holds 18
SRAM macros at one projection lane. ``maputo_cta_x2`` holds the same RTL
with two projection lanes as instance ``u_cta``, and 19 macros, the
nineteenth being lane 1's copy of the LED model. Every macro sits behind a
wrapper with a ``bist_mode`` multiplexer on every macro input, a register
stage for the BIST commands and a compare of the read data. One BIST
controller runs a March C- over every macro at once. Every flip-flop is a
scan flip-flop in one of 16 chains that shift on ``clk`` and ``aclk``. Both
parts are timed in three modes (``func``, ``shift`` and ``bist``) with the
same constraints, whose clocks and case analysis are given in the
Maputo-CTA specification, section Clocks, resets and modes. Memory BIST and
scan must time in their own modes, while every functional memory path keeps
closing at 800 MHz with no exception beyond the case analysis of ``func``.

The generated tables of both parts (``doc/timing`` and ``doc/timing_x2``)
are from run F11 (release 2.0: ``make signoff-level`` of both levels on the
layouts that run F10 built in a fresh clone of commit ca231f6, ``SIGNOFF
PASS`` for each). The figures in the text below were read on the earlier
runs that they name, F5 (commit 299fce3) for ``maputo_cta`` and F7 (commit
0d104a9) for ``maputo_cta_x2``, on release 1.x layouts, except where a
paragraph names F11; the tables hold release 2.0's figures. A table that rests on
another run names it. Memory timing rests on the single typical-only
Liberty view of each macro and is an estimate.

Timing tables
-------------

The tables are generated and included. ``make tables`` times the routed
layout in the layout tool, one session per mode, corner and check, on the
parasitics that sign-off extracted from that layout, with the mode's
constraints (``constraints/func.sdc``, ``shift.sdc`` and ``bist.sdc``),
their OCV derates and propagated clocks. Every mode is timed for setup and
hold at SS, TT and FF, on the slow, typical and fast cell libraries
respectively, with the same macro views at every corner. The tables by
interface, unit and macro give setup at SS and hold at FF, and the worst
paths and the comparison with sign-off cover all three corners. The target
refuses a sign-off run that judged another layout than the one given, and
writes the tables into ``build/tables`` (reStructuredText, TSV and
``tables.json``) and ``doc/timing``::

   make tables FLOW_LAYOUT=RESULTS SIGNOFF_OUT=SIGNOFF_RUN TABLES_CHAINS=CHAIN_REPORT TABLES_RUN="NAME"

With ``LEVEL=maputo_cta_x2`` the same target times the derivative, writes
into ``build/maputo_cta_x2/tables`` and ``doc/timing_x2``, and names the
model copies by their lane. ``FLOW_LAYOUT`` defaults to the
level's ECO results folder, ``SIGNOFF_OUT`` to the folder that
``make signoff`` writes for the level and ``TABLES_CHAINS`` to the level's
chain report, so on a rebuilt layout only the run's name needs giving. The
F5 tables were made from the ECO results folder, the sign-off folder and the
chain report of that run's clone, and the derivative's tables the same way
from F7's clone. F7's ECO layout of the derivative has the same DEF digest
(94fb35b504a2e17e) as that of run X2, and its tables repeat X2's figures.

These sessions are a report, not a check. Sign-off's own timing judges the
design, and the tables are compared with its worst slack of each mode,
corner and check. Single endpoints agree less closely than the worst slack,
for two causes found in both parts. The port budgets count from the mean
clock arrival at the registers, and the constraints' mean-arrival
procedure chooses its reference register in each timer's own way, so port
paths move by up to 27 ps in ``maputo_cta`` (F5) and 35 ps in
``maputo_cta_x2`` (F7). The layout tool's delay calculation also differs
on some arcs, for example by 12 ps on one full-adder arc of the projection
lane. A class or port group
figure below can therefore lie that far below sign-off's figure for the
same paths.

The table of worst endpoints of each mode lists the five worst endpoints,
each with its worst path, for setup at SS and hold at FF. The tables of
worst paths at every corner list the five worst setup and the five worst
hold endpoints of every mode at SS, TT and FF, from the session of that
mode, corner and check.

A port group's figure is the worst slack of all paths that start at its
inputs or end at its outputs. ``scan_en``, ``scan_mode`` and ``bist_mode``
are held constant by case analysis in every mode, and ``scan_in`` and
``scan_out`` outside ``shift``. The two low AXI address bits are unread by
design, and ``rst_n`` has no hold check.

Path classes
~~~~~~~~~~~~

Each path is put in the first class of the rule table whose start pattern
matches its start point or whose end pattern matches its end point. Names
are those of the final netlist (flattened registers such as
``u_assoc[2].u_lane.best_distance[3]$_DFF_P_/D``). ``MACRO`` stands for any
macro instance of the layout, taken from the session itself, so that every
pin of a macro counts. A path that no other row matches is "other", and the
tables of worst paths add its unit. The class figures take every path that
the sessions report: the worst path to each endpoint and the extra searches
from each port, from each macro and from each wrapper's BIST command
registers.

.. include:: timing/rules.rst

In ``maputo_cta_x2`` the same rules apply to names without the prefix
``u_cta.`` and without the generate block ``gen_model_l1`` that holds lane
1's model copy. The tables print the full names.

Timing exceptions
-----------------

Every exception of the mode constraints is listed below with the reason
written beside it. There is no multicycle path, no clock group, no disabled
arc and no false path other than the hold of ``rst_n``. The uncertainty
between ``clk`` and ``aclk`` and the derates in ``constraints/clocks.sdc``
are margins that apply to every path.

.. list-table:: Exceptions of the mode constraints
   :header-rows: 1
   :widths: 30 14 56

   * - Exception
     - Modes
     - Written reason
   * - ``set_case_analysis 0 scan_mode``
     - ``func``
     - scan off in the functional mode
   * - ``set_case_analysis 0 scan_mode``
     - ``bist``
     - scan off while the memories are tested
   * - ``set_case_analysis 0 scan_en``
     - ``func``, ``bist``
     - flip-flops capture functional data
   * - ``set_case_analysis 0 bist_mode``
     - ``func``
     - memories take their functional inputs
   * - ``set_case_analysis 0 bist_mode``
     - ``shift``
     - memories keep their functional inputs during shift
   * - ``set_case_analysis 0 scan_in[*]``
     - ``func``, ``bist``
     - scan_in reaches only the scan inputs of the chains, which capture
       nothing while scan_en is low, but the Liberty checks SI whatever SE
       holds
   * - ``set_case_analysis 1 scan_mode``
     - ``shift``
     - chains reach scan_out only in scan mode
   * - ``set_case_analysis 1 scan_en``
     - ``shift``
     - flip-flops capture their scan inputs
   * - ``set_case_analysis 1 bist_mode``
     - ``bist``
     - memories take their inputs from the bist command registers
   * - ``set_max_delay -ignore_clock_latency 1250 -from rst_n``
     - all three
     - rst_n is asynchronous at the pin and feeds only the reset
       synchronizer, which takes any arrival, so its wire to the first stage
       is held to one clk period
   * - ``set_false_path -hold -from rst_n``
     - all three
     - the synchronizer resolves a late change, so an asynchronous input has
       no hold check

Both parts read these constraints unchanged, because they name ports only.
The wrapper instance of ``maputo_cta_x2`` moves only the place where
``rst_n`` lands. Its one endpoint is the first stage of
``u_cta.u_reset_sync`` in place of ``u_reset_sync``, and the crossing entry
of the derivative's sign-off configuration names the synchronizer by that
path.

No functional memory path has an exception. This was established in four
steps on the layouts of F5 and F7:

#. The only path exceptions of the mode constraints start at ``rst_n``, and
   the ``func`` session lists every endpoint that ``rst_n`` reaches, in F5
   for ``maputo_cta`` and in F7 for ``maputo_cta_x2``:

   .. include:: timing/reach.rst

   .. include:: timing_x2/reach.rst

#. In ``func`` every input pin of every macro (address, write data, chip
   enable and write enable) is an endpoint with a timed setup path at the
   full 1.25 ns period (column "Input pins timed" of each part's table of
   functional macro paths).
#. ``bist_mode`` is held at 0 in ``func`` by case analysis, which selects the
   functional side of every wrapper multiplexer. Its false path stands only
   in the flow's merged constraints.
#. ``make bist-paths`` (``scripts/bist_paths.py``) found no register stage of
   BIST on a functional memory path of the final netlist, 18 of 18 macros in
   F5 and 19 of 19 in F7 (under Memories in each part's results).

The flow's merged constraints, ``constraints/flow.sdc``, serve placement and
timing repair of both parts only. They have no case analysis, so that
repair sees the functional, shift and BIST paths together, and they carry
the exceptions below, which neither sign-off nor these tables read.

.. list-table:: Exceptions of the merged constraints for placement and repair
   :header-rows: 1
   :widths: 44 56

   * - Exception
     - Written reason
   * - ``set_multicycle_path -setup 8`` from ``scan_in[*]``, ``scan_en``
       and ``scan_mode`` to ``clk``
     - shift takes eight clk periods
   * - ``set_multicycle_path -hold -end 7``, the same paths
     - hold stays at the edge that launches the shift
   * - ``set_multicycle_path -setup 4`` from the same pins to ``aclk``
     - shift takes four aclk periods
   * - ``set_multicycle_path -hold -end 3``, the same paths
     - hold stays at the edge that launches the shift
   * - ``set_multicycle_path -setup 8 -to scan_out[*]``
     - scan_out is sampled once a shift
   * - ``set_multicycle_path -hold -end 7 -to scan_out[*]``
     - hold stays at the edge that launches the shift
   * - ``set_false_path -from bist_mode``
     - bist_mode is static and changes only while rst_n is low, and each
       sign-off mode holds it by case analysis

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all macros at once over 256 addresses, and
each wrapper ignores the addresses beyond its depth. The march has six
elements and ten operations a word:

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

It runs twice, first with a solid background (every bit holds the written
value) and then with a checkerboard (even and odd bits hold opposite values,
swapped from one address to the next). That is 2 x 10 x 256 = 5,120
operations plus the pipeline of the command and compare registers, at 18
macros as at 19. The sequence to start it and read the result is given in
the Maputo-CTA integration notes, section Memory BIST, and the ``BIST_FAIL``
bit of each macro in the Maputo-CTA interface specification, section Memory
BIST. Lane J's model copy has bit 17 + J, so bit 18 exists only in
``maputo_cta_x2``.

The testbench runs BIST with no fault, with one planted fault, and with a
fault in every macro. A fault is planted in the simulation model of the
named macro. Each run reads ``BIST_FAIL`` after the march and requires it
to equal the expected mask exactly, so a pass means that exactly the faulty
macros were flagged. With ``+bist_order`` every macro model also checks that
the accesses at its pins follow the march, element by element and address
by address. Sign-off runs the same testbench on the RTL, and on the
synthesized and final netlists from four start states each (three random
seeds and all ones).

Scan
----

The flow stitches 16 chains by location after global placement and writes
the chain report. A lockup latch (``DLLx1``) on ``clk`` sits where a chain
passes from the ``clk`` tree to the ``aclk`` tree, and passes the shifted bit
while ``clk`` is low, so it adds no cycle. Each chain is traced in the
``shift`` session, where the only start point of a scan input is the
element ahead of it in the chain, and the traced length is set against the
chain report. The last column of the chain table gives the slack from the
latch to the first flip-flop on ``aclk``. The scan and BIST pin map of each
part gives each chain's pins and parity.

``make scan-sim`` shifts a different pseudo-random stream into every chain
on the final netlist, with both clocks at the 10 ns shift period, and
requires each ``scan_out`` to show its stream after exactly the chain's
length and with the chain's parity. The scan pins are timed in ``shift``
against the 4 ns outside delay of the specification.

Results of ``maputo_cta``
-------------------------

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: timing/signoff.rst

In F5 the worst slack agrees with sign-off's within 1 ps for 14 of the 18
combinations of mode, corner and check, and within 0.61 ps for those 14. The
other four are setup at TT and FF in ``func`` and ``bist``, where the worst
path runs from ``dsp_result_ready`` to the result output registers and lies
4.74 ps (TT) and 1.91 ps (FF) below sign-off's figure. Compared endpoint by
endpoint with sign-off's slack lists, 87% to 91% of the endpoints of each
mode and corner lay within 1 ps in run F4 (setup at SS and hold at FF), and
the rest differed by up to 35 ps, mostly lower here. In F5, at every mode,
corner and check, 86% to 94% lay within 1 ps and the rest differed by -59
to +18 ps.

The four setup figures at TT and FF that miss 1 ps come from the delay
calculation, in the last stage of the hold enables. At TT both timers
report the same worst path, ``dsp_result_ready`` to
``u_result_port.dsp_result_valid``. Its clock reference and every stage up
to the last agree within 0.3 ps, but the last stage (the wire into pin B1 of
an ``AO32x1_ASAP7_75t_L`` and the cell's arc to Y, with a 44 ps input
transition) takes 34.3 ps here against 29.6 ps in sign-off's report. At FF
the worst endpoint here, ``dsp_result_data[60]``, lies 4.2 ps below
sign-off's figure for it. Its path shares every stage up to buffer
``rebuffer5012`` with sign-off's worst path (to ``dsp_result_data[5]``,
within 0.2 ps), and both timers put that buffer's output at 1044.4 ps, so
the difference lies in the 27-fanout net from it into pin A2 of another
``AO32x1_ASAP7_75t_L`` and in that cell's arc.

Worst paths
~~~~~~~~~~~

.. include:: timing/worst_paths.rst

.. include:: timing/corner_paths.rst

Port groups
~~~~~~~~~~~

.. include:: timing/port_groups.rst

Worst slack by class
~~~~~~~~~~~~~~~~~~~~

.. include:: timing/classes.rst

The association lanes' distance pipeline ahead of the compare-and-select
loop falls into "other", as do the ID decoder, the hypothesis queue, the
result port and the registers. In ``bist`` every path into a macro starts at
a BIST command register, so the memory input class has no path of its own
there.

Memories
~~~~~~~~

The first table gives the functional paths of each macro in ``func``: from
the functional registers through the wrapper's multiplexer into the
address, write data and enable pins, and from the read data to the
functional registers that take it (the wrapper's own compare left out). The
second gives the BIST paths in ``bist``: from the wrapper's command
registers into the macro, and from the read data into the compare register
``bist_fail``. The third gives the clock at each macro's clock pin, which
its own clock gate drives: the arrival at SS and TT, the slew at the pin and
at the gate's output, and the pin's limit. The derivative's tables have the
same columns.

.. include:: timing/macros.rst

``make bist-paths`` holds every macro of a netlist to the rule that BIST
adds no register stage to a functional path. Run on the final netlist of
F5 by ``make signoff``, it passed on every macro::

   PASS u_queue_mem.u_macro (fakeram7_64x256): 264 input bits from 278 functional registers through the bist_mode multiplexer, at most 6 cells deep; 240 of 256 read bits reach 240 functional registers through logic alone; no functional register takes rd_out[255:240]
   bist paths: 18 of 18 macros passed in build/flow/eco/results/asap7/maputo_cta/base/6_final.v

BIST runs
~~~~~~~~~

.. include:: timing/bist_runs.rst

The F5 runs predate the march order check. Runs F6 and F7 ran the same four
runs with ``+bist_order`` on ``maputo_cta``, and each passed on the RTL and
from the four start states on both netlists. That table was not generated
again.

Scan chains
~~~~~~~~~~~

.. include:: timing/scan_chains.rst

In run F11 the 16 chains hold 941 or 942 flip-flops, the 58 spare
flip-flops and the spare gate's enable flip-flop among them, and three
chains (7, 8 and 9) cross once from the ``clk`` tree to the ``aclk`` tree,
near their ends, through their lockup latch. No chain crosses without a
latch.

``make scan-sim``, run by ``make signoff-level`` on the final netlist of F11
with the chain report of the same flow, passed every chain::

   CHAIN 0 PASS length 942 non-inverting, 1006 bits shifted through
   CHAIN 12 PASS length 941 inverting, 1007 bits shifted through
   SCAN SHIFT PASS 16 chains, 1948 cycles at 10.0 ns

.. include:: timing/scan_ports.rst

Results of ``maputo_cta_x2``
----------------------------

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: timing_x2/signoff.rst

In F7 the worst slack agrees with sign-off's within 1 ps for 14 of the 18
combinations, within 0.46 ps for those 14. The other four are again setup at
TT and FF in ``func`` and ``bist``. Both timers put the worst path from
``dsp_result_ready`` to ``u_cta.u_result_port.dsp_result_data[23]``, and
this session puts it 5.14 ps (TT) and 3.97 ps (FF) below sign-off's figure.

At TT both reports take the same cells. The launch clock reference is
1.3 ps later here (176.1 ps against 174.8 ps), the first cause, because the
procedure chose a codebook register behind a clock gate here and
``u_cta.u_proj[0].u_lane.focal_select[0]`` in sign-off's timer. Every stage
after it agrees up to buffer ``rebuffer4858``, but the last stage (its
40-fanout net into an ``AO332x1_ASAP7_75t_R`` and the cell's arc to Y)
takes 69.8 ps here against 65.9 ps. The capture clock
and the setup time agree within 0.2 ps. At FF the required time is the
same in both reports (1325.05 ps). Sign-off's timer reports a rising
transition through ``rebuffer3983`` and ``rebuffer5177`` that arrives at
1103.4 ps, and this session a falling one through ``rebuffer4397`` and
``rebuffer4858`` that arrives at 1107.4 ps, so here too the difference lies
in the delay calculation of the hold-enable buffers and the ``AO332x1``
arc.

Compared endpoint by endpoint with sign-off's slack lists of F7, 85.7% to
95.1% of the endpoints of each mode, corner and check lay within 1 ps, and
the rest differed by -45.1 to +7.9 ps. Port paths read up to 25.9 ps lower
here in ``func`` and ``bist`` and up to 34.9 ps lower in ``shift``. The
largest differences inside the block lie in the projection lanes'
arithmetic, for example 45.1 ps of hold at SS into
``u_cta.u_proj[0].u_lane.x_low[27]``. Every endpoint that differs by more
than 5 ps has at least 12.6 ps of slack in these sessions.

Worst paths
~~~~~~~~~~~

The worst setup path of ``func`` and ``bist`` (+30.03 ps) lies inside the ID
decoder, between its first and second rank stages. The worst path of the
inlier pipeline runs from lane 1's reciprocal into its projection
(+35.70 ps). The worst hold paths
are scan links (+8.97 ps), as in ``maputo_cta``.

.. include:: timing_x2/worst_paths.rst

.. include:: timing_x2/corner_paths.rst

Port groups
~~~~~~~~~~~

.. include:: timing_x2/port_groups.rst

Worst slack by class
~~~~~~~~~~~~~~~~~~~~

.. include:: timing_x2/classes.rst

The paths that the second lane adds fall into existing classes. The queue's
``pose`` register into the control of either lane and ``lanes_ready`` back
to ``pose_start`` start or end in ``u_proj``, so they count in the inlier
pipeline class, and the track-table read data to both lanes count as memory
output paths.

Memories
~~~~~~~~

.. include:: timing_x2/macros.rst

``make bist-paths LEVEL=maputo_cta_x2``, run on the final netlist of F7 by
``make signoff``, passed on every macro. Lane 1's model copy has the same
paths as lane 0's, and each track table now feeds both lanes, so more
functional registers drive and take it than at one lane (108 and 246
against 98 and 184). Paths are relative to the clone::

   PASS u_cta.gen_model_l1.u_model_mem_l1.u_macro (fakeram7_128x64): 73 input bits from 73 functional registers through the bist_mode multiplexer, at most 3 cells deep; 64 of 64 read bits reach 107 functional registers through logic alone
   PASS u_cta.u_track_mem_c3.u_macro (fakeram7_128x64): 73 input bits from 108 functional registers through the bist_mode multiplexer, at most 9 cells deep; 64 of 64 read bits reach 246 functional registers through logic alone
   bist paths: 19 of 19 macros passed in build/maputo_cta_x2/eco/results/asap7/maputo_cta_x2/base/6_final.v

BIST runs
~~~~~~~~~

.. include:: timing_x2/bist_runs.rst

The derivative's runs plant a fault in lane 1's model copy alone, which
must set bit 18 and no other (``00040000``), and put the bridging fault in
every macro instead of the queue alone. The march takes 5,129 cycles at 19
macros, the same as at 18.

Scan chains
~~~~~~~~~~~

.. include:: timing_x2/scan_chains.rst

In run F11 the 16 chains hold 1,036 or 1,037 flip-flops (0.1% apart), the
70 spare flip-flops and the spare gate's enable flip-flop among them, and
chains 0 to 12 invert. Four chains (6, 7, 8 and 9) cross once from the
``clk`` tree to the ``aclk`` tree, near their ends, through their lockup
latch. No chain crosses without a latch.

``make scan-sim``, run by ``make signoff-level`` on the final netlist of F11
with the chain report of the same flow, passed every chain::

   CHAIN 0 PASS length 1037 inverting, 1101 bits shifted through
   CHAIN 13 PASS length 1036 non-inverting, 1102 bits shifted through
   SCAN SHIFT PASS 16 chains, 2138 cycles at 10.0 ns

.. include:: timing_x2/scan_ports.rst

Results of ``maputo_cta_compact``
---------------------------------

The compact level is ``maputo_cta``'s netlist in another outline, so its
path classes, exceptions, BIST and scan rules are those above. Its tables
(``doc/timing_compact``) are from the sign-off folder of run K3
(``build/signoff/maputo_cta_compact``), on the ECO layout that the release
signed off, made with ``make tables LEVEL=maputo_cta_compact``.

Agreement with sign-off
~~~~~~~~~~~~~~~~~~~~~~~

.. include:: timing_compact/signoff.rst

Worst paths
~~~~~~~~~~~

The worst setup paths of ``func`` and ``bist`` (+36.3 ps) lie in the
association lanes' distance stage, from the row word into the offset
registers. The LVT clock tree arrives about 28 ps later than
``maputo_cta``'s SLVT tree, which the port groups below take.

.. include:: timing_compact/worst_paths.rst

.. include:: timing_compact/corner_paths.rst

Port groups
~~~~~~~~~~~

.. include:: timing_compact/port_groups.rst

Worst slack by class
~~~~~~~~~~~~~~~~~~~~

.. include:: timing_compact/classes.rst

Memories
~~~~~~~~

.. include:: timing_compact/macros.rst

``make bist-paths LEVEL=maputo_cta_compact``, run on the final netlist of
K3 by ``make signoff-level``, passed on all 18 macros.

BIST runs
~~~~~~~~~

.. include:: timing_compact/bist_runs.rst

Scan chains
~~~~~~~~~~~

.. include:: timing_compact/scan_chains.rst

``make scan-sim``, run by ``make signoff-level`` on the final netlist of K3,
passed every chain at a measured shift period of 10.000 ns on both clocks::

   CHAIN 0 PASS length 942 non-inverting, 1006 bits shifted through
   CHAIN 15 PASS length 941 inverting, 1007 bits shifted through
   SCAN SHIFT PASS 16 chains, 1948 cycles at 10.0 ns

.. include:: timing_compact/scan_ports.rst

What was not run
----------------

The tables and the two checks of ``maputo_cta`` were run on the layout of
F5, which ``make signoff`` rebuilt from a clean checkout, and earlier on F4.
Runs F6 and F7 rebuilt the same layout (release 1.0's digests), and its
tables were not made again from them.

The derivative's tables were made from F7's sign-off folder and ECO layout,
and earlier from X2's, with the same figures. Its two checks ran in F7 and
X2. Sign-off's release run (``--release``) has not been made for the
derivative.

The comparison of single endpoints with sign-off's slack lists was made
outside ``make tables``, by hand for F4 and F5 and by a script that is not
part of the project for F7. The stage-by-stage comparisons of the
worst TT and FF paths were made from report sessions outside
``make tables``.

The compact level's tables were made once, from K3's sign-off folder; its
endpoint lists were not compared with sign-off's one by one.
