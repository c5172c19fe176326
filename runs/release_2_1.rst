Release 2.1 runs (K1 to K3, G1, R8 to R10)
==========================================

Release 2.1 adds ``maputo_cta_compact``: release 2.0's ``maputo_cta``, the
same RTL, netlist and cell, in a die of 30,239 um2 against 37,897 um2
(20.2% smaller). ``maputo_cta`` and ``maputo_cta_x2`` keep their release
2.0 layouts. Every run below was made in the working tree, with ``build``
a link to a cache folder.

K1: the first layout
--------------------

K1 synthesized the level (the netlist's digest equals release 2.0's,
``eb84263c29c541af``), froze the outline at the lowest start utilization
whose die lies within 30,300 um2 (68.2%: 212.922 x 142.020 um), mapped the
released pins onto it and placed the macros by the level's geometry. The
macro placement's channel check passed (every pin edge faces 18 um of clear
channel). The region table was made on the floorplan before placement and
holds every region at 63 to 75% of its rows against the placement density
of 75%; after global placement the regions hold 56 to 74%
(specification, Compact outline).

The placed paths, judged before routing, were within a few ps of
``maputo_cta``'s or better, except ``dsp_result_ready`` to the result hold
enables (+101.9 against +139.9 ps, reach 43.8 against 54.9 um) and the
association compare-and-select loop (+201.3 against +243.5 ps), both with
wide margin. The worst setup of the placed design was +5.0 ps against
-2.0 ps for ``maputo_cta``. Global routing had no overflow:

.. list-table:: Global routing, usage by layer (K1 and release 2.0's ``maputo_cta``)
   :header-rows: 1

   * - Layer
     - ``maputo_cta``
     - ``maputo_cta_compact``
   * - M2
     - 11.4%
     - 16.3%
   * - M3
     - 21.4%
     - 27.9%
   * - M4
     - 23.8%
     - 32.1%
   * - M5
     - 10.4%
     - 13.6%
   * - M6
     - 14.7%
     - 18.8%
   * - M7
     - 8.7%
     - 11.4%
   * - All, overflow
     - 14.8%, none
     - 19.3%, none
   * - Above what detailed routing can fill
     - 0.2% of the die
     - 0.3% of the die

Detailed routing ended with 0 violations. Sign-off's slack subset on the
routed layout read +49.5 ps of setup and +1.1 ps of hold. The ECO ran first
with ``maputo_cta``'s targets (10 and 7 ps); ``make eco-margin`` on that
ECO layout and the subset's parasitics then found the flow reading up to
12.6 ps of setup better than sign-off (``bist`` and ``func``, ``aclk`` to
``clk``) and 2.6 ps of hold, so the level's targets became 16 and 6 ps.

K2: sign-off of the second ECO layout
-------------------------------------

K2 ran ``make signoff-level LEVEL=maputo_cta_compact
SIGNOFF_FLAGS=--record`` on the ECO layout with the level's own targets:

::

   FAIL  gatesim      23 of 24 items passed, 1853 s
           fail final/test=resets,part=traffic,seed=1: fails from seed3: BENCH FAIL: 1 errors, first: BVALID without an accepted write
   FAIL  goals        6 of 7 items passed, 0 s
           fail std_cell_power_mw: 8.5127 (at most 8.29)
   SIGNOFF FAIL maputo_cta_compact (not signed off): 27 passed; failed: gatesim, goals; not applicable: frozen, antenna, levels, faults, record

Every other check passed, with +49.5 ps of setup at SS, +6.0 ps of hold at
FF, 0.70% of IR drop, mutants 29 of 30 and 20 of 20, and coverage 99.4% of
lines and 99.0% of branches. All of the project's own checks passed,
among them the macro clock count (53,316 edges, equal to sign-off's
activity macro by macro).

Standard-cell power
~~~~~~~~~~~~~~~~~~~

The standard cells took 8.51 mW against 8.29 mW for ``maputo_cta``:
clock 2.65 (2.44), sequential 4.21 (4.23), combinational 1.65 (1.62). The
whole difference is in the clock network. Sorting sign-off's instance power
by the activity of each buffer's output shows the free-running part of the
tree at 259 buffers and 2.34 mW against 191 buffers and 2.14 mW, and 79 of
the compact level's free-running buffers are ``BUFx4`` (4 in
``maputo_cta``): the denser rows and narrower channels split the free-running
registers into more, smaller clusters. The gated branches draw about the
same. The clock wire was shorter (31.1 against 33.6 mm).

