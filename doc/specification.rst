Maputo-CTA specification
========================

Maputo-CTA is the LED constellation tracking accelerator of the headset
SoC. It takes blob centroids from the four tracking cameras, keeps a track
of every blob from frame to frame, decodes each track's blink history into
an LED ID, and scores the P3P pose hypotheses of the DSP cluster by
reprojecting the controllers' LED model. The SoC has one instance, and it
serves all four cameras.

The block is ``maputo_cta``: one flat block on ASAP7 with 18 SRAM macros at
one projection lane, clocked at 800 MHz, with memory BIST and full scan.
What the ports and registers do is specified in the Maputo-CTA interface
specification. This document gives the architecture, the floorplan, the
clocking and the budgets from which the implementation is sized.

Data flow
---------

Blob records enter on the west edge and are written into the fill bank of
their camera. An end-of-frame record carries the camera's frame number and
swaps the camera's two banks, once the other bank has been associated. The
association lane of that camera then matches every live track against the
settled bank, writes the updated track and appends the frame's on-off bit
to the track's history. The ID decoder compares each history with the
codebook and posts the LED ID to the lane, which merges it into the track.
The result port then sends the camera's identified observations to the DSP,
which solves P3P. The camera's next frame starts its association once the
last of those observation beats is presented at the result port, when
every track-table read for them is done, so no two steps of one camera
touch its track table at once.

Poses enter on the north edge into the hypothesis queue. Every pose goes to
all projection lanes at once. Lane k of N reprojects the model LEDs k,
k + N, k + 2N and so on of the named controller into the named camera and
counts inliers against that camera's identified tracks. The result port
adds the lanes' partial counts into one score record, and for refinement
passes it also sends each inlier's residual.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Job
   * - Blob ingest
     - ``blob_ingest``
     - 1
     - blob stream, bank fill and swap, overflow
   * - Association lane
     - ``assoc_lane``
     - 4
     - least squared distance inside the gate, track update, history, new
       tracks, merging of decoded IDs
   * - ID decoder
     - ``id_decoder``
     - 1
     - codebook, XOR and population count, best and second-best distance
   * - Hypothesis queue
     - ``hyp_queue``
     - 1
     - pose port, 64-entry queue, broadcast to the lanes
   * - Projection lane
     - ``proj_lane``
     - ``PROJ_LANES``
     - rotation, translation, reciprocal of depth, projection, residual,
       inlier decision, model copy and its writer
   * - Result port
     - ``result_port``
     - 1
     - observation, residual and score beats
   * - AXI4-Lite slave
     - ``axi_lite_slave``
     - 1
     - one access at a time, handshake to the core
   * - Registers
     - ``cta_regs``
     - 1
     - configuration, status, events, initialization pass
   * - BIST controller
     - ``mbist_ctrl``
     - 1
     - March C- over every macro at once
   * - Memory wrappers
     - ``sram_256x64``, ``sram_128x64``, ``sram_256x32``, ``sram_64x256``
     - 19
     - macro, BIST input multiplexers, read compare

The controllers blink in step with the camera frame counter, so a history
is rotated by the frame number before the compare and no cyclic search is
needed. The frame number comes from the camera in the end-of-frame record,
so a core reset does not lose the blink phase, and a dropped frame shifts
the history by the frame delta instead of misaligning it.

Memories
--------

Every memory is single-port. A read's data is registered before any
further logic except the bank selection.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - Blob buffer
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - two banks per camera
   * - Track table
     - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.6
     - 127 tracks per camera; row 127 is never allocated
   * - Track history
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0
     - two halves, selected by a bit that toggles per associated frame
   * - Hypothesis queue
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - 64 poses
   * - LED model
     - ``fakeram7_128x64``
     - ``PROJ_LANES``
     - 16.72 x 21.6
     - one copy per lane

The macros have no write mask, so every field update is a read and
write-back of the whole word, and each memory has exactly one writer. The
association lane writes its track table and history and merges the IDs that
the decoder posts. Each lane's model writer serializes register writes and
reference updates with an address interlock. Track tables are read by the
projection lanes in fixed slots (lane k in slot k of every four cycles) and
by the association lane, the ID decoder's merges and the result port in the
remaining slot, so lanes never wait for each other.

