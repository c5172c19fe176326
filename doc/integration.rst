Maputo-CTA integration notes
============================

``maputo_cta`` is one flat ASAP7 block of 238.302 x 159.030 um with 18 SRAM
macros. Its core runs on ``clk`` at 800 MHz and its AXI4-Lite slave on
``aclk`` at 400 MHz. These notes give what the SoC must provide around the
block and what the hand-off views contain. Ports, registers and their
behaviour are specified in the Maputo-CTA interface specification, and the
budgets are derived in the Maputo-CTA specification (section Port budgets).

Clocks
------

``clk`` and ``aclk`` come from the SoC's clock generator, with ``aclk``
divided from ``clk`` by two. Every rising edge of ``aclk`` must reach its pin
within 50 ps of a rising edge of ``clk`` at its pin, at every corner. The
block times paths between the two clocks as synchronous, with one ``clk``
period, and its constraints add those 50 ps to the uncertainty of every such
path (90 ps for setup, 60 ps for hold). A larger skew at the pins breaks
paths inside the block that no check of its Liberty views can show, so chip
timing must hold the pin-to-pin skew itself.

The block's two clock trees are matched. The mean arrival of each clock at
its registers, counted from the block's pin, is given in the library comment
of every Liberty view and in the read-back table below. The SoC must clock
its registers on the block's ports at that arrival, because every port
budget counts from it.

In the ``shift`` mode both clocks run at 10 ns from the tester, with the
same alignment.

Resets
------

``rst_n`` is asynchronous at the pin and is synchronized inside.
``aresetn`` is asserted and released on ``aclk`` rising edges and meets the
AXI input budget. The minimum lengths and the behaviour of a reset of one
domain alone are specified in the Maputo-CTA interface specification,
section Clocks and resets, and are summarized here.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, the other reset high
   * - ``rst_n``
     - 8 ``clk`` cycles low
     - ``blob_ready``, ``dsp_pose_ready`` and ``dsp_result_valid`` fall
       within 3 ``clk`` cycles. All core state is cleared, and the codebook
       and LED model must be loaded again. The AXI slave stops taking
       accesses until the initialization pass has ended, and an access that
       the reset cuts ends with SLVERR, within the bounds of the interface
       specification.
   * - ``aresetn``
     - 4 ``aclk`` cycles low
     - ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low from the first
       ``aclk`` edge that samples the reset. No access is repeated or
       invented after the release. A register write that the core had
       already performed stays performed, and its response is lost. Core
       state and the data ports are not affected.

After every core reset the block runs its initialization pass.
``STATUS.init_done`` becomes 1 at the 132nd ``clk`` edge after the first
edge that samples ``rst_n`` high, and the first record or pose can be taken
two edges later. Software then loads the codebook, the LED model, the
camera intrinsics and the thresholds.

``bist_mode`` is static. It may change only while ``rst_n`` holds the core
in reset, from the third ``clk`` cycle after ``rst_n`` falls until ``rst_n``
rises, and it stays constant until the next reset. ``scan_mode`` follows the
same rule when the block leaves or enters the test modes.

Pins
----

Every signal pin is a rectangle on the die edge. Locations are along the
edge in um from the lower left corner of the die, and the scan and BIST pins
are listed one by one in the Maputo-CTA scan and BIST pin map.

.. list-table:: Pin sides
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Along the edge
   * - ``dsp_result_valid``, ``dsp_result_ready``, ``dsp_result_data``
     - north
     - M5
     - x 115.7 to 140.4
   * - ``dsp_pose_valid``, ``dsp_pose_ready``, ``dsp_pose_data``
     - north
     - M5
     - x 181.6 to 206.3
   * - ``blob_*``
     - west
     - M4
     - y 100.2 to 106.7
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south
     - M5
     - x 120.8 to 121.1
   * - ``s_axi_*``, ``irq``
     - south
     - M5
     - x 127.2 to 228.1
   * - ``bist_mode``, ``bist_done``, ``bist_fail``, ``scan_en``,
       ``scan_mode``
     - south
     - M5
     - x 97.2 to 110.1
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 5.0 to 233.0, in pairs
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole block

Signals use M1 to M7 inside the block. The power grid is the M8 and M9
mesh, joined to the cells' rails and the macros' supply pins by M5 straps
over the whole block (Maputo-CTA specification, Power). The LEF abstract
blocks every metal layer from M1 to M9 over the whole block, so SoC signals
route around it.

Port budgets
------------

Each budget is the time that the SoC may use outside the block, counted
from the clock edge at the SoC's registers on the port, which are clocked at
the block's mean register arrival. An input launched at an edge may arrive
as late as its outside delay after that edge, and changes no earlier than
the edge. An output changes no earlier than the edge that launches it and
is valid its outside delay before the next edge. The block meets each
budget with 40 ps of setup uncertainty and 10 ps of hold uncertainty on top.
Ports are modelled as driven by ``BUFx2_ASAP7_75t_L`` and
loaded with 10 fF. ``rst_n`` is asynchronous and has no budget, and the byte
address bits ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are not read.

