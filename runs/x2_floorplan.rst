Derivative: synthesis, outline and placement
============================================

Run X1, commits 75edbb5 and the ``make unit-areas`` commit after it:
``make synth``, ``make freeze-outline``, ``make place``,
``make timing-place`` and ``make lane-paths-place``, all with
``LEVEL=maputo_cta_x2``, from an empty build folder.

Synthesis
---------

Synthesis of ``maputo_cta_x2`` at the slow corner (SS, 0.63 V, 100 C)
matches the trial synthesis at two lanes (run S1) exactly. Cell counts
include buffers and ties; slack is the synthesis estimate with ideal clocks
and fan-out wires, before any repair.

.. list-table::
   :header-rows: 1

   * -
     - Trial at two lanes (S1)
     - ``maputo_cta_x2`` (X1)
   * - Cells
     - 64,246
     - 64,246
   * - Registers
     - 16,518
     - 16,518
   * - Macros
     - 19
     - 19
   * - Cell area (um2)
     - 9,990.0
     - 9,990.0
   * - Cell area with scan flip-flops (um2)
     - \-
     - 11,194.1
   * - Cell and macro area (um2)
     - \-
     - 20,451.0
   * - SLVT share
     - 3.8%
     - 3.8%
   * - Worst slack (ps)
     - -127.9
     - -127.9

The worst estimated paths are in the projection lanes' multiply stages
(``u_cta.u_proj[1].u_lane.x_high``), as at one lane, 100 to 130 ps short
before repair.

Outline
-------

``flow/outline.py`` sized the core for 11,194 um2 of cells with scan
flip-flops and 10,745 um2 of macros at 54% and 3:2, with a 1.08 um margin:

.. code-block:: text

   die   0.000 0.000 249.588 166.590   (41,578.9 um2)
   core  1.080 1.080 248.508 165.510   (247.428 x 164.430 um, 40,684.6 um2)
   start utilization 53.93%
   bumps 35 VDD and 35 VSS, seven rows at 25 um, a rail every 50 um

The outline is frozen in ``flow/maputo_cta_x2/`` and the configuration of
the derivative holds its die area as a goal until the limits take it.

Placement
---------

The floorplan and the region budget are in the specification's derivative
section. Global placement and repair took 29 s; the floorplan picture is
``doc/layout_x2.png``. Placed timing at SS, ideal clocks, estimated wires,
scan flip-flops, clock gates, 5% OCV and 40 ps of uncertainty:

.. code-block:: text

   setup slow     19.6  u_cta.u_id_decoder.stage2_rank[18]$_DFF_P_/D
   hold  slow      7.0  u_cta.u_hyp_queue.in_data[139]$_DFF_P_/D
   setup fast    245.1  u_cta.u_result_port.dsp_result_data[23]$_DFFE_PP_/D
   hold  fast     -0.3  u_cta.u_blob_mem_c1_b1.u_macro/we_in

Setup meets with 19.6 ps to spare, so no floorplan or RTL change was
needed before routing. Hold is repaired after the clock tree. The paths
that the floorplan was set for:

.. code-block:: text

   group                                    paths  slack_ps  far_um
   pose pins to channel registers             257     264.2    68.6
   dsp_result_ready to result hold enables    258     128.9    45.2
   queue pose register to lane 0 control      280     412.5   104.3
   queue pose register to lane 1 control      288     481.0   104.2
   lanes_ready to pose_start                  249     505.7   101.5
   track-table read data to lane 0             62     770.9    59.6
   track-table read data to lane 1             62     762.4    57.1

The placer kept lane 1 in the east region and most of lane 0 in the north
band, with part of lane 0 and the result port spread into the decoder
channel below it. Both lanes' track registers sit about 60 um from the
track tables, so the read data cross no more than the channel.

Not run in X1: routing, sign-off. Those are in the derivative's first full
pass.