A track row stores the predicted position (measured position plus
velocity, wrapped, never saturated), so the association compares against
the prediction directly, and the projection lanes and the result port
recover the measured position by subtracting the velocity exactly. The
projection pipeline has four spare cycles for that subtraction.

Each track row holds the low four bits of the frame number of its last
update, and each pose carries the frame number that it was solved from. A
row counts as stale only when it still holds the LED that the model
references, so LEDs out of view or references to freed rows never make an
on-time pose look late. A pose is also flagged late when its frame differs
from the camera's current association frame at any of its reads.

After every core reset an initialization pass writes every track-table word
with its flags cleared and every model-copy word with zero geometry and no
references (128 cycles, all memories in parallel). Until it ends, the blob
and pose ports are closed and the AXI slave accepts nothing. Blob buffers,
histories and the queue are read only at addresses written since the
reset, so they need no initialization.

The 128x64 and 64x256 macros ship no simulation model, so the project keeps
its own model of every macro type it uses. Their timing rests on the
single typical-only Liberty view, which carries a 10% derate; every figure
that depends on it is marked as an estimate.

Pipelines and fixed timings
---------------------------

The association lane's best-match compare-and-select is a one-cycle loop.
The saturated squared distance is computed in a pipeline ahead of it, so the
loop holds only a compare of two 25-bit distances and a select.

A projection lane takes one model LED every four cycles, and all lanes
share each hypothesis. A queued pose's reads follow the last read of the
one before without a gap while the result port has room (interface
specification, Pose scoring), so a stream of 48-LED poses keeps the times
below. Poses of one read a lane are limited by the result port's room
instead: it holds four poses until the fourth edge after their score beats
are presented, so a long burst of them starts a pose every 7 cycles on
average at one to three lanes.

.. list-table:: Hypothesis time for 48 LEDs
   :header-rows: 1

   * - Lanes
     - LEDs per lane
     - Cycles
   * - 1
     - 48
     - 192
   * - 2
     - 24
     - 96
   * - 3
     - 16
     - 64

The inlier decision of a model LED comes at most 20 cycles after its model
read. The pipeline budgets 16:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - model read
   * - 1
     - track reference registered
   * - 2 to 5
     - track-table read in the lane's slot, data registered by 6; rotation
       and translation
   * - 6 to 9
     - reciprocal of depth (normalize, seed table, one Newton step)
   * - 10 and 11
     - projection
   * - 12 to 15
     - measured position, residual, square and compare

Each stage is cut for 1.25 ns at the slow corner with scan flip-flops, clock
gates, the BIST multiplexers, 5% OCV and 40 ps of uncertainty included.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk``
     - 800 MHz
     - core clock
   * - ``aclk``
     - 400 MHz
     - divided from ``clk`` by the SoC's clock generator, rising edges
       aligned with every other ``clk`` rising edge at the pins

Both clocks are timed together, with one time base and no clock groups,
and paths between them get one ``clk`` period. Only the AXI4-Lite slave,
the interrupt and the BIST status pins are on ``aclk``. The SoC must deliver
the two clocks to the pins within 50 ps of each other. That skew is added
to the uncertainty of every path between the two clocks (90 ps for setup
and 60 ps for hold), because the block's Liberty model has no check
between two of its internal registers and chip timing cannot see it. The
block's two clock trees are matched so that the mean arrivals at their
registers agree within the hold budget.

``rst_n`` is asynchronous at the pin and passes a two-stage synchronizer
and one more register. The port handshake registers take their reset from
the synchronizer, one cycle before the rest of the core, and reopen only
after the initialization pass. ``aresetn`` is asserted and released on
``aclk`` edges and is used directly as the synchronous reset of the AXI
slave's handshake, response and interrupt registers. No register has an
asynchronous reset, because ASAP7's scan flip-flops have none.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - Case analysis
   * - ``func``
     - 1.25 ns
     - 2.5 ns
     - ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_mode`` 1, ``scan_en`` 1, ``bist_mode`` 0
   * - ``bist``
     - 1.25 ns
     - 2.5 ns
     - ``scan_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1