.. list-table:: Port budgets
   :header-rows: 1

   * - Group
     - Ports
     - Clock
     - Outside delay
     - Modes
   * - DSP poses in
     - ``dsp_pose_valid``, ``dsp_pose_data[255:0]``
     - ``clk``
     - 0.81 ns
     - ``func``, ``bist``, ``shift``
   * - DSP pose ready
     - ``dsp_pose_ready``
     - ``clk``
     - 0.81 ns
     - ``func``, ``bist``, ``shift``
   * - DSP results out
     - ``dsp_result_valid``, ``dsp_result_data[255:0]``
     - ``clk``
     - 0.81 ns
     - ``func``, ``bist``, ``shift``
   * - DSP result ready
     - ``dsp_result_ready``
     - ``clk``
     - 0.81 ns
     - ``func``, ``bist``, ``shift``
   * - Blob stream in
     - ``blob_valid``, ``blob_camera[1:0]``, ``blob_data[63:0]``
     - ``clk``
     - 0.56 ns
     - ``func``, ``bist``, ``shift``
   * - Blob stream out
     - ``blob_ready``
     - ``clk``
     - 0.56 ns
     - ``func``, ``bist``, ``shift``
   * - AXI in
     - ``s_axi_awvalid``, ``s_axi_awaddr[11:2]``, ``s_axi_wvalid``,
       ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bready``,
       ``s_axi_arvalid``, ``s_axi_araddr[11:2]``, ``s_axi_rready``,
       ``aresetn``
     - ``aclk``
     - 1.25 ns
     - ``func``, ``bist``, ``shift``
   * - AXI out
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_bresp[1:0]``, ``s_axi_arready``, ``s_axi_rvalid``,
       ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - ``aclk``
     - 1.25 ns
     - ``func``, ``bist``, ``shift``
   * - Interrupt
     - ``irq``
     - ``aclk``
     - 1.25 ns
     - ``func``, ``bist``, ``shift``
   * - BIST status
     - ``bist_done``, ``bist_fail``
     - ``aclk``
     - 1.25 ns
     - ``func``, ``bist``, ``shift``
   * - BIST mode
     - ``bist_mode``
     - none
     - static
     - ``func``, ``bist``, ``shift``
   * - Scan in
     - ``scan_in[15:0]``
     - ``clk``
     - 4 ns
     - ``shift``
   * - Scan out
     - ``scan_out[15:0]``
     - ``clk``
     - 4 ns
     - ``shift``
   * - Scan controls
     - ``scan_en``, ``scan_mode``
     - none
     - static
     - ``func``, ``bist``, ``shift``

``make views-readback`` checks the views against this table. It reads the
LEF abstract and each Liberty view into a timing session around a wrapper of
the block. The clocks are defined at the block's pins, the uncertainty,
derates, case analysis, drivers and loads come from the mode's SDC view, and
the budgets above are applied from the SoC's side. It reports, for every
group, mode and corner, the setup and hold time at the pins of an input or
the longest and shortest clock-to-output of an output, and the slack against
the budget.

The read-back then times the ECO layout flat on the same SPEF files, with the
mode's SDC and the same budgets counted from the layout's own mean clock
arrival, one corner a session. For every group, mode and corner it compares
the worst setup and hold slack of the views with the flat slack, and it
fails when the two differ by more than 3 ps. The views' own error comes from
interpolating the model's tables at the port drivers and loads, and it
stayed within 1.0 ps on both parts. The views of commit 468a6e2, written on
the flow's own extraction of the same layout, differ from the flat slack by
up to 6.8 ps (``Blob stream out`` at the slow corner, 6.8 ps pessimistic in
setup and 5.1 ps optimistic in hold), so the bound separates a model error
from a parasitics error. It also equals the margin that the ECO keeps beyond
the extraction error at sign-off. The flat session defines the clocks at the
pins without a driver, as the read-back of the views does, because a driver
on the clock pins moves ``clk`` and ``aclk`` apart by a few ps and shifts
every path between them.

The tables below give the worst figures of each group over the modes, its
least slack, and its largest difference from the flat slack (the views'
slack less the flat slack, so a positive figure is optimistic). They are
written by ``make views-commit`` from the read-back of the committed views,
which come from the ECO layout on sign-off's parasitics. In the read-back of
release 2.0's views the largest difference of ``maputo_cta`` is +1.10 ps
(``Blob stream in``, hold in ``func`` at the slow corner, optimistic).

.. begin read-back table, written by make views-commit; edit scripts/view_readback.py, not the table

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 205.0 ps
     - 128.8 ps
   * - ``aclk``
     - 204.1 ps
     - 131.1 ps

.. list-table:: Port timing of the views
   :header-rows: 1

   * - Group
     - Outside delay
     - Slow: setup or longest output
     - Slow: hold or shortest output
     - Fast: setup or longest output
     - Fast: hold or shortest output
     - Least slack
     - Result
   * - DSP poses in
     - 0.81 ns
     - 10 ps
     - 144 ps
     - -33 ps
     - 104 ps
     - 19 ps
     - meets
   * - DSP pose ready
     - 0.81 ns
     - 431 ps
     - 354 ps
     - 246 ps
     - 210 ps
     - 72 ps
     - meets
   * - DSP results out
     - 0.81 ns
     - 449 ps
     - 319 ps
     - 252 ps
     - 188 ps
     - 49 ps
     - meets
   * - DSP result ready
     - 0.81 ns
     - 72 ps
     - 117 ps
     - 26 ps
     - 85 ps
     - 35 ps
     - meets
   * - Blob stream in
     - 0.56 ns
     - -3 ps
     - 143 ps
     - -36 ps
     - 107 ps
     - 19 ps
     - meets
   * - Blob stream out
     - 0.56 ns
     - 632 ps
     - 512 ps
     - 350 ps
     - 294 ps
     - 155 ps
     - meets
   * - AXI in
     - 1.25 ns
     - 127 ps
     - 152 ps
     - 36 ps
     - 109 ps
     - 15 ps
     - meets
   * - AXI out
     - 1.25 ns
     - 410 ps
     - 331 ps
     - 227 ps
     - 190 ps
     - 48 ps
     - meets
   * - Interrupt
     - 1.25 ns
     - 389 ps
     - 332 ps
     - 219 ps
     - 192 ps
     - 51 ps
     - meets
   * - BIST status
     - 1.25 ns
     - 455 ps
     - 384 ps
     - 250 ps
     - 215 ps
     - 74 ps
     - meets
   * - BIST mode
     - static
     - -
     - -
     - -
     - -
     - -
     - static
   * - Scan in
     - 4 ns
     - -7 ps
     - 129 ps
     - -34 ps
     - 99 ps
     - 21 ps
     - meets
   * - Scan out
     - 4 ns
     - 508 ps
     - 326 ps
     - 275 ps
     - 190 ps
     - 39 ps
     - meets
   * - Scan controls
     - static
     - -
     - -
     - -
     - -
     - -
     - static

