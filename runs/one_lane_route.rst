One-lane route: clock trees, hold buffers and the routing reserve
==================================================================

Runs L1 to L4: the one-lane netlist (53,154 cells, 18 macros) from a
clean build folder to the GDS with ``make final``, judged at placement and
global route with ``make timing-place`` and ``make timing-grt``, and after
routing by ``signoff run signoff/maputo_cta.toml --only
slack,electrical,clocks``. L1 is the flow of commit 01747b5, before any of
the changes below; its final stage stopped before the GDS merge.

Clock trees
-----------

L1 built a tree of 7 levels for ``clk`` and of 2 for ``aclk``, so the two
clocks reached their registers 160 ps apart, and hold repair after the tree
needed 5,843 buffers:

::

   [INFO CTS-0901]  Latency 298.2 - 320.6 ps, skew 22.4 ps, largest slew at a register 46.3 ps, wire 28060 um
   [INFO CTS-0901]  Latency 141.3 - 142.4 ps, skew 1.1 ps, largest slew at a register 23.7 ps, wire 362 um
   [INFO RSZ-0046] Found 1352 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5843 hold buffers.

Of the 1,401 ends that missed hold before repair, about 700 were registers
of the register file written from the AXI slave's ``aclk`` registers, up to
128 ps short at the fast corner (``u_axi.req_wdata[4]`` launched at 68.6 ps,
``u_regs.cfg_led[4]`` captured at 177.6 ps, with 60 ps of uncertainty
between the clocks). About 320 were the registers behind the DSP and blob
inputs, 40 to 55 ps short: an input launched from the early arrival of the
reference register is captured on the late arrival of its own, and 5% of
derate each way on 150 to 300 ps of latency adds up to 15 to 30 ps. The
rest were scan inputs and memory inputs.

The clock tree step now matches ``aclk`` to ``clk`` with a chain of seven
clock buffers at the ``aclk`` pin, builds the tree of SLVT buffers (latency
210 to 231 ps at the slow corner, against 298 to 321), gives hold repair
after the tree the platform's delay cells, and puts a buffer at every port,
which sign-off asks for anyway. The memory clock pins leave the clock net
before the tree is built and are then clocked from a copy of the nearest
register leaf buffer, on that leaf's input net. Hung straight onto the
leaf, a memory's 25 fF clock pin made the leaf about 30 ps late and raised
the hold buffers by half in a trial. Global-route repair padded ends that
already met hold (1,639 buffers for five ends that missed in L2), so from
L3 on ends that meet hold get no cells there.

Routing reserve
---------------

Global routing in L1 ended with 10 gcell edges one track over, and with
25 after the port buffers, all on M6 over the track tables and histories
(for example capacity 3, usage 4 at (160.2, 51.9) um). The macros' obstructions
reach M4, so M6 is the only horizontal layer above them, and the M5 to M8
via stacks under every M8 strap block its tracks. M6 and M7 hold no pins,
so they now keep no reserve; global routing ends with no overflow, and
detailed routing with no violation in every run.

Hold after routing
------------------

L4 adds the power-grid change that keeps at most four via rows from M5 to
M8 and the scan stitch that keeps a synchronizer's stages together. Its
base layout missed hold by 1.0 ps on two ends between the clocks:

::

   fail hold/func/FF: -0.000968 ns (at least 0), u_regs.resp_rdata[11]$_DFFE_PP_/QN to u_axi.s_axi_rdata[11]$_DFFE_PP_/D; 2 of 31601 endpoints miss, by 0.001639 ns in all

``make eco`` read the sign-off parasitics of that layout, found those ends
(-1.3 ps on the flow's constraints), inserted three hold buffers, routed
them with no violation, and the same sign-off subset then passed on the
ECO's layout. L5 is the same flow with the outline frozen into ``flow/``
and the ECO written as a flow folder of its own (``build/flow/eco``),
rebuilt from an empty build folder. It gave the same DEF as L4, byte for
byte, and the same ECO. The sign-off subset on L5's ECO layout passed
every slack, electrical and clock item; its one failing item is the
pending row for L4's hold miss, under which nothing fails any more.

A hold margin on the global routes was tried instead of the ECO. The
repair there pads every end that meets the margin, 2,127 buffers for 18
ends under 3 ps, so the margin is left to the ECO.

Results
-------

From an empty build folder, synthesis took 9 s, the layout steps 58 s
(22 s of them the clock tree step), the GDS merge 12 s, and the sign-off
subset 20 to 26 minutes, most of it the clock check.

Slack and clock figures are sign-off's, in the worst mode, except for L1,
whose slack is the flow's own extraction and whose arrivals are the tree
step's estimate. Hold buffers are counted on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - L1
     - L2
     - L3
     - L4
     - L4 after ECO
   * - commit
     - 01747b5
     - db83e70
     - f52ba56
     - 45822b4
     - 45822b4
   * - mean clock arrival, clk / aclk, SS (ps)
     - 299.0 / 138.5
     - 202.7 / 208.6
     - 203.1 / 208.5
     - 203.4 / 205.7
     - 203.4 / 205.7
   * - hold buffers after the tree / final
     - 5,843 / 7,348
     - 1,407 / 3,046
     - 1,383 / 1,671
     - 981 / 1,196
     - 981 / 1,199
   * - global-route overflow (gcell edges)
     - 10
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - setup WNS, SS (ps)
     - +30.2
     - +43.7
     - +44.6
     - +29.8
     - +29.8
   * - hold WNS, FF (ps)
     - +4.9
     - +2.8
     - +0.6
     - -1.0
     - +0.3
   * - clock skew / port skew / clock slew at TT (ps)
     - not run
     - 27.9 / 11.6 / 34.2
     - 27.8 / 11.9 / 34.0
     - 23.5 / 10.3 / 32.4
     - 23.5 / 10.3 / 32.4
   * - cell area (um2)
     - 10,779.1
     - 10,316.8
     - 10,212.8
     - 10,225.8
     - 10,226.0

Not run: sign-off of L1, and on L3 and L4 every check outside slack,
electrical and clocks; the whole sign-off of the L2 layout is run F1
(signoff_1.rst). L2 ran with the platform's filler list, which holds decap
cells. The memories' timing rests on their typical-only views and is an
estimate.