No functional path has an exception beyond its mode's case analysis. The
only other exception bounds ``rst_n``, an asynchronous input into its
synchronizer.

Port budgets
------------

Every DSP and blob input has a register right behind its pin, and every
output comes straight from a register. The time left inside the block is
the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside delay
     - Inside the block
   * - DSP poses and results
     - north
     - ``clk``
     - 0.81 ns
     - 1.25 - 0.81 - 0.04 = 0.40 ns
   * - Blob stream
     - west
     - ``clk``
     - 0.56 ns
     - 1.25 - 0.56 - 0.04 = 0.65 ns
   * - AXI4-Lite, interrupt, BIST
     - south
     - ``aclk``
     - 1.25 ns
     - 2.5 - 1.25 - 0.04 = 1.21 ns
   * - Scan
     - south
     - shift, 10 ns
     - 4 ns
     - 10 - 4 - 0.04 = 5.96 ns

The one input that drives logic is ``dsp_result_ready``, which must enable
the hold of the 257 result output registers in the same cycle. A
register-only port would send a beat twice or lose it. The result registers
are therefore grouped within about 100 um of the ready pin, and the path
(pin, buffer tree, hold multiplexers, setup) has the 0.40 ns above. In
``func`` and ``bist``, each ``scan_out`` is the chain's last flip-flop
ANDed with ``scan_mode``, so it is constant under case analysis and is timed
only in ``shift``. Ports are driven by ``BUFx2_ASAP7_75t_L`` and loaded with
10 fF.

Test integration
----------------

Each memory wrapper holds the macro, a two-input multiplexer on every macro
input (address, write data, write enable, chip enable) selected by
``bist_mode``, and a compare of the read data with the expected word.
Functional registers feed the multiplexers directly, so BIST adds no
register stage to a functional path. BIST commands reach each wrapper
through a register stage of its own beside the macro, so the broadcast from
the controller ends at a register and the BIST paths stay short.

``mbist_ctrl`` runs March C- (ten operations a word) with a solid and a
checkerboard background on all macros at once over 256 addresses, each
wrapper ignoring addresses beyond its depth: 2 x 10 x 256 = 5,120
operations plus the pipeline, under the specification's 20,000 core cycles.