.. list-table:: Port slack of the views against the flat layout
   :header-rows: 1

   * - Group
     - Setup: views less flat
     - Hold: views less flat
     - Result
   * - DSP poses in
     - -0.5 ps
     - +0.5 ps
     - within
   * - DSP pose ready
     - -0.3 ps
     - -0.0 ps
     - within
   * - DSP results out
     - -0.5 ps
     - -0.1 ps
     - within
   * - DSP result ready
     - -0.2 ps
     - +0.1 ps
     - within
   * - Blob stream in
     - -0.5 ps
     - +1.1 ps
     - within
   * - Blob stream out
     - -0.5 ps
     - -0.4 ps
     - within
   * - AXI in
     - -0.1 ps
     - +0.4 ps
     - within
   * - AXI out
     - -0.3 ps
     - -0.5 ps
     - within
   * - Interrupt
     - -0.3 ps
     - -0.5 ps
     - within
   * - BIST status
     - -0.2 ps
     - -0.4 ps
     - within
   * - Scan in
     - -0.1 ps
     - +0.1 ps
     - within
   * - Scan out
     - -0.3 ps
     - +0.0 ps
     - within

.. end read-back table

A tool that times the views with ideal clocks takes the Liberty's shortest
clock tree path for capture and its longest for launch, in place of the
mean arrival. For ``clk`` at the slow corner these are 165 and 220 ps
against a mean of 197 ps, so such a run reads up to 32 ps less slack than
the table.

Memory BIST
-----------

BIST runs March C- with a solid and a checkerboard background on all 18
macros at once. It is controlled through the registers of the Maputo-CTA
interface specification (sections Registers and Memory BIST).

1. Hold ``rst_n`` low, set ``bist_mode`` high, and release ``rst_n``.
2. Wait for ``STATUS.init_done`` (0x004, bit 0).
3. Write 1 to ``BIST_CTRL.start`` (0x02C, bit 0, with byte 0 strobed).
   The write is taken only while ``bist_mode`` is high.
4. ``STATUS.bist_busy`` is 1 during the run. The run takes 5,120 operations
   and a short pipeline. In the testbench's BIST run of sign-off run F5,
   ``bist_done`` rose 5,129 ``clk`` cycles after the start write was taken,
   against a limit of 20,000.
5. ``bist_done`` rises at the end, with ``STATUS.bist_done`` and
   ``EVENTS.bist_done`` (``irq`` when ``IRQ_ENABLE`` bit 8 is set).
   ``bist_fail`` high means that a macro read a wrong word, and
   ``BIST_FAIL`` (0x030) has a bit for each failing macro in the order of
   the interface specification's memory map.
6. BIST overwrites every memory, so the block must be reset, with
   ``bist_mode`` low, before functional use.

``bist_done`` and ``bist_fail`` come from registers on ``aclk`` that
``aresetn`` does not reset. A core reset clears them (interface
specification, Registers).

Scan
----

The block has 16 scan chains of 941 and 942 flip-flops, the 58 spare
flip-flops and the spare clock gate's enable flip-flop among them. In the ``shift``
mode ``scan_mode`` and ``scan_en`` are high and ``bist_mode`` is low, all
three static, and both clocks run at 10 ns with their rising edges aligned
as in functional use. ``scan_in[i]`` feeds chain i and is sampled at the
rising edges. ``scan_out[i]`` shows the chain's last flip-flop ANDed with
``scan_mode``, so it is 0 outside the test mode. ASAP7's scan flip-flop has
only an inverted output, so a chain of odd length inverts (chains 12 to 15 in the
pin map).

Chains 7, 8 and 9 pass from registers on ``clk`` to registers on
``aclk``. A lockup latch (``DLLx1``) on ``clk`` sits at each crossing. It is
open while ``clk`` is low, so it adds no cycle to the chain. Chain lengths,
parity, lockup latches and pin locations are listed in the Maputo-CTA scan
and BIST pin map.

Capture runs with ``scan_en`` low and ``scan_mode`` high at the shift
period. No at-speed capture mode is signed off, and the sign-off modes hold
``scan_en`` and ``scan_mode`` constant, so their changes between shift and
capture are not timed. The tester should change them with both clocks
stopped.

Power
-----

The block has one supply, VDD and VSS. Its pins are the M9 straps, 1.6 um
wide and upright, 10 um apart on each rail (VDD at x = 9.151 + 10k um, VSS at
x = 4.151 + 10k um). The SoC feeds the block through flip-chip bumps with a
16 um footprint. The drop analysis of the block assumed 27 bumps on each
rail, in six rows 25 um apart with bumps 50 um apart in each row, VDD and
VSS alternating along each row and from row to row.

.. list-table:: Bump centres (um)
   :header-rows: 1

   * - Row y
     - VDD bumps at x
     - VSS bumps at x
   * - 17.015, 67.015, 117.015
     - 19.151, 69.151, 119.151, 169.151, 219.151
     - 44.151, 94.151, 144.151, 194.151
   * - 42.015, 92.015, 142.015
     - 44.151, 94.151, 144.151, 194.151
     - 19.151, 69.151, 119.151, 169.151, 219.151

The supply was applied at feed points every 2 um along each M9 strap of the
bump's rail under its footprint, 351 points on VDD and 378 on VSS. The flow
writes them into the sign-off configuration with ``scripts/power_sources.py``
from the bump array of the frozen outline. A bump plan with other positions
or a smaller footprint needs the drop analysis run again.

The static IR drop limit is 3% per rail from the supply to the cells, and
the drops of the block and of the SoC add. In sign-off run F11 (release
2.0) the block's own drop from the bumps was 0.64% (4.47 mV) at 0.7 V on its
worse rail, so the SoC's grid, bumps and package may take 2.36% per rail at
most. Release 1.2 took 1.22%; the drop fell with the macro power that the
analysis spreads over the macros. The analysis took each instance's power
from the sustained workload, with each macro at its Liberty power plus the
2 mW (3 mW for the 64x256 queue) of an access every cycle.

.. list-table:: Power on the sustained workload (run F11, typical corner, 0.7 V, 25 C)
   :header-rows: 1

   * - Part
     - Power
   * - Macros (estimate)
     - 40.8 mW
   * - Registers
     - 4.2 mW
   * - Clock network
     - 2.4 mW
   * - Other logic
     - 1.6 mW
   * - Total
     - 49.1 mW

