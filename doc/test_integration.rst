Maputo-CTA test integration
===========================

``maputo_cta`` holds 18 SRAM macros at one projection lane, each behind a
wrapper with a ``bist_mode`` multiplexer on every macro input, a register
stage for the BIST commands and a compare of the read data. One BIST
controller runs a March C- over every macro at once. Every flip-flop is a
scan flip-flop in one of 16 chains that shift on ``clk`` and ``aclk``. The
block is timed in three modes (``func``, ``shift`` and ``bist``) whose clocks
and case analysis are given in the Maputo-CTA specification, section Clocks,
resets and modes. Memory BIST and scan must time in their own modes, while
every functional memory path keeps closing at 800 MHz with no exception
beyond the case analysis of ``func``.

This document gives the timing of each mode by interface, unit and macro,
the timing exceptions, and the results of the BIST and scan simulations.
Figures are from sign-off run F5 (``make signoff`` from a clean checkout of
commit 299fce3, the ECO layout on the frozen outline) unless a table names
another run. Memory timing rests on the
single typical-only Liberty view of each macro and is an estimate.

Timing tables
-------------

The tables below are generated and included. ``make tables`` times the
routed layout in the layout tool, one session per mode, corner and check, on
the parasitics that sign-off extracted from that layout, with the mode's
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

``FLOW_LAYOUT`` defaults to the ECO's results folder, ``SIGNOFF_OUT`` to the
folder that ``make signoff`` writes and ``TABLES_CHAINS`` to the flow's chain
report, so on a rebuilt layout only the run's name needs giving. The F5
tables were made from the ECO results folder, the sign-off folder and the
chain report of that run's clone.

These sessions are a report, not a check. Sign-off's own timing judges the
design, and the tables are compared with its worst slack of each mode,
corner and check.

.. include:: timing/signoff.rst

In F5 the worst slack agrees with sign-off's within 1 ps for 14 of the 18
combinations of mode, corner and check, and within 0.61 ps for those 14. The
other four are setup at TT and FF in ``func`` and ``bist``, where the worst
path runs from ``dsp_result_ready`` to the result output registers and lies
4.74 ps (TT) and 1.91 ps (FF) below sign-off's figure. Single endpoints
agree less closely. Compared endpoint by endpoint with sign-off's slack
lists, 87% to 91% of the endpoints of each mode and corner lay within 1 ps
in run F4 (setup at SS and hold at FF), and the rest differed by up to
35 ps, mostly lower here. In F5, at every mode, corner and check, 86% to
94% lay within 1 ps and the rest differed by -59 to +18 ps. Two causes were found. The port budgets count from the mean
clock arrival at the registers, and the constraints' helper chooses its
reference register in each timer's own way (a codebook register behind a
clock gate here, ``u_result_port.column[0]`` in sign-off's timer), so port
paths move by up to 27 ps. The layout tool's delay calculation also differs
on some arcs, for example by 12 ps on one full-adder arc of the projection
lane. A class or port group figure below can therefore lie that far below
sign-off's figure for the same paths.

The four setup figures at TT and FF that miss 1 ps come from the second
cause, in the last stage of the hold enables. At TT both timers report the
same worst path, ``dsp_result_ready`` to ``u_result_port.dsp_result_valid``.
Its clock reference and every stage up to the last agree within 0.3 ps, but
the last stage (the wire into pin B1 of an ``AO32x1_ASAP7_75t_L`` and the
cell's arc to Y, with a 44 ps input transition) takes 34.3 ps here against
29.6 ps in sign-off's report. At FF the worst endpoint here,
``dsp_result_data[60]``, lies 4.2 ps below sign-off's figure for it. Its
path shares every stage up to buffer ``rebuffer5012`` with sign-off's worst
path (to ``dsp_result_data[5]``, within 0.2 ps), and both timers put that
buffer's output at 1044.4 ps, so the difference lies in the 27-fanout net
from it into pin A2 of another ``AO32x1_ASAP7_75t_L`` and in that cell's
arc.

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

No functional memory path has an exception. This was established in four
steps on the layout of F5:

#. The only path exceptions of the mode constraints start at ``rst_n``, and
   the ``func`` session lists every endpoint that ``rst_n`` reaches:

   .. include:: timing/reach.rst

#. In ``func`` every input pin of every macro (address, write data, chip
   enable and write enable) is an endpoint with a timed setup path at the
   full 1.25 ns period (column "Input pins timed" of the functional macro
   table below).
#. ``bist_mode`` is held at 0 in ``func`` by case analysis, which selects the
   functional side of every wrapper multiplexer. Its false path stands only
   in the flow's merged constraints.
#. ``make bist-paths`` (``scripts/bist_paths.py``) found no register stage of
   BIST on a functional memory path of F5's final netlist (below).

The flow's merged constraints, ``constraints/flow.sdc``, serve placement and
timing repair only. They have no case analysis, so that repair sees the
functional, shift and BIST paths together, and they carry the exceptions
below, which neither sign-off nor these tables read.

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