Scan replaces every flip-flop with ``SDFHx*`` after the floorplan
(ASAP7's scan flip-flop has only QN, so chains invert) and stitches 16
chains by location after global placement, with lengths within 5% of each
other. A lockup latch (``DLLx1``) sits where a chain passes from one
clock's tree to the other's, and no chain ends on a synchronizer's first
stage. Every clock gate's SE pin is ``scan_en``, which gets a buffer tree.
Macros are not in chains.

Floorplan
---------

The die is a rectangle 3:2 wide to high at 54% starting utilization of
cells and macros over the core. Signals use M1 to M7. The power grid is
described in the Power section. The macros' signal pins all lie on
M4 along one edge, so macros are placed unrotated or mirrored, never
turned, with their pin edge facing the logic that drives them.

Planned size: 50,000 cells of about 6,900 um2 and the macros' 10,745 um2
give 17,645 um2, which at 54% is a core of 32,680 um2, about 222 x 148 um at
3:2. The outline is recomputed from the trial synthesis and fixed at RTL
freeze.

North band
   The hypothesis queue at the east end, unrotated, so that its pin edge
   (all 521 signal pins on its 46.8 um west edge, on M4) faces west into a
   channel 18 um wide. The pose pins sit on the north edge above that
   channel, and the channel holds the pose input registers and the queue's
   wrapper (BIST multiplexers, compare, read registers and hold buffers).
   The projection lanes and their model copies lie west of the channel,
   and the result registers are grouped around ``dsp_result_ready`` on the
   north edge above the lanes.

West band
   The eight blob buffers in three columns (3, 3 and 2 high, 126 um of the
   148 um height) next to the west pins, mirrored in pairs so that their
   pin edges face a shared logic channel.

Centre
   The four association lanes, each between its camera's blob buffers and
   its track table and history, and the ID decoder with the codebook
   between the histories.

South band
   AXI slave, registers, BIST controller, reset synchronizer, and the
   scan, BIST, clock and reset pins.

Each pin edge gets a channel wide enough for its pins and about five hold
buffers on each input. Halos and soft placement blockages keep the
channels between macros for routing.

The north edge carries 516 DSP pins. At one pin per M5 track pair (0.096
um) they need about 25 um of each interface's part of the edge, so the pose
pins fit above the queue channel and the result pins above the lanes.

Power
-----

One supply (VDD, VSS). The grid holds the static drop within 3% per rail,
with each macro taking 2 mW (3 mW for the 64x256) as if accessed every
cycle. BIST reaches that case, because it accesses all macros every cycle.
The SoC feeds the block through flip-chip bumps on the M9 straps at a 50 um
pitch for each rail, and the drop is computed with feed points along the
straps under each bump's footprint, as the integration notes state.

The grid has four parts:

* M1 and M2 rails along every cell row, 18 nm wide.
* M5 straps, 0.12 um wide, one of each rail in every 2.7 um over the whole
  core, macros included. They tap the thin rails at every crossing, so that
  no rail carries current far, and join the rails and the macros' M4
  supply pins to the mesh above. At each crossing with an M8 strap they
  connect by a via stack of at most four rows.
* A mesh of M8 and M9 straps, 1.6 um wide, one of each rail in every 10 um.
  The M9 straps are upright and are the block's supply pins.
* At each macro, vias from its M4 supply pins to the M5 straps that cross
  them. The macros add no straps of their own.

The requirements put power on M8 and M9. The rails and the M5 straps
below the mesh are the cells' and macros' connection to it.

The grid is sized for the densest band, the west band of blob buffers: the
eight buffers take 16 mW in about 64 x 130 um, about 1.9 W/mm2 from the
macros alone, against about 1.0 W/mm2 averaged over the core. A measured
ASAP7 case gave 2.7% of drop at 1.6 W/mm2 with one feed point a bump and
1.3% with points along the straps under a 16 um pad, so the west band needs
the strap feed points to stay within 3%.

Size
----

``PROJ_LANES`` moves the size most. The first estimate is 8,000 cells a
projection lane, 2,500 an association lane, 11,000 for the ID decoder and
codebook, 5,000 for BIST and 5,000 for the rest, about 47,000 at synthesis.
After the first synthesis, ``PROJ_LANES`` is set within 1 to 3 to come
nearest 50,000 cells. With 1 or 3 lanes the macro count becomes 18 or 20.

The trial synthesis at the slow corner gave 53,154 cells at one lane,
64,246 at two and 74,152 at three, so the block has one projection lane and
18 macros. A 48-LED hypothesis then takes 192 cycles. The association
lanes (about 5,400 cells each) and the result port's residual store (about
7,700) were larger than the first estimate.

The outline is fixed at RTL freeze from that synthesis: die 238.302 x
159.030 um, core 236.142 x 156.870 um with a 1.08 um margin, 53.9% start
utilization of 9,591 um2 of cells and 10,384 um2 of macros.

Derivative ``maputo_cta_x2``
----------------------------

The derivative is the same RTL with two projection lanes: a top
``maputo_cta_x2`` with the ports of ``maputo_cta`` holds one instance
(``u_cta``) of ``maputo_cta`` with ``PROJ_LANES`` = 2, so that its netlist,
GDS, LEF and Liberty name the cell ``maputo_cta_x2`` and both parts can
stand in one library. It has its own design file, limits, outline,
floorplan, layout and views. Clocks, modes, uncertainty, OCV, port names,
port budgets, the layer plan, the IR limit and the Vt rule are those of
``maputo_cta``, and ``maputo_cta`` keeps building to the same layout.