The figures are averages over the 95,025 ns of the testbench's sustained
workload. Leakage is 2.4 mW of the total at this corner. The macro power
rests on the typical-only macro views and on the access power above, so it
is an estimate (section Changes in release 2.0).

Hand-off views
--------------

``make views`` builds the views from the ECO layout, the one that sign-off
judges, into ``build/views``. The views are timed on
sign-off's own parasitics of that layout: ``make views`` runs sign-off's
``parasitics`` group on it once a layout, and its slow and fast SPEF become
the views' SPEF files. ``VIEW_FLOW``, ``VIEW_CHAINS`` and ``VIEWS`` select
another flow folder, chain report and output folder. The LEF abstract, the
Liberty views and the SDC views are also committed in ``views/``, and the pin
map as ``doc/pin_map.rst``. Sign-off holds each committed copy equal to the
one that ``make views`` builds.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Content
     - Committed
   * - ``maputo_cta.gds``
     - layout, with the standard cells merged and each memory macro an empty
       cell
     - no
   * - ``maputo_cta.v``
     - netlist of the routed layout, without tap, filler and decap cells
     - no
   * - ``maputo_cta.lef``
     - abstract: outline, pins and obstructions by layer
     - ``views/``
   * - ``maputo_cta_MODE_CORNER.lib``
     - timing model of the mode (``func``, ``shift``, ``bist``) at the
       corner (``slow``, ``fast``)
     - ``views/``
   * - ``maputo_cta_slow.spef``, ``maputo_cta_fast.spef``
     - sign-off's parasitics of the routed layout at the slow and fast
       corners
     - no
   * - ``maputo_cta_MODE.sdc``
     - the block's constraints of the mode, with port delays that name
       registers inside the block, for timing the netlist flat
     - ``views/``
   * - ``pin_map.rst``
     - scan and BIST pin map with chain lengths
     - ``doc/pin_map.rst``
   * - ``scan_chains.tsv``
     - chain report of the flow: length, first and last flip-flop, lockup
       latch and parity of each chain
     - no

The GDS contains the memories as empty cells, because the ASAP7 kit ships
LEF, Liberty and Verilog models of the memory macros but no layout. Every
macro instance is placed as a reference to a cell of the macro's name
(``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_256x32`` and
``fakeram7_64x256``), and that cell holds no shape. The SoC's merge must
supply the memories' layout under those cell names. In the GDS that runs F6
and R1 judged, which ``make views`` copies to ``maputo_cta.gds``, the 18
macro instances are placed and each of the four macro cells holds 0 shapes
and no subcell.

.. list-table:: Liberty corners
   :header-rows: 1

   * - Corner
     - Cells
     - Conditions
   * - ``slow``
     - ASAP7 SS
     - 0.63 V, 100 C
   * - ``fast``
     - ASAP7 FF
     - 0.77 V, 0 C

Each Liberty view is written in a session with one corner loaded, on
sign-off's parasitics of the layout, from constraints without their driving
cells, which the model would otherwise count into every arc. The two SPEF
files are equal, because the kit has one set of RC rules. Earlier views were
timed on the flow's own extraction, which reads setup up to 7 ps and hold up
to 5 ps better than sign-off's parasitics on the same layout.

The arcs of the Liberty views carry no on-chip variation. The SoC must
derate the block's cell delays by 0.95 early and 1.05 late, as the block's
own constraints do, and the read-back above applies the same derates.
Without them, the read-back of release 1.2's views (commit 0a53119) read up to 29.0 ps more
slack than the flat layout on the output groups (``Blob stream out``, setup
at the slow corner). No port path passes a memory macro, so the macros'
wider derate does not apply to the views. The SRAM macros have a single
typical Liberty view, so memory timing inside the block is an estimate.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is a new layout of each level, built from the RTL with release
1.2's outline, pins, macro placement and floorplan. It stops each macro's
clock in the cycles in which the macro is idle, gates the clocks of
register groups that change in few cycles, and carries spare cells for
later metal-only changes. Every signal pin of both LEF abstracts stands
where release 1.2 put it, because the floorplan places the released pins
one by one, and both LEF files are byte for byte release 1.2's.

Each memory wrapper clocks its macro through its own clock gate,
``ICGx5_ASAP7_75t_SL`` (instance ``WRAPPER.u_clock_gate.u_cell``). Its
enable is the macro's chip enable after the BIST multiplexer and its test
enable is ``scan_en``, so a macro's clock pin toggles only in cycles in
which the macro is read or written by the function, the initialization pass
or BIST, and in every cycle of a shift. The gate stands in the row beside
the macro's pin edge, and its own clock pin joins the input net of the
nearest register leaf buffer. The macro clock therefore arrives later than
the registers around it by the gate's delay. In F11's layouts the macro clock pins
of ``maputo_cta`` see the clock 142 to 258 ps after the block's pin at the
slow corner, against a mean of 229 ps at the registers on ``clk`` (107 to
194 ps against 173 ps at TT); the track tables of cameras 1 to 3 are the
earliest. The slew at every macro clock pin is 31 to 33 ps at TT and 45
to 47 ps at SS at the macro view's thresholds of 20 and 80% (41 to 42 ps
and 60 to 61 ps at the gate's output, at 10 and 90%), within the pins'
limit of 227 ps (test integration document, Timing tables). The macro input
hold that the later clock costs is repaired in the channels beside the pin
edges, as before.

The association lanes, the configuration registers and the queue's pose
registers are clocked through the general gate ``ICGx1_ASAP7_75t_R`` with
enables that follow their load conditions. They change nothing at the pins.

The spare cells are listed below. Each cluster holds a tie cell, an
inverter, a buffer, a two-input NAND and NOR, an AOI21, an OAI21 and an
AO22, whose select through the cluster's inverter makes a multiplexer, all
with their inputs tied low, and two scan flip-flops. Half of the clusters
stand on an even grid over the standard-cell area, clear of the macros,
and half among the registers of the association lanes, the projection
lanes and the queue control. The spare flip-flops are in the scan chains by
location and are clocked through ``spare_clock_gate``, whose test enable is
``scan_en`` and whose functional enable is held low by the inverted output
of ``spare_clock_gate_enable``, a scan flip-flop with its data input tied
high. They shift with the chains and see no clock edge in ``func`` or
``bist`` after the first. A metal-only change that uses a spare flip-flop
must also open the gate, for example by tying the enable flip-flop's data
input low.