The clock tree was then judged at the tree stage, on the same placement,
by the standard-cell clock group of a power session that takes K2's
workload activity for every pin that exists in both layouts (the session
reproduces the 0.19 mW between the two levels' trees). Five settings of
the tree builder were tried, each for a cause named above:

.. list-table:: Clock network at the tree stage, K2's activity, TT
   :header-rows: 1

   * - Tree
     - Buffers
     - Clock buffers (mW)
     - Clock group (mW)
   * - SLVT buffers, as built (control)
     - 866
     - 2.696
     - 2.82
   * - no timing-driven skew
     - 809
     - 2.920
     - 3.05
   * - slew aim 60 ps
     - 717
     - 2.748
     - 2.87
   * - clusters up to 64 sinks and 60 um
     - 731
     - 2.684
     - 2.81
   * - RVT buffers
     - stopped: the ``aclk`` balancing chain could not reach ``clk``'s arrival
     -
     -
   * - LVT buffers
     - 864
     - 2.434
     - 2.56
   * - ``maputo_cta``'s tree (release 2.0)
     - 779
     - 2.501
     - 2.63

Fewer or larger clusters did not cut the power, because each saved buffer
came back as a larger one. LVT buffers draw less on each edge and add
about 28 ps of insertion delay (mean arrival 247 against 216 ps at SS),
which the port budgets and the setup slack take. The level therefore
builds its tree in LVT (``CLOCK_VT``); the released levels keep SLVT.

Gate-level run from a random start (G1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gatesim failure is the locked bench's ``resets`` test with traffic,
started from random flip-flop states (seed 3) on K2's final netlist. The
bench drives AXI traffic from time 0 with ``aresetn`` high, before any
reset. In this start the AXI slave's address register powered up full,
took a write data beat at 58.1 ns and raised ``BVALID`` at 60.6 ns. The bench
lowers ``aresetn`` at 61.25 ns, and at the first ``aclk`` edge that samples
it low (63.125 ns) it counts the AXI reset as acted and checks ``BVALID``
against the writes that it saw accepted since. ``BVALID`` still shows the
value from before the reset, which clears it at that same edge, so the
check fails. Seeds 1, 2 and 4 to 13 on the same netlist pass. The design
answered a write that its power-up state had half taken, before any reset,
and cleared it at the reset as specified; after reset no run differs. The
cause is the bench's check at the edge that first samples the reset,
which a zero start never exercises. The bench is locked, so the case is a
listed miss; its failing case is K2's netlist with
``+verilator+rand+reset+2 +verilator+seed+3`` in sign-off's gate-level
build of ``+test=resets +part=traffic +seed=1``. A different netlist maps
the seeds to other states, so a later layout may pass the same run
without the weakness being gone.

K3: sign-off with LVT clock buffers
-----------------------------------

The level's flow then built its tree in LVT buffers. Placement was
unchanged. The tree's mean arrival at SS rose from 216 to 247 ps, global
routing again had no overflow (19.2% of the resources), and detailed
routing ended with 0 violations. Sign-off's slack subset read +36.6 ps of
setup on the routed layout, and the ECO with the level's targets (16 and
6 ps) added 44 hold cells. K3 ran ``make signoff-level
LEVEL=maputo_cta_compact SIGNOFF_FLAGS=--record`` on that layout at commit
8ac3de4 (39 minutes for sign-off and the own checks):

::

   PASS  gatesim      24 of 24 items passed, 1980 s
   PASS  ir           2 of 2 items passed, 2040 s
   SIGNOFF PASS maputo_cta_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks all passed: scan shift through 16 chains at a measured
10.000 ns, the four-state checks of RTL, synthesis and layout at a measured
1.250 and 2.500 ns, BIST paths of 18 macros, SLVT share 5.0%, equivalence
of the final netlist (EQUIVALENT) and its failing case (NOT-EQUIVALENT),
the macro activity report and the macro clock count (53,316 edges, equal
to sign-off's activity on every macro). The standard cells took 8.24 mW:
clock 2.42, sequential 4.21, combinational 1.61. The goal of 8.29 mW
holds by 0.05 mW.

``make eco-margin`` on K3's layout and parasitics found the flow reading up
to 8.2 ps of setup and 3.2 ps of hold better than sign-off, which gives
targets of 12 and 7 ps. The layout was repaired with 16 and 6 ps, and
sign-off's hold slack of +6.1 ps keeps more than the 3 ps that the targets
are meant to leave, so no further ECO ran. A new layout of the level
should take 12 and 7 ps.

.. list-table:: ``maputo_cta_compact`` against ``maputo_cta`` 2.0
   :header-rows: 1

   * - Figure
     - ``maputo_cta`` 2.0
     - ``maputo_cta_compact``
   * - Die area
     - 37,897 um2 (F11)
     - 30,239 um2 (K3)
   * - Start utilization
     - 53.9%
     - 68.2%
   * - Placed utilization, cells over the rows left beside macros, halos and pin strips
     - 45% (10,172 of about 22,500 um2)
     - 68.5% (10,142 of 14,813 um2, K1)
   * - Placed cells
     - 59,627 (F10)
     - 59,623 (K1)
   * - Wire length, routed
     - 432,695 um (F11)
     - 424,548 um (K3)
   * - Global-routing overflow before detailed routing
     - none, 14.8% used (F10)
     - none, 19.2% used (K3)
   * - Setup at SS, hold at FF after the ECO
     - +43.9 ps, +6.77 ps (F11)
     - +36.6 ps, +6.08 ps (K3)
   * - Static IR drop, worse rail
     - 0.64% (F11)
     - 0.70% (K3)
   * - Standard-cell power
     - 8.29 mW (F11)
     - 8.24 mW (K3); 8.51 mW with SLVT clock buffers (K2)
   * - Macros, allowance and views (estimates)
     - 40.85 mW (F11)
     - 40.85 mW (K3)
   * - Workload power
     - 49.14 mW (F11)
     - 49.09 mW (K3)

Shorter wires lowered the combinational power by little (1.61 against
1.62 mW); the denser rows cost clock power, which the LVT tree won back.

R8 to R10: release runs
-----------------------

R8, R9 and R10 ran ``signoff run signoff/LEVEL.toml --release -j 5`` for
``maputo_cta``, ``maputo_cta_x2`` and ``maputo_cta_compact`` side by side
in the working tree at commit f79eb8b, which adds K3's recorded figures to
the commit that K3 judged. The layouts of ``maputo_cta`` and
``maputo_cta_x2`` were built at that commit and carry release 2.0's
digests (netlists eb84263c29c541af and e28e413127e55a9d, ECO DEF
2e69085ab65feb7a and 63d296bffdaf1d43, ECO GDS 2aac85644ec029f1 and
c8e763af312b3ccd); the compact level's is K3's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Wall time
     - Sign-off
   * - R8
     - ``maputo_cta``
     - 70 min
     - ``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - R9
     - ``maputo_cta_x2``
     - 77 min
     - ``SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - R10
     - ``maputo_cta_compact``
     - 65 min
     - ``SIGNOFF PASS maputo_cta_compact: 30 passed; not applicable: frozen, antenna, levels, faults``

What was not run at the release commit: ``make signoff`` of the three
levels in a fresh clone, and continuous integration end to end. Run F12
below made the first later, in a fresh clone of commit 3274614, and
continuous integration passed on that commit.

F12: make signoff in a fresh clone
----------------------------------

F12 cloned commit 3274614 onto a new machine whose build cache was empty
and ran ``make signoff-level`` for each level (``THREADS=8
SIGNOFF_JOBS=4``), ``maputo_cta`` and ``maputo_cta_compact`` side by side
and ``maputo_cta_x2`` after ``maputo_cta``. Against release 2.1's commit
f79eb8b, commit 3274614 changes run records, documents, the compact
level's geometry comment and the content stamps of the floorplan and macro
stages, none of which a layout reads. Each level built its layout, ECO and
views from synthesis on, then ran ``signoff run signoff/LEVEL.toml`` and
the project's own checks (scan shift, four-state runs, BIST paths, Vt
share, the final-netlist proof and its refused case, the macro clock
counts); every own check passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - Sign-off
     - Setup, hold (ps)
     - Standard cells, workload (mW)
   * - ``maputo_cta``
     - 90 min
     - ``SIGNOFF PASS maputo_cta: 30 passed; not applicable: frozen, antenna, levels, faults``
     - +43.9, +6.77
     - 8.29, 49.14
   * - ``maputo_cta_compact``
     - 82 min
     - ``SIGNOFF PASS maputo_cta_compact: 30 passed; not applicable: frozen, antenna, levels, faults``
     - +36.6, +6.08
     - 8.24, 49.09
   * - ``maputo_cta_x2``
     - 122 min
     - ``SIGNOFF PASS maputo_cta_x2: 30 passed; not applicable: frozen, antenna, levels, faults``
     - +38.5, +7.02
     - 10.67, 53.71

The rebuilt netlists, ECO DEF and ECO GDS of ``maputo_cta`` and
``maputo_cta_x2`` carry release 2.0's digests (``make layout-digest``:
eb84263c29c541af and e28e413127e55a9d, 2e69085ab65feb7a and
63d296bffdaf1d43, 2aac85644ec029f1 and c8e763af312b3ccd). The compact
level's digests were not recorded at K3; its sign-off figures equal K3's
in every digit that the configuration records. The views that each level
built (LEF, Liberty of the three modes at both corners, SDC and the pin
map) equal the committed ones byte for byte, for all three levels.

Not run in F12: the DRC draws at other seeds, the view read-back and the
timing tables, which ``make signoff`` does not include.