.. list-table::
   :header-rows: 1

   * -
     - ``maputo_cta``
     - ``maputo_cta_x2``
   * - Projection lanes, LED model copies
     - 1
     - 2
   * - Macros
     - 18
     - 19
   * - Cells at synthesis
     - 53,154
     - 64,246
   * - Cell area with scan flip-flops
     - 9,591 um2
     - 11,194 um2
   * - 48-LED hypothesis
     - 192 cycles
     - 96 cycles
   * - Die
     - 238.302 x 159.030 um
     - 249.588 x 166.590 um
   * - Core
     - 236.142 x 156.870 um
     - 247.428 x 164.430 um
   * - Bumps
     - 27 VDD and 27 VSS, six rows
     - 35 VDD and 35 VSS, seven rows

Lane 0 reprojects the even model LEDs and lane 1 the odd ones, each from its
own model copy, and both take a pose in the same cycle. Lane 0 reads the
track tables in slot 0 and lane 1 in slot 1 of every four cycles, and the
association lane, the ID decoder and the result port share slots 2 and 3.
The result port adds the two partial counts of a pose into one score
record. A configuration write of the LED model goes to both copies in step,
and ``BIST_FAIL`` has a bit for each of the 19 macros (bit 18 for lane 1's
model copy).

The outline comes from the derivative's own synthesis by the same rule
(3:2, 54% start utilization with scan flip-flops, 1.08 um margin) and is
fixed in ``flow/maputo_cta_x2/``: 11,194 um2 of cells and 10,745 um2 of
macros over a core of 40,685 um2 start at 53.9%. At 166.59 um the die
holds seven bump rows. The bump array and the feed points follow the
outline by the rule of the Power section.

Floorplan
   The DSP pose pins end at the queue's input registers in the channel, as
   in ``maputo_cta``, so the 35% port budget covers only the pins to the
   channel registers and the result output registers. The queue's ``pose``
   register then drives both lanes' control directly (the LED-count
   compare, the model read address and the rotation rows), and
   ``lanes_ready``, the AND of the lanes' readiness, returns to
   ``pose_start`` in one cycle. These paths and the track-table read data,
   which go to both lanes, set how far a lane may lie from the queue
   channel.

   The north band between the centre column and the queue channel
   (104.0 x 55.1 um) cannot hold both lanes, both model copies and the
   result port. The queue stays at the east end of the north band with its
   pin edge facing the channel under the pose pins. Lane 0's model copy
   stands at the east end of the north band against the channel, its pin
   edge facing west to lane 0, and the result pins (48 um of the north
   edge) are centred over the rest of the band, so the result registers
   gather around ``dsp_result_ready`` clear of the model macros. Lane 1's
   model copy stands on the east edge under the queue, its pin edge facing
   west to lane 1 in the east region beside the ID decoder. West band,
   centre and south band are as in ``maputo_cta``. The macro and pin
   scripts count the model copies and place them this way when there are
   two.

The regions were set from the area budget below. Demand is the cell area
with scan flip-flops of each unit synthesized alone (``make unit-areas``,
run X1), against the free area of the region at the placement density of
0.62. The placed column is the standard-cell area whose centre lies in the
region after global placement and repair (run X1), so it shows where the
placer put the logic rather than what was budgeted.

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Units
     - Demand (um2)
     - Demand / free
     - Placed (um2)
   * - North band, x 93.2 to 197.3, y 110.4 to 165.5
     - 5,366
     - projection lane 0, result port
     - 3,321
     - 62%
     - 2,524
   * - Queue channel, x 197.3 to 215.3
     - 842
     - queue control and wrapper
     - 407
     - 48%
     - 251
   * - East region, x 166.7 to 248.5, y 21.1 to 118.7
     - 7,627
     - projection lane 1, ID decoder and codebook
     - 3,766
     - 49%
     - 3,532
   * - Centre channels (lane and decoder channels)
     - 7,041
     - four association lanes, registers
     - 2,913
     - 41%
     - 2,943
   * - West band channel and south-west corner
     - 4,786
     - blob ingest
     - 220
     - 5%
     - 770
   * - South band, y 1.1 to 21.1
     - 3,585
     - AXI slave, BIST controller, reset, scan and BIST pins
     - small
     -
     - 1,397