.. include:: spares.rst

Workload power
^^^^^^^^^^^^^^

Sign-off's power check on the locked workload (run F11, TT, 95,025 and
94,603 ns) gives three figures, each on its own basis.

.. list-table:: Workload power of release 2.0 (run F11) and release 1.2 (run B1)
   :header-rows: 1

   * - Figure
     - Basis
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Standard cells, gates and spares included
     - measured on the final netlist's activity
     - 8.29 mW (13.22)
     - 10.67 mW (15.36)
   * - Macros
     - estimate: the locked drop allowance of 2 mW a macro (3 mW for the
       queue) as if every macro were accessed in every cycle, plus the
       macros' typical-only views
     - 40.85 mW (78.07), of which 37.00 allowance and 3.85 views
     - 43.03 mW (82.36), of which 39.00 allowance and 4.03 views
   * - Workload power
     - the sum
     - 49.14 mW (91.30)
     - 53.71 mW (97.72)

The release claims the measured figures: the macro clock edges in the
workload window fell from 1,368,360 to 53,316 (``maputo_cta``) and from
1,437,958 to 55,038 (``maputo_cta_x2``), each now equal to the cycles in
which its macro's chip enable is high, and the standard cells fell by 4.93
and 4.69 mW. The macros' share rests on views that charge every clock edge
alike, so a compiled SRAM's real saving from the gating is not known here.
The SoC's power budget should keep the allowance.

The SoC must replace every Liberty and SDC view; nothing changes at the
pins. Both LEF abstracts are release 1.2's byte for byte. The SDC views keep
their constraints and name new reference registers, because each port
budget counts from the mean clock arrival at the registers, which the new
clock tree sets. Every Liberty arc was written again from the new layout,
and about 70% of each view's tables are indexed at other slews or loads,
so the views can only be compared group by group. One arc changes its
clock: ``scan_out[5]`` of ``maputo_cta`` is launched from ``clk``, because
chain 5 now ends on a register on ``clk``, and chains 7, 8 and 9 cross to
``aclk`` through their lockup latches.

.. list-table:: Mean clock arrival at the registers, slow corner, release 1.2 and release 2.0
   :header-rows: 1

   * - Clock
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - ``clk``
     - 197.2 ps, 205.0 ps
     - 200.1 ps, 228.0 ps
   * - ``aclk``
     - 201.7 ps, 204.1 ps
     - 203.4 ps, 244.5 ps

In the derivative ``aclk`` now arrives 16.5 ps after ``clk`` at the slow
corner (3.3 ps in release 1.2). Sign-off times the paths between the clocks
with these arrivals, and the read-back counts each budget from its own
clock's mean.

Every port group of both levels meets its budget in the read-back of the
new views (76 of 76 checks at each level), and every group lies within
1.43 ps of the flat layout. Against release 1.2's read-back, the least
slack of a group rose by up to 22 ps (``maputo_cta``, ``BIST status``) and
fell by at most 16 ps (``maputo_cta_x2``, ``BIST status``; ``maputo_cta``,
``Interrupt``, 15 ps). The tightest groups stay ``AXI in`` (15 and 17 ps),
``DSP poses in`` (19 and 25 ps) and ``Blob stream in`` (19 and 20 ps). The
figures come from ``make views-changes`` and ``make views-commit`` on the
release 2.0 layouts.

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a functional ECO of release 1.1's layouts: pose ready also
drops for the cycle after a pose is taken into an empty queue (interface
specification, Pose scoring). Outline, pins, macros, clock tree and every
existing cell stay where release 1.1 put them, and two cells are added in
each level. The SoC must replace the Liberty views; nothing changes at the
pins.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - View
     - Change
   * - LEF, both levels
     - none (byte for byte)
   * - SDC views, every mode
     - none (byte for byte)
   * - Liberty, every mode
     - four arcs; the three modes move alike
   * - ``dsp_pose_valid`` setup to ``clk``
     - up to +75.6 ps (``maputo_cta``) and +76.1 ps (``maputo_cta_x2``) at
       the slow corner, +38.7 and +36.7 ps at the fast one
   * - ``dsp_pose_valid`` hold to ``clk``
     - down by up to 7.5 and 8.4 ps at the slow corner, 4.0 and 4.2 ps at
       the fast one
   * - ``dsp_pose_ready`` clock to output
     - up to +0.3 and +0.4 ps

``dsp_pose_valid`` now also reaches the pose ready register, through the two
new cells beside it. In the read-back, the ``DSP poses in`` group's setup at
the slow corner rose from -17 to 45 ps (``maputo_cta``) and from 2 to 46 ps
(``maputo_cta_x2``), well inside the 0.44 ns that the port's 0.81 ns input
delay leaves, and its least slack is unchanged (19 and 23 ps). Both levels
meet all 76 port-group budgets.
The figures come from ``make views-changes`` before ``make views-commit``
(run record of the functional ECO).

Layout checks
-------------

The ASAP7 kit has no sign-off DRC or LVS deck and no antenna rules, so
sign-off checks the layout only in part. Both DRC and LVS first hold the GDS
to the layout database: the same cells in the same places, and every wire,
via and pin. The memories are black boxes in both, taken as their LEF pins,
so the memories' own layout, and the block's wires against it, are not
checked. The SoC must run the checks of the last column on its merged
layout, with the memories' layout in place.

.. list-table:: Layout checks
   :header-rows: 1

   * - Check
     - Sign-off on ASAP7
     - After the SoC's merge
   * - DRC
     - The flow's KLayout deck runs on a sample of the die, a fifth of its
       10 um windows but at least 36 (a smaller die is checked whole).
       Markers in rules that stock blocks also break are counted and not
       judged, and any other marker fails.
     - The full deck on the whole die, with the memories' layout.
   * - LVS
     - Each cell's layout is held to its library's, the GDS's metal and vias
       are traced to the pins of every cell and of the block, supplies
       included (opens, shorts, port labels), and every n-well must reach a
       tap. No device is extracted.
     - LVS with device extraction of the merged layout against the netlist,
       the memories included.
   * - Antenna
     - Not applicable, because the kit has no antenna rules.
     - The antenna rules of the SoC's own process flow, on the nets that
       cross the block edge and on the nets inside the block.