Timing by mode
--------------

Each table of worst paths lists the five worst endpoints of the mode, each
with its worst path, for setup at SS and hold at FF.

.. include:: timing/worst_paths.rst

Worst paths at every corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below list the five worst setup endpoints and the five worst hold
endpoints of every mode at SS, TT and FF, each with its worst path, from the
session of that mode, corner and check. Classes are those of the rule table
under Path classes.

.. include:: timing/corner_paths.rst

Port groups
~~~~~~~~~~~

A port group's figure is the worst slack of all paths that start at its
inputs or end at its outputs. ``scan_en``, ``scan_mode`` and ``bist_mode``
are held constant by case analysis in every mode, and ``scan_in`` and
``scan_out`` outside ``shift``. The two low AXI address bits are unread by
design, and ``rst_n`` has no hold check.

.. include:: timing/port_groups.rst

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

.. include:: timing/classes.rst

The association lanes' distance pipeline ahead of the compare-and-select
loop falls into "other", as do the ID decoder, the hypothesis queue, the
result port and the registers. In ``bist`` every path into a macro starts at
a BIST command register, so the memory input class has no path of its own
there.

Memories
--------

The first table gives the functional paths of each macro in ``func``: from
the functional registers through the wrapper's multiplexer into the
address, write data and enable pins, and from the read data to the
functional registers that take it (the wrapper's own compare left out). The
second gives the BIST paths in ``bist``: from the wrapper's command
registers into the macro, and from the read data into the compare register
``bist_fail``.

.. include:: timing/macros.rst

``make bist-paths`` holds every macro of a netlist to the rule that BIST
adds no register stage to a functional path. Run on the final netlist of
F5 by ``make signoff``, it passed on every macro::

   PASS u_queue_mem.u_macro (fakeram7_64x256): 264 input bits from 278 functional registers through the bist_mode multiplexer, at most 6 cells deep; 240 of 256 read bits reach 240 functional registers through logic alone; no functional register takes rd_out[255:240]
   bist paths: 18 of 18 macros passed in build/flow/eco/results/asap7/maputo_cta/base/6_final.v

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
operations plus the pipeline of the command and compare registers. The
sequence to start it and read the result is given in the Maputo-CTA
integration notes, section Memory BIST, and the ``BIST_FAIL`` bit of each
macro in the Maputo-CTA interface specification, section Memory BIST.

The testbench runs BIST with no fault, with one planted fault, and with a
fault in every macro. A fault is planted in the simulation model of the
named macro. Each run reads ``BIST_FAIL`` after the march and requires it
to equal the expected mask exactly, so a pass means that exactly the faulty
macros were flagged. Sign-off runs the same testbench on the RTL, and on the
synthesized and final netlists from four start states each (three random
seeds and all ones).

.. include:: timing/bist_runs.rst

Scan
----

The flow stitches 16 chains by location after global placement and writes
the chain report. A lockup latch (``DLLx1``) on ``clk`` sits where a chain
passes from the ``clk`` tree to the ``aclk`` tree, and passes the shifted bit
while ``clk`` is low, so it adds no cycle. Each chain is traced below in
the ``shift`` session, where the only start point of a scan input is the
element ahead of it in the chain, and the traced length is set against the
chain report. The last column gives the slack from the latch to the first
flip-flop on ``aclk``.

.. include:: timing/scan_chains.rst

In run F5 the 16 chains hold 938 or 939 flip-flops, and four chains (5, 7,
8 and 9) cross once from the ``clk`` tree to the ``aclk`` tree, near their
ends, through their lockup latch. No chain crosses without a latch. The
scan and BIST pin map of the integration notes gives each chain's pins and
parity.

``make scan-sim`` shifts a different pseudo-random stream into every chain
on the final netlist, with both clocks at the 10 ns shift period, and
requires each ``scan_out`` to show its stream after exactly the chain's
length and with the chain's parity. Run by ``make signoff`` on the final netlist of F5 with the
chain report of the same flow, every chain passed::

   CHAIN 0 PASS length 939 inverting, 1003 bits shifted through
   CHAIN 5 PASS length 938 non-inverting, 1004 bits shifted through
   SCAN SHIFT PASS 16 chains, 1942 cycles at 10.0 ns
   scan_shift: 16 of 16 chains passed on build/flow/eco/results/asap7/maputo_cta/base/6_final.v against build/flow/scan_chains.tsv

The scan pins are timed in ``shift`` against the 4 ns outside delay of the
specification.

.. include:: timing/scan_ports.rst

What was not run
----------------

The tables and the two checks above were run on the layout of F5, which
``make signoff`` rebuilt from a clean checkout, and earlier on F4. The
comparison of single endpoints with sign-off's slack lists was made by hand
for F4 and F5 and is not part of ``make tables``.