The north band is the only region at the placement density, and the placer
spread part of lane 0 and the result port into the decoder channel below
it. The paths that the floorplan was set for were measured at global
placement (``make lane-paths-place LEVEL=maputo_cta_x2``, run X1) and again
on the routed layout, in ``func`` at SS with scan flip-flops, clock gates,
OCV and uncertainty. Slack is the worst path of the group, and reach the
longest start-to-end distance among the worst path of every endpoint.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Placed slack (ps)
     - Reach (um)
   * - DSP pose pins to the channel registers
     - 257
     - +264.2
     - 68.6
   * - ``dsp_result_ready`` to the result hold enables
     - 258
     - +128.9
     - 45.2
   * - Queue ``pose`` register to lane 0 control
     - 280
     - +412.5
     - 104.3
   * - Queue ``pose`` register to lane 1 control
     - 288
     - +481.0
     - 104.2
   * - ``lanes_ready`` to ``pose_start``
     - 249
     - +505.7
     - 101.5
   * - Track-table read data to lane 0
     - 62
     - +770.9
     - 59.6
   * - Track-table read data to lane 1
     - 62
     - +762.4
     - 57.1

The worst setup slack of the whole placed design in ``func`` at SS was
+19.6 ps (an ID decoder rank register), within the specification's 5% of
the period before routing.

Compact outline ``maputo_cta_compact``
--------------------------------------

``maputo_cta_compact`` is ``maputo_cta`` in a smaller die, for the SoC's
cost-down build: the same RTL, design top and bench, one projection lane
and 18 macros, implemented anew in an outline of at most 30,300 um2, at
least 20% below ``maputo_cta``'s 37,897 um2. Its netlist, GDS, LEF and
Liberty name the cell ``maputo_cta``, so the two levels are one logical
block in two outlines, of which the SoC takes one. Clocks, modes, port
names and budgets, layers, the IR limit, the Vt rule, scan, BIST, the cell
ceiling and the bench's figures are those of ``maputo_cta``. The level
chooses its own outline, pins, feed points, floorplan geometry, placement
density (0.75 against 0.62), spare grid, ECO targets and the utilization
that CI's target check holds (68% against 54%), so that ``maputo_cta`` and
``maputo_cta_x2`` rebuild their layouts bit for bit.

.. list-table::
   :header-rows: 1

   * -
     - ``maputo_cta``
     - ``maputo_cta_compact``
   * - Start utilization (cells with scan flip-flops and macros over the core)
     - 53.9%, the rule of 54%
     - 68.2%, the lowest whose die lies within 30,300 um2
   * - Die
     - 238.302 x 159.030 um, 37,897 um2
     - 212.922 x 142.020 um, 30,239 um2
   * - Core
     - 236.142 x 156.870 um
     - 210.762 x 139.860 um
   * - Rows left for cells (core less macros, row halos and pin strips)
     - about 22,500 um2
     - 14,813 um2
   * - Bumps
     - 27 VDD and 27 VSS
     - 24 VDD and 24 VSS

The outline follows the rule of the Floorplan section (3:2, rows and sites
rounded up, 1.08 um margin), applied to release 2.0's synthesized netlist
(54,276 cells, 9,705 um2 with scan flip-flops, and 10,384 um2 of macros) at
the lowest start utilization, in steps of 0.1%, whose die lies within
30,300 um2. It is fixed in ``flow/maputo_cta_compact/``.