.. list-table:: Layout check figures
   :header-rows: 1

   * - Part
     - Runs
     - DRC windows checked
     - Markers in judged rules
     - Markers not judged
     - LVS
   * - ``maputo_cta``
     - F11
     - 77 of 384
     - 0
     - 50,502 in 14 rules
     - passed (sign-off's lvs check, 7 of 7 items)
   * - ``maputo_cta_x2``
     - F11
     - 85 of 425
     - 0
     - 55,609 in 13 rules
     - passed (sign-off's lvs check, 7 of 7 items)

Release 2.0's layouts were checked in run F11, and the release runs R6 and
R7 judged the same GDS. Three more draws of each level's ECO layout (runs
D5 to D7, ``make drc-draws``) found no marker in a judged rule either. With
the default draw they covered 186 of the 384 windows of ``maputo_cta``
(48.4%) and 213 of the 425 of ``maputo_cta_x2`` (50.1%). The rest of the
die was not checked by any draw. The table of markers not judged below is
release 1.2's (runs F6, R1 and X2); release 2.0's totals are those above.


.. list-table:: Markers not judged, by rule
   :header-rows: 1

   * - Rule
     - ``maputo_cta`` (F6, R1)
     - ``maputo_cta_x2`` (X2)
   * - ``V4.M5.AUX.2``
     - 20,580
     - 21,720
   * - ``V2.M3.AUX.2``
     - 10,214
     - 10,563
   * - ``V5.M6.AUX.2``
     - 5,746
     - 7,946
   * - ``M1.S.2``
     - 5,525
     - 5,664
   * - ``LIG.S.4-5``
     - 5,504
     - 5,714
   * - ``V7.M8.AUX.2``
     - 2,288
     - 2,470
   * - ``M4.S.5``
     - 1,013
     - 1,407
   * - ``M5.S.5``
     - 82
     - 168
   * - ``V0.S.1``
     - 75
     - 72
   * - ``M4.S.3``
     - 49
     - 72
   * - ``LIG.LISD.S.7``
     - 24
     - 32
   * - ``M4.S.4``
     - 19
     - 20
   * - ``GATE.S.1``
     - 11
     - 77

The two-lane part ``maputo_cta_x2``
-----------------------------------

``maputo_cta_x2`` is the same block with two projection lanes, for an SoC
whose DSP runs twice the pose hypotheses a frame. It has the ports, clocks,
resets, modes, port budgets, pin edges, layers and register map of
``maputo_cta``, so everything above holds for it except what this section
states. Its cell is named ``maputo_cta_x2``, so both parts can stand in one
library.

.. list-table::
   :header-rows: 1

   * -
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Die
     - 238.302 x 159.030 um
     - 249.588 x 166.590 um
   * - SRAM macros
     - 18
     - 19 (a second LED model copy)
   * - ``STATUS`` lane count
     - 1
     - 2
   * - ``BIST_FAIL`` bits
     - 0 to 17
     - 0 to 18 (bit 18 is lane 1's model copy)
   * - 48-LED hypothesis
     - 192 cycles
     - 96 cycles
   * - Scan chains
     - 16 of 941 to 942
     - 16 of 1,036 to 1,037

The views are built with ``make views LEVEL=maputo_cta_x2`` into
``build/maputo_cta_x2/views``, and the committed copies are in
``views/maputo_cta_x2/`` with the pin map in ``doc/pin_map_x2.rst``. Every
file name starts with ``maputo_cta_x2`` in place of ``maputo_cta``.

The derivative carries 35 spare clusters, placed as the section Changes in
release 2.0 describes.

.. include:: spares_x2.rst

Power
   The M9 straps are 1.6 um wide and upright, 10 um apart on each rail (VDD
   at x = 2.294 + 10k um, VSS at x = 7.294 + 10k um). The drop analysis
   assumed 35 bumps on each rail with a 16 um footprint, in seven rows 25 um
   apart with bumps 50 um apart in each row, VDD and VSS alternating along
   each row and from row to row, fed at points every 2 um along each M9
   strap of the bump's rail under its footprint (440 points on each rail,
   written into the sign-off configuration by ``make power-sources
   LEVEL=maputo_cta_x2``). In sign-off run F11 (release 2.0) the block's
   own drop was 0.65% (4.57 mV) on its worse rail, so the SoC's grid, bumps
   and package may take 2.35% per rail at most (1.25% in release 1.2's run
   X2). Power on the sustained workload was 53.7 mW, of which 43.0 mW is the
   macros' estimate and 10.7 mW the standard cells (section Changes in
   release 2.0).

.. list-table:: Bump centres of ``maputo_cta_x2`` (um)
   :header-rows: 1

   * - Row y
     - VDD bumps at x
     - VSS bumps at x
   * - 8.295, 58.295, 108.295, 158.295
     - 12.294, 62.294, 112.294, 162.294, 212.294
     - 37.294, 87.294, 137.294, 187.294, 237.294
   * - 33.295, 83.295, 133.295
     - 37.294, 87.294, 137.294, 187.294, 237.294
     - 12.294, 62.294, 112.294, 162.294, 212.294

The read-back below times the committed views of ``maputo_cta_x2`` from the
SoC's side and compares them with its flat ECO layout on sign-off's
parasitics, as for ``maputo_cta``. The views are timed on sign-off's
parasitics of that layout. In the read-back of release 2.0's views the
largest difference is -1.43 ps (``DSP poses in``, setup in ``shift`` at the
fast corner, pessimistic).

.. begin read-back table of maputo_cta_x2, written by make views-commit LEVEL=maputo_cta_x2; edit scripts/view_readback.py, not the table

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 228.0 ps
     - 140.1 ps
   * - ``aclk``
     - 244.5 ps
     - 157.4 ps

