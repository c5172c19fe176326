Maputo-CTA design review
========================

The plan was reviewed twice before design work, by reading it against the
requirements: concrete cases were worked through the data flow, the budgets
and the modes, and only faults that a failing case showed were kept. Every
fault below is fixed in the specification.

The column "Covered by" names the tests and runs that cover each fault, and
every one of them passed. The bench runs, named by their plusargs, passed
on the RTL in sign-off run F6 (``make signoff`` from a clean checkout of
commit 2e9115f), and sign-off's gate-level simulation
reran each of them on the synthesized and on the final netlist, from three
random starts and from all ones. That simulation has no cell delays, so
timing faults are covered by sign-off's timing of the routed layout with its
parasitics instead. The unit benches run on the RTL only (``make test``),
because they drive single modules whose boundaries the flat netlist does not
keep. The last column says which of the tests are repeated on the final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Final netlist
   * - R1
     - The DSP drops ``dsp_result_ready`` while a beat is on the pins; a
       register-only port sends it twice or loses it, and the real path
       has 0.40 ns across 257 registers spread over 190 um.
     - high
     - ``dsp_result_ready`` enables the hold of the result registers in the
       same cycle; the registers are grouped within about 100 um of the pin
       and the path is budgeted at 0.40 ns.
     - bench run ``+test=backpressure +seed=2`` (``dsp_result_ready``
       toggling at random, every beat checked once); setup slack of the
       ready paths in ``func`` at SS, sign-off's slack check in the final
       sign-off run
     - bench run in gate-level simulation; the
       slack on the routed layout, not simulated
   * - R2
     - Full-word writes without a mask lose an ID merged between the
       association's read and write-back, and a model write between a
       decoder read and write-back is lost in one copy only.
     - high
     - One writer per memory: the association lane merges posted IDs, and
       each model copy's writer serializes register writes and reference
       updates with an address interlock.
     - bench run ``+test=cases`` (case ordering: model writes and
       reference updates in the same cycles as association and projection
       traffic); unit bench ``proj_lane`` (register writes and reference
       updates at once, every model word compared)
     - bench run in gate-level simulation; unit
       bench on the RTL only
   * - R3
     - The decode of frame f overlapped the association of f+1 on one
       camera, so frame f's observations and scores used f+1 rows.
     - high
     - A camera's next association starts once its previous frame's last
       observation beat is presented (interface specification, Frame
       processing); rows carry a frame stamp, poses their frame, and stale
       rows are counted.
     - bench run ``+test=limits`` (end-of-frame records at the highest
       rate with poses of the previous frame queued, late and stale
       counts)
     - in gate-level simulation
   * - R4
     - Per-pose dispatch to one lane gave 192 cycles a hypothesis at any
       lane count.
     - high
     - Every pose goes to all lanes, lane k takes LEDs k, k+N and so on,
       and the result port sums the partial counts; fixed track-table slots
       keep the lanes from colliding.
     - bench run ``+test=workload``, figure ``hypothesis_cycles`` of 192
       against the goal of 192 lane-cycles
     - in gate-level simulation;
       the figure is taken from the RTL run
   * - R5
     - A reset of one domain repeated or invented an AXI access through the
       request toggle.
     - high
     - The handshake registers on both sides clear while either domain is
       in reset, the slave accepts nothing from shortly after a core reset
       until the core is initialized, and an access that a core reset cuts
       ends with SLVERR, within the bounds of the interface specification
       (Core reset alone).
     - bench runs ``+test=resets +part=cycles`` and ``+test=resets
       +part=traffic +seed=1`` (each reset alone and both, in each cycle of
       an access, with an access in the first cycle after release)
     - in gate-level simulation
   * - R6
     - Track tables and model copies kept their contents over a reset, so
       a pose right after reset scored against old observations, and after
       power-up the residual count was unknown.
     - high
     - An initialization pass clears every track-table and model-copy word
       after every core reset, with the ports closed until it ends.
     - bench run ``+test=resets +part=traffic +seed=1`` (a pose in the
       first accepted cycle scores zero inliers); four-state simulation
       with no unknown control output after reset (``make xcheck-layout``,
       a script of ``make signoff``)
     - bench run in gate-level simulation; the
       four-state check simulates the final netlist itself
   * - R7
     - With a two-stage synchronizer the ready registers were cleared at
       the same edge as the logic behind them, and BVALID and RVALID stayed
       high for three cycles after ``aresetn``.
     - high
     - Three-stage core reset with the port handshake registers reset one
       stage early; ``aresetn`` is the synchronous reset of the AXI slave's
       handshake, response and interrupt registers.
     - bench assertions of every run, acting in the two ``+test=resets``
       runs: no transfer while the logic behind a port is in reset, BVALID
       and RVALID low from the first ``aclk`` edge of ``aresetn``
     - in gate-level simulation
   * - R8
     - The 64x256 queue's pin edge could not face north, and a lane beside
       it left no channel for the wrapper and the 512 data wires.
     - medium
     - The queue sits at the east end of the north band, unrotated, so its
       pin edge (the macro's west edge) faces an 18 um channel under the
       pose pins.
     - floorplan script (``flow/macros.tcl``); the floorplan and scan
       target check (``scripts/check_targets.py``: pin sides, macro
       orientation, keep-outs) on the placed layout in CI, 11 of 11 on the
       final layout of sign-off run F6; layout picture
     - not a simulation; the check reads the
       layout
   * - R9
     - The track-table read cannot start with the model read, because its
       address is inside the model word.
     - medium
     - Model read at 0, reference at 1, track read at 2 to 5 in the lane's
       slot, decision at 15, within the bound of 20.
     - bench run ``+test=workload``, figure ``inlier_latency_cycles`` of
       16 against the bound of 20; unit benches ``hyp_queue``, ``proj_lane``
       and ``result_port`` (the pose path's fixed latencies and the lane's
       read to decision at their exact cycles)
     - bench run in gate-level simulation; unit
       benches on the RTL only
   * - R10
     - One feed point per bump gave about 3.3% of drop in the blob-buffer
       band at 1.9 W/mm2.
     - medium
     - The grid is sized for the west band, with feed points along the M9
       straps under each bump's footprint.
     - sign-off's power and static drop checks with the feed points of
       ``signoff/maputo_cta.power.toml`` in sign-off run F6; drop map
       of the west band in the record of sign-off run F6
     - not a simulation of the bench; the drop is
       computed on the routed grid, at the power of the workload run on the
       final netlist
   * - S1
     - An on-time pose counted LEDs out of view (references to row 127 or
       to freed rows) as stale, like a late pose.
     - high
     - A row is stale only if it is live, identified and holds the
       referenced LED; the pose is flagged late when its frame differs from
       the camera's current association frame at any read.
     - bench run ``+test=cases`` (case stale: an on-time pose with hidden
       LEDs reports no stale row, a late one reports late and its stale
       rows)
     - in gate-level simulation
   * - S2
     - An end-of-frame record swapped banks while the other bank still held
       an unassociated frame, and a 257th blob had no defined outcome.
     - high
     - The end-of-frame record waits in the input registers until the
       camera's other bank has been associated, and ``blob_ready`` falls
       after at most one further record (interface specification, Blob
       stream); blobs beyond 256 are taken and discarded and set an event
       bit.
     - bench run ``+test=limits`` (overflow event, held end-of-frame
       record)
     - in gate-level simulation
   * - S3
     - Skew between the ``clk`` and ``aclk`` pins was unbounded and missing
       from every timing check.
     - high
     - The integration notes bound the pin-to-pin skew to 50 ps, and the
       constraints add it to the setup and hold uncertainty between the two
       clocks in ``func`` and ``bist``.
     - sign-off's timing of ``func`` and ``bist`` in the final sign-off
       run, with the constraints' inter-clock uncertainty of 90 ps for
       setup and 60 ps for hold
     - not a simulation; timed on the routed
       layout
   * - S4
     - A track row's position could be read as predicted or as observed,
       so a perfect pose showed a residual of one frame's motion.
     - medium
     - The row holds the predicted position (measured plus velocity,
       wrapped, not saturated); the projection lanes and the result port
       subtract the velocity.
     - bench run ``+test=cases`` (case position: an LED moving 12 pixels a
       frame, a perfect pose with zero residual)
     - in gate-level simulation
   * - S5
     - A frame count kept in the block lost the blink phase at a core reset,
       and a dropped camera frame misaligned the history halves.
     - high
     - The end-of-frame record carries the camera's frame number for the
       rotation and stamps; the history half toggles per associated frame,
       and the history shifts by the frame delta.
     - bench run ``+test=cases`` (case ``dropped_frame``)
     - in gate-level simulation

The derivative ``maputo_cta_x2`` and its limits were reviewed once more in
the same way, against the released RTL, scripts and documents. Its faults
are D1 to D4, each fixed in the specification's derivative section or in
the derivative's limits. The runs named below are X1 (synthesis, outline
and placement), X2 and X2r (the first full pass and its recorded sign-off,
commit dcfaa46) and C1 (``maputo_cta`` rebuilt in a fresh clone).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Final netlist
   * - D1
     - ``maputo_cta`` defaults to one lane and the bench takes it with no
       override, so sign-off's bench, coverage and mutants would judge a
       one-lane design against a 19-macro netlist.
     - high
     - A top ``maputo_cta_x2`` instantiates ``maputo_cta`` with two lanes,
       with its own design file; the bench picks its DUT by a define; the
       design file of ``maputo_cta`` is unchanged.
     - sign-off's design, bench and gate-level checks of the derivative in
       X2 and X2r (``FIGURE projection_lanes 2``, ``hypothesis_cycles 96``,
       the planted fault in lane 1's model copy at ``BIST_FAIL`` bit 18);
       C1's layout digests equal to release 1.0's
     - all bench runs in gate-level simulation in X2
   * - D2
     - ``cells`` set to twice the two-lane trial allowed 192,750 cells.
     - medium
     - ``cells`` = 100,000, twice the planned 50,000.
     - sign-off's size check on the derivative's synthesized netlist (X2,
       64,227 cells)
     - not a simulation
   * - D3
     - The plan's outline of 247 x 165 um started at 55%, and at 167 um the
       bump array has seven rows.
     - medium
     - The outline comes from the derivative's synthesis by the outline
       script and is frozen before its floorplan (249.588 x 166.590 um,
       53.9%), with its own bump array and feed points.
     - the die-area goal in X2 and X2r; the bump table and feed points of
       the derivative's configuration (IR drop 1.25% in X2)
     - not a simulation
   * - D4
     - The north band (about 104 x 55 um) cannot hold two lanes, two model
       copies and the result port, and the plan put the DSP budget on the
       path to the lanes.
     - medium
     - Floorplan from an area budget per region; lane 1 and its model copy
       in the east region under the queue; the result registers under the
       result pins, clear of the model macros; the 35% budget covers the
       pins to the channel registers and the result outputs.
     - ``make lane-paths-place`` in X1 and ``make lane-paths-final`` on the
       routed layout (pose register to each lane, ``lanes_ready`` to
       ``pose_start``, track-table read data, all positive at SS);
       sign-off's slack in X2; ``doc/layout_x2.png``
     - not a simulation; timed on the placed and
       routed layout

Release 2.0 stops each macro's clock in the cycles in which the macro is
idle, gates the clocks of register groups that change in few cycles, and
carries spare cells. Its plan was reviewed once in the same way, against
the released RTL, models, flow hooks, scripts, configurations and run
records and the kit's macro and clock-gate Liberty tables. Its faults are
P1 to P5, each fixed in the specification. The runs named below are F10
(the build of both levels in a fresh clone), F11 (``make signoff-level`` of
both levels again in F10's clone after a change of sign-off's
configuration, on F10's layouts, with its figures recorded), R6 and R7
(``signoff run --release`` of both levels on those layouts) and M4 (the
seed draws of the mutants).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Final netlist
   * - P1
     - The clock tree hooks took every macro clock pin off its net and
       clocked it from a copy of the nearest leaf buffer, so with a gate in
       the wrapper each macro pin would leave the gate for a free-running
       leaf and the gate would drive nothing.
     - high
     - The hooks take the gate's clock pin off the tree and join it to the
       nearest register leaf net; the macro pin stays on the gate's output,
       and the hooks stop (FLW-0812) when a macro clock pin is not driven by
       its own gate.
     - ``make macro-gates-case`` (the placed layout passes, a copy with one
       macro clock pin moved onto the clock net is refused), run by CI;
       sign-off's equiv and rtl checks in F11; the macro clock edges
       counted on the final netlist (``make macro-clock-netlist``) against
       sign-off's activity
     - counted on the final netlist
   * - P2
     - The general clock gate ``ICGx1`` gives 237 ps of slew at TT into a
       macro clock pin and its wire, beyond the 60 ps bar, and the later
       macro clock costs hold at macro inputs.
     - high
     - Each macro has its own ``ICGx5_ASAP7_75t_SL`` gate beside its clock
       pin; the ECO repairs hold against the new arrival.
     - sign-off's clocks and electrical checks in F11; the table of the
       clock at every macro clock pin (test integration document, Timing
       tables), with 31 to 33 ps of slew at TT at every macro clock pin in
       F11's tables
     - timed on the routed layout, not simulated
   * - P3
     - The macro models armed their BIST order check and stall check on
       idle clock edges, which a gated macro no longer sees, so four of the
       twelve locked runs would fail at both levels.
     - high
     - The models count idle cycles by time, in clock periods.
     - the locked bench's four BIST runs at both levels (sign-off's bench
       and gatesim in F11); ``make macro-order-cases`` (a march out of
       order and a march held for 2,000 cycles, each caught, the second
       with the models at a picosecond timescale)
     - the locked runs in gate-level simulation
   * - P4
     - Spare flip-flops with tied inputs outside the chains fail the target
       check; with a tied clock they stop their chain; on the free-running
       tree they add clock power.
     - medium
     - Spare flip-flops are scan flip-flops stitched into the chains by
       location, clocked through one gate whose functional enable is held
       off and whose test enable is ``scan_en``. The enable comes from a
       scan flip-flop with its data tied high, because a tie cell there
       left the scan inputs after the spares untimed in every mode.
     - the target check's 16 chains within 0.1% (CI); the scan shift
       simulation of the final netlist through 16 chains (``make
       scan-sim`` in F11); the spare list of the integration notes
     - shifted on the final netlist
   * - P5
     - The macro views charge 1.345 pJ on every clock edge whatever the
       chip enable, so a power figure would mostly measure the view.
     - medium
     - The release claims the cut in macro clock cycles and the
       standard-cell power, both measured; the workload power is given with
       the allowance and the views' share as estimates.
     - the release 2.0 run record's before-and-after table (runs B1 and
       F11), the standard-cell power goal in each level's sign-off
       configuration
     - the workload run of the final netlist

