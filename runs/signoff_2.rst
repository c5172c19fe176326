Sign-off run 2: the one-lane layout after the scan and grid fixes
=================================================================

Run F2: ``signoff run signoff/maputo_cta.toml -D flow=build/f2 -j 6
--record`` on a fresh ``make final BUILD=build/f2`` of commit 40ad4b2,
about 30 minutes. Every check ran, in every mode at the slow, typical and
fast corners; the figures went into ``runs/signoff.csv``.

Verdict: SIGNOFF FAIL, with 27 checks passed and one failed, slack:

::

   fail hold/func/FF: -0.000968 ns (at least 0), u_regs.resp_rdata[11]$_DFFE_PP_/QN to u_axi.s_axi_rdata[11]$_DFFE_PP_/D; 2 of 31601 endpoints miss, by 0.001639 ns in all
   fail hold/shift/FF: -0.000968 ns (at least 0), ...; 3 of 31617 endpoints miss, by 0.001927 ns in all
   fail hold/bist/FF: -0.000968 ns (at least 0), ...; 2 of 31602 endpoints miss, by 0.001639 ns in all

The missing paths run from the register file's answer word on ``clk`` to
the AXI read data register on ``aclk``. Paths between the two clocks carry
60 ps of hold uncertainty (10 ps and the 50 ps pin skew that the
integration notes allow), and the flow's hold repair had left these within
1 ps of zero on its own parasitics. The ECO stage, a script on the routed
database that repairs from sign-off's extracted parasitics, is the fix; the
miss stands in the pending list until a run on the repaired layout passes.

The three faults of run F1 are gone: crossings passes with the
synchronizer's stages next to each other in their chain, DRC finds no
M6.W.2 marker with four via rows from M5 to M8, and the BIST fault runs
pass on both netlists.

.. list-table:: F1 against F2 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - checks passed / failed
     - 22 / 7
     - 27 / 1
   * - setup slack, func and bist
     - +43.7 ps
     - +29.8 ps
   * - setup slack, shift
     - +1,187 ps
     - +1,192 ps
   * - hold slack, worst (FF)
     - +2.8 ps
     - -0.97 ps
   * - DRC markers judged
     - 576 (M6.W.2)
     - 0
   * - static drop, worst rail
     - 0.85%
     - 1.22%
   * - power (workload, TT)
     - 91.3 mW
     - 91.3 mW
   * - placed cells, cell area
     - 61,568, 10,317 um2
     - 60,039, 10,226 um2
   * - clock skew, clock slew at TT, port skew
     - 28, 34, 11.6 ps
     - 23, 32, 10.3 ps
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
   * - SLVT share of the final netlist
     - \-
     - 3.3% (``scripts/vt_share.py``)

The drop rose because four via rows from M5 to M8 carry less current than
the full arrays did; 1.22% is still well inside the 3% limit.

Not run: nothing was left out. Timing and power through the memories rest
on their typical-only views and are estimates.