.. list-table:: Port timing of the views
   :header-rows: 1

   * - Group
     - Outside delay
     - Slow: setup or longest output
     - Slow: hold or shortest output
     - Fast: setup or longest output
     - Fast: hold or shortest output
     - Least slack
     - Result
   * - DSP poses in
     - 0.81 ns
     - -3 ps
     - 142 ps
     - -19 ps
     - 108 ps
     - 25 ps
     - meets
   * - DSP pose ready
     - 0.81 ns
     - 438 ps
     - 364 ps
     - 245 ps
     - 211 ps
     - 61 ps
     - meets
   * - DSP results out
     - 0.81 ns
     - 478 ps
     - 346 ps
     - 261 ps
     - 199 ps
     - 49 ps
     - meets
   * - DSP result ready
     - 0.81 ns
     - 77 ps
     - 131 ps
     - 24 ps
     - 97 ps
     - 34 ps
     - meets
   * - Blob stream in
     - 0.56 ns
     - 16 ps
     - 156 ps
     - -30 ps
     - 113 ps
     - 20 ps
     - meets
   * - Blob stream out
     - 0.56 ns
     - 573 ps
     - 465 ps
     - 305 ps
     - 256 ps
     - 106 ps
     - meets
   * - AXI in
     - 1.25 ns
     - 111 ps
     - 198 ps
     - 17 ps
     - 137 ps
     - 17 ps
     - meets
   * - AXI out
     - 1.25 ns
     - 502 ps
     - 370 ps
     - 277 ps
     - 216 ps
     - 49 ps
     - meets
   * - Interrupt
     - 1.25 ns
     - 434 ps
     - 372 ps
     - 246 ps
     - 216 ps
     - 49 ps
     - meets
   * - BIST status
     - 1.25 ns
     - 448 ps
     - 382 ps
     - 256 ps
     - 222 ps
     - 55 ps
     - meets
   * - BIST mode
     - static
     - -
     - -
     - -
     - -
     - -
     - static
   * - Scan in
     - 4 ns
     - -10 ps
     - 155 ps
     - -43 ps
     - 107 ps
     - 24 ps
     - meets
   * - Scan out
     - 4 ns
     - 524 ps
     - 350 ps
     - 287 ps
     - 201 ps
     - 38 ps
     - meets
   * - Scan controls
     - static
     - -
     - -
     - -
     - -
     - -
     - static

.. list-table:: Port slack of the views against the flat layout
   :header-rows: 1

   * - Group
     - Setup: views less flat
     - Hold: views less flat
     - Result
   * - DSP poses in
     - -1.4 ps
     - +0.1 ps
     - within
   * - DSP pose ready
     - -0.3 ps
     - -0.1 ps
     - within
   * - DSP results out
     - -0.5 ps
     - -0.2 ps
     - within
   * - DSP result ready
     - -0.1 ps
     - +0.1 ps
     - within
   * - Blob stream in
     - -0.4 ps
     - +0.3 ps
     - within
   * - Blob stream out
     - -0.2 ps
     - -0.1 ps
     - within
   * - AXI in
     - -0.1 ps
     - +1.2 ps
     - within
   * - AXI out
     - -0.2 ps
     - -0.5 ps
     - within
   * - Interrupt
     - -0.3 ps
     - -0.5 ps
     - within
   * - BIST status
     - -0.3 ps
     - -0.4 ps
     - within
   * - Scan in
     - -0.1 ps
     - +0.1 ps
     - within
   * - Scan out
     - -0.3 ps
     - +0.0 ps
     - within

.. end read-back table of maputo_cta_x2

Outline ``maputo_cta_compact``
------------------------------

``maputo_cta_compact`` is ``maputo_cta`` in a smaller die. Both levels are
built from the same RTL and design top, and their netlist, GDS, LEF and
Liberty name the cell ``maputo_cta``: they are one logical block in two
outlines, and the SoC takes one of them, never both. Ports, clocks, resets,
modes, port budgets, register map, BIST, scan and test integration are
those of ``maputo_cta``, so everything above holds for it except what this
section states.

.. list-table::
   :header-rows: 1

   * -
     - ``maputo_cta``
     - ``maputo_cta_compact``
   * - Die
     - 238.302 x 159.030 um (37,897 um2)
     - 212.922 x 142.020 um (30,239 um2)
   * - Core
     - 236.142 x 156.870 um
     - 210.762 x 139.860 um
   * - Bumps assumed in the drop analysis
     - 27 VDD and 27 VSS, six rows
     - 24 VDD and 24 VSS, six rows
   * - Spare clusters
     - 29, even half in one row
     - 29, even half on a grid of 9 by 5 points

Pins
   Every pin keeps ``maputo_cta``'s edge, layer and order along the edge.
   South and west pins move in proportion to their edge, and the two DSP
   interfaces keep one pin per M5 track pair.

.. list-table:: Pin sides of ``maputo_cta_compact``
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Along the edge
   * - ``dsp_result_valid``, ``dsp_result_ready``, ``dsp_result_data``
     - north
     - M5
     - x 114.6 to 139.3
   * - ``dsp_pose_valid``, ``dsp_pose_ready``, ``dsp_pose_data``
     - north
     - M5
     - x 157.3 to 181.9
   * - ``blob_*``
     - west
     - M4
     - y 89.5 to 96.0
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south
     - M5
     - x 107.9 to 108.2
   * - ``s_axi_*``, ``irq``
     - south
     - M5
     - x 113.7 to 203.8
   * - ``bist_mode``, ``bist_done``, ``bist_fail``, ``scan_en``,
       ``scan_mode``
     - south
     - M5
     - x 86.8 to 98.4
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - x 4.5 to 208.2, in pairs
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps over the whole block

