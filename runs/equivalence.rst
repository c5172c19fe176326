Equivalence of the final netlists with the RTL
==============================================

Sign-off's ``rtl`` check compares each level's final netlist with its RTL
by proof and, where the proof stops short, by random simulation. In run F7
(``make signoff`` of both levels from a clean checkout of 0d104a9) it proved
every output, clock, reset and macro input, but left the next states of 515
registers of ``maputo_cta`` (of 46,738 compare points) and 862 of
``maputo_cta_x2`` (of 51,341) to 64 random runs of 20,000 cycles, which
found no difference. Its ``equiv`` check, final against synthesized
netlist, proved every point of both levels. The undecided points are
listed in the check's ``points.txt``. Grouped by unit, they are:

.. list-table:: Registers left to random cycles by sign-off's comparison with the RTL, run F7
   :header-rows: 1

   * - Unit and registers
     - What their next state computes
     - maputo_cta
     - maputo_cta_x2
   * - Projection lane: ``product``, ``camera_sum``, ``x_high``/``x_low``,
       ``y_high``/``y_low``, ``u_high``/``u_low``, ``v_high``/``v_low``,
       ``u_square``, ``v_square``, ``res_inlier``
     - rotation and focal-length products, the camera-frame sum, the two
       squares of the inlier test and the inlier bit behind them
     - 298
     - 592 (two lanes)
   * - Reciprocal of each projection lane: ``base``, ``error``,
       ``newton_high``/``newton_low``, ``recip``
     - the Newton step's products
     - 75
     - 150
   * - Association lanes: ``u_distance.distance``, ``best_distance``,
       ``row``, ``state``
     - sums of two squares of 12-bit offsets, and the compare and state
       that follow them
     - 84
     - 88
   * - ID decoder: ``stage1_bytes``, ``stage2_rank``, ``hist_rd_addr``,
       ``row``
     - byte population counts of the code differences and the ranking of
       their sums
     - 57
     - 32
   * - Result port: one bit of ``dsp_result_data``
     - the inlier score taken from the lanes
     - 1
     - 0
   * - Total
     -
     - 515
     - 862

Every group is arithmetic: wide multiplications, squares and population
counts, and a few control registers whose next state compares such a
result. Synthesis builds these from its own adder and multiplier
architecture, so the netlist has no internal signal that matches a signal
of the RTL's own reading of ``*`` and ``+``, and the check's SAT sweep
(its log shows a conflict limit of 3,000 a point) cannot prove a product
equal without such cut points. The derivative's second projection lane
doubles the lane groups. The association and decoder counts differ between
the levels because the sweep closes a different subset of them in each.

The project's own equivalence step closes the gap. ``make
equivalence-final`` compares the final netlist after the ECO with the RTL,
with scan held off and from reset, and guides the proof with the
intermediate netlists that synthesis writes, so every multiplier is matched
through its steps. Run on the ECO layouts of both levels (layout digests
86586e6224deaa40 and 94fb35b504a2e17e, the layouts of F7), it ended
EQUIVALENT for both, with the proof's certificate accepted, in under a
minute each. ``make equivalence-final-case`` runs the same proof on a copy of the
final netlist whose ``irq`` output buffer is an inverter, and the proof
must report a difference. It did, for both levels. ``make signoff`` now runs
both targets after sign-off.

What this does not cover: the comparison holds ``scan_en`` and
``scan_mode`` at 0, as sign-off's does, so shift and capture are covered
only by the scan shift simulation. Sign-off's own figure does not change,
and its report still names the undecided points.