Release 2.1 adds ``maputo_cta_compact``, ``maputo_cta`` in a die at least
20% smaller. Its plan was reviewed once against the requirements, the whole
plan, the locked limits of ``maputo_cta``, the released floorplan scripts,
outline, configuration, picture and figures, and the kit's macro LEFs,
with release 2.0's macro arrangement placed by the released scripts' rules
in the core that the outline rule gives at 70%; no flow was run. Its faults
are C1 to C5, each fixed in the specification (section Compact outline).
The runs named below are K1 (the level built in the working tree, from
synthesis to the ECO, with its region table, placed paths and global
routing judged before detailed routing) and K2 (``make signoff-level`` of
the level on K1's layout, with its figures recorded).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 24 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Final netlist
   * - C1
     - With release 2.0's channels the macro columns end 41.9 um short of
       the core's east edge, and the queue's 18 um pin channel runs into
       the camera 2 history along the lowest 14.1 um of its pin edge, where
       all 256 read data pins lie.
     - high
     - The floorplan is designed anew: the ID decoder leaves the channel
       between the histories for the east region, the histories share an
       18 um channel, and the queue's whole pin edge stands 33.9 um clear
       of the nearest macro.
     - the macro placement's check of an 18 um clear channel at every
       macro pin edge, with ``make channels-case`` refusing a moved macro
       at every level (CI); the queue's placed paths and the density of
       the queue channel (69.4%) in K1
     - timed on the routed layout (K2)
   * - C2
     - Keeping the macro columns, all the lost width and height comes out
       of the north band and the east region, which then hold 115% of
       their units' area while the core average hides it.
     - high
     - A table of regions (rows after macros and pin strips, the units
       planned there from release 2.0's placed layout, density) was made
       before the first placement, and units moved until no region lay
       above the placement density.
     - the region table of the specification with its placed columns
       (K1), ``make region-table-case`` refusing an overfull region (CI),
       the placed density map (``doc/layout_compact.png``)
     - not applicable
   * - C3
     - The rows that global placement may use fall to about 14,000 um2, so
       the shared density of 0.62 stops the placer.
     - medium
     - The level sets its own placement density of 0.75; the released
       levels keep 0.62 and rebuild bit for bit.
     - the released levels' layout digests equal to release 2.0's; the
       compact level's global routing without overflow on any layer, at
       19.3% of the resources against 14.8% (K1)
     - not applicable
   * - C4
     - The outline rule at 70% gives 29,319 um2, and its input was release
       1.x's cell area, while 2.0's netlist is larger.
     - medium
     - The outline comes from release 2.0's own synthesized netlist by the
       project's rule at the lowest start utilization whose die lies
       within the goal of 30,300 um2 (68.2%, 30,239 um2).
     - sign-off's die-area goal (K2), ``flow/maputo_cta_compact/outline.json``
       with its generator, CI's target check at 68%
     - not applicable
   * - C5
     - The flow named the level, the design top and the cell alike, so a
       new level took another level's pins, instance prefix, ECO targets
       and utilization check, and a cell named after the level.
     - medium
     - The level and the cell are named apart (``CELL``), and each setting
       says which it takes: the level's own pins, feed points, density,
       spare grid, utilization target and ECO targets derived on its own
       layout, no instance prefix, and the cell ``maputo_cta``.
     - the level's configuration and views (``views/maputo_cta_compact/``,
       cell ``maputo_cta``), sign-off's equivalence and RTL checks on the
       level, the IR drop on its own feed points (K2)
     - equivalence of the final netlist against ``maputo_cta``'s RTL (K2)