Power
   The M9 straps are 1.6 um wide and upright, 10 um apart on each rail (VDD
   at x = 8.961 + 10k um, VSS at x = 3.961 + 10k um). The drop analysis
   assumed 24 bumps on each rail with a 16 um footprint, in six rows 25 um
   apart with bumps 50 um apart in each row, VDD and VSS alternating along
   each row and from row to row, fed at points every 2 um along each M9
   strap of the bump's rail under its footprint (308 points on each rail,
   written into the sign-off configuration by ``make power-sources
   LEVEL=maputo_cta_compact``). ``maputo_cta``'s feed points would leave
   177 of them off this die. In sign-off run K3 the block's own drop was
   0.70% (4.89 mV) on its worse rail, so the SoC's grid, bumps and package
   may take 2.30% per rail at most. Power on the sustained workload was
   49.1 mW, of which 40.8 mW is the macros' estimate and 8.2 mW the
   standard cells.

Clock
   The level's clock tree is built in LVT buffers, so its clock arrives
   later than ``maputo_cta``'s: the mean arrival at the registers in the
   views is 227.6 ps for ``clk`` and 245.4 ps for ``aclk`` at the slow
   corner (134.3 and 144.6 ps at the fast one). The port budgets hold
   with it, as the read-back below shows.

.. list-table:: Bump centres of ``maputo_cta_compact`` (um)
   :header-rows: 1

   * - Row y
     - VDD bumps at x
     - VSS bumps at x
   * - 8.51, 58.51, 108.51
     - 18.961, 68.961, 118.961, 168.961
     - 43.961, 93.961, 143.961, 193.961
   * - 33.51, 83.51, 133.51
     - 43.961, 93.961, 143.961, 193.961
     - 18.961, 68.961, 118.961, 168.961

Views
   ``make views LEVEL=maputo_cta_compact`` builds them into
   ``build/maputo_cta_compact/views``. The committed copies are in
   ``views/maputo_cta_compact/`` with the pin map in
   ``doc/pin_map_compact.rst``. The file names are those of ``maputo_cta``
   (``maputo_cta.lef``, ``maputo_cta_func_slow.lib`` and so on), since they
   describe the same cell, and each Liberty library is named after the
   level (``maputo_cta_compact_func_slow``), so the folder and the library
   name tell the two outlines apart. The spare cells of this layout are
   listed below.

.. include:: spares_compact.rst

The read-back below times the committed views of ``maputo_cta_compact``
from the SoC's side and compares them with its flat ECO layout on
sign-off's parasitics, as for ``maputo_cta``. Every timed port group meets
its budget, and the largest difference from the flat layout is -1.2 ps
(``Blob stream in``, setup at the fast corner, pessimistic).

.. begin read-back table of maputo_cta_compact, written by make views-commit LEVEL=maputo_cta_compact; edit scripts/view_readback.py, not the table

.. list-table:: Mean clock arrival at the registers
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 227.6 ps
     - 134.3 ps
   * - ``aclk``
     - 245.4 ps
     - 144.6 ps

.. list-table:: Port timing of the views
   :header-rows: 1

   * - Group
     - Outside delay
     - Slow: setup or longest output
     - Slow: hold or shortest output
     - Fast: setup or longest output
     - Fast: hold or shortest output
     - Least slack
     - Result
   * - DSP poses in
     - 0.81 ns
     - -8 ps
     - 154 ps
     - -22 ps
     - 107 ps
     - 19 ps
     - meets
   * - DSP pose ready
     - 0.81 ns
     - 421 ps
     - 347 ps
     - 231 ps
     - 197 ps
     - 52 ps
     - meets
   * - DSP results out
     - 0.81 ns
     - 422 ps
     - 312 ps
     - 232 ps
     - 180 ps
     - 36 ps
     - meets
   * - DSP result ready
     - 0.81 ns
     - 69 ps
     - 134 ps
     - 20 ps
     - 94 ps
     - 32 ps
     - meets
   * - Blob stream in
     - 0.56 ns
     - -35 ps
     - 169 ps
     - -47 ps
     - 112 ps
     - 18 ps
     - meets
   * - Blob stream out
     - 0.56 ns
     - 455 ps
     - 378 ps
     - 268 ps
     - 228 ps
     - 83 ps
     - meets
   * - AXI in
     - 1.25 ns
     - 173 ps
     - 201 ps
     - 56 ps
     - 124 ps
     - 16 ps
     - meets
   * - AXI out
     - 1.25 ns
     - 453 ps
     - 346 ps
     - 243 ps
     - 194 ps
     - 39 ps
     - meets
   * - Interrupt
     - 1.25 ns
     - 414 ps
     - 356 ps
     - 227 ps
     - 198 ps
     - 44 ps
     - meets
   * - BIST status
     - 1.25 ns
     - 425 ps
     - 354 ps
     - 233 ps
     - 198 ps
     - 44 ps
     - meets
   * - BIST mode
     - static
     - -
     - -
     - -
     - -
     - -
     - static
   * - Scan in
     - 4 ns
     - -31 ps
     - 159 ps
     - -41 ps
     - 104 ps
     - 21 ps
     - meets
   * - Scan out
     - 4 ns
     - 523 ps
     - 340 ps
     - 274 ps
     - 190 ps
     - 22 ps
     - meets
   * - Scan controls
     - static
     - -
     - -
     - -
     - -
     - -
     - static

.. list-table:: Port slack of the views against the flat layout
   :header-rows: 1

   * - Group
     - Setup: views less flat
     - Hold: views less flat
     - Result
   * - DSP poses in
     - -0.0 ps
     - +0.1 ps
     - within
   * - DSP pose ready
     - -0.2 ps
     - -0.1 ps
     - within
   * - DSP results out
     - -0.2 ps
     - -0.2 ps
     - within
   * - DSP result ready
     - -0.1 ps
     - +0.1 ps
     - within
   * - Blob stream in
     - -1.2 ps
     - +0.6 ps
     - within
   * - Blob stream out
     - -0.2 ps
     - -0.1 ps
     - within
   * - AXI in
     - -0.1 ps
     - +0.9 ps
     - within
   * - AXI out
     - -0.2 ps
     - -0.4 ps
     - within
   * - Interrupt
     - -0.2 ps
     - -0.4 ps
     - within
   * - BIST status
     - -0.2 ps
     - -0.2 ps
     - within
   * - Scan in
     - -0.1 ps
     - +0.1 ps
     - within
   * - Scan out
     - -0.3 ps
     - -0.2 ps
     - within

.. end read-back table of maputo_cta_compact
