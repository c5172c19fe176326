Trial synthesis and the lane count
==================================

Run S1, commit e9fec24: synthesis at the slow corner (SS, 0.63 V, 100 C) of
the complete RTL at each allowed projection lane count, with
``make synth PROJ_LANES=N``. Cell counts include buffers and ties; slack is
the synthesis estimate with ideal clocks and fan-out wires, before any
repair.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Macros
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT
     - Worst slack (ps)
   * - 1
     - 18
     - 53,154
     - 15,009
     - 8,496.5
     - 3.5%
     - -101.7
   * - 2
     - 19
     - 64,246
     - 16,518
     - 9,990.0
     - 3.8%
     - -127.9
   * - 3
     - 20
     - 74,152
     - 18,027
     - 11,430.4
     - 4.8%
     - -152.1

The plan sets the lane count within one to three to come nearest 50,000
cells, so the block has one projection lane and 18 macros. A 48-LED
hypothesis then takes 192 cycles, which meets the specification's bound of
192 lane-cycles.

The estimate of 47,000 cells in the plan was low in three places, each
measured by synthesizing the unit alone: an association lane is about
5,400 cells against 2,500 (its claimed-blob and live bitmaps and the
distance pipeline), a projection lane about 9,500 against 8,000, and the
result port about 7,700, most of it the 14 residual beats that a refinement
pass must hold because the lanes never stall inside a pose.

The worst paths at one lane are all in the projection lane's multiply
stages (normalized coordinates from the reciprocal, 100 ps short in the
estimate). The lane has four spare cycles under the inlier latency bound of
20, which leaves room to split those stages.