Floorplan
   ``maputo_cta``'s arrangement does not fit: with its channels the macro
   columns end 41.9 um short of the core's east edge, where the queue and
   its 18 um pin channel need 51.3 um, and the queue's channel then runs
   into the camera 2 history. The bands keep their order, which follows
   the data flow and the pins, and the centre is narrowed. The ID decoder
   leaves the 40 um channel between the histories for the east region, so
   the histories of cameras 0 and 1 (mirrored) and of cameras 2 and 3 face
   each other across an 18 um channel, and the track tables and histories
   start 12 um above the core's south edge. The queue stays at the
   north-east corner with its whole 46.8 um pin edge 33.9 um clear of the
   nearest macro. The LED model copy stands on the east edge under the
   queue, its pin edge facing the projection lane in the east region, so
   that the north band over the track tables and histories keeps its rows
   for the result port under the result pins. The west band is
   ``maputo_cta``'s, 128 um of the 139.9 um core height.

   Every macro pin edge faces at least 18 um of channel inside the core,
   clear of every other macro over its whole length, for its BIST
   multiplexers, hold buffers and pin access. The macro placement checks
   this and stops otherwise (``make channels-case`` shows it refusing the
   model copy moved into the queue's channel).

Regions
   Units were placed by the table below before the first placement. Rows
   are the row area of the region after macros, row halos, pin strips and
   well taps. Cells are the standard-cell area of each unit in
   ``maputo_cta``'s placed layout of release 2.0 (every cell named in a
   unit's scope, and every other cell counted to the unit of the nearest
   named cell that it drives), in the share that the plan puts in the
   region. No region may lie above the placement density of 75%. The
   placed columns are the cells whose centre lies in the region after this
   level's global placement and repair (run K1), and show where the placer
   put the logic without fences. ``make region-table`` writes the table;
   ``make region-table-case`` shows it refusing the whole ID decoder in the
   history channel.

.. include:: regions_compact.rst

Pins
   The pins are ``maputo_cta``'s released pins mapped onto the smaller die
   (``make mapped-pins``), each on its edge and layer and in its order
   along the edge. South and west pins scale with their edge. The 258 pose
   pins and the 258 result pins keep their spacing of one M5 track pair,
   24.8 um for each interface, and move as blocks: the pose pins over the
   queue channel (x 157.3 to 181.9) and the result pins over the middle of
   the north band between the lane channel and the queue channel (x 114.6
   to 139.3). The floorplan stops if either block lies more than 1 um from
   the centre that its geometry gives.

The paths that the floorplan is set for, at global placement in ``func`` at
SS (``make lane-paths-place``, run K1 for this level and ``maputo_cta``'s
placed layout of release 2.0 with the same script), with ideal clocks,
scan flip-flops, clock gates, OCV and uncertainty. Reach is the longest
start-to-end distance among the worst path of every endpoint.

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints (compact)
     - Slack (ps), ``maputo_cta``
     - Slack (ps), compact
     - Reach (um), ``maputo_cta``
     - Reach (um), compact
   * - DSP pose pins to the channel registers
     - 258
     - +202.7
     - +224.2
     - 48.1
     - 36.6
   * - ``dsp_result_ready`` to the result hold enables
     - 258
     - +139.9
     - +101.9
     - 54.9
     - 43.8
   * - Queue ``pose`` register to the lane's control
     - 295
     - +544.7
     - +532.5
     - 91.7
     - 53.7
   * - ``lanes_ready`` to ``pose_start``
     - 3
     - +621.2
     - +697.0
     - 63.6
     - 11.5
   * - Track-table read data to the lane
     - 62
     - +737.9
     - +744.4
     - 64.4
     - 51.5
   * - Association compare-and-select loop
     - 235
     - +243.5
     - +201.3
     - 84.5
     - 75.2

The worst setup slack of the whole placed design in ``func`` at SS was +5.0
ps (an ID decoder rank register), against -2.0 ps on ``maputo_cta``'s placed
layout with the same script. Global routing had no overflow on any layer,
at 19.3% of the routing resources (14.8% for ``maputo_cta``), with 0.3% of
the die above what detailed routing can fill (0.2%).

Power
   The grid rule of the Power section holds: M8 and M9 mesh, flip-chip
   bumps at 50 um on the straps, feed points along the straps under each
   bump's footprint (308 a rail under 24 bumps of each rail), each macro
   taking its allowance as if accessed every cycle. The macros average
   about 1.25 W/mm2 over the smaller core, and the west band stays at about
   1.9 W/mm2.

Spares
   About 0.5% of the cells, as in ``maputo_cta``: half on a grid whose
   columns and rows keep the core's proportion (9 by 5 points, 17 of them
   clear of the macros, of which 14 are taken evenly), half at the medians
   of the association, projection and queue registers.
