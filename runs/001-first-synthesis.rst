First synthesis and the synthesis aim
=====================================

The first synthesis of the whole partition, at commit 33477c1 with the flow SDC at
0.943 ns, gave 33,470 cells, 17,230 um2 with the macros (4,870 um2 of logic beside
12,360 um2 of macros), against the planned 28,000 cells and 4,200 um2. Every unit is at
its full size. The front end alone is 18,700 cells and the back end 12,000, of which the
ten-beat map queue that the credit rule needs is 3,500.

Synthesis met 943 ps by its own estimate, but the multiplier stages of the projection,
reciprocal, pixel and BEV units sat at about 0 ps of slack, and the same RTL met 800 ps
with 4% more area. We therefore compared synthesis aims by the func slack after
placement, all with the same layout scripts:

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - Cells
     - Slack before repair (ps)
     - Placed func WNS (ps)
   * - 5% register-path derate only
     - 33,470
     - -60
     - +22.4
   * - derate 12%
     - 34,027
     - -43
     - -13.9
   * - derate 18%
     - 34,011
     - -59
     - +5.1
   * - aim at 90% of the period
     - 35,081
     - -28
     - +7.0
   * - aim at 85%
     - 35,431
     - -5
     - +6.0
   * - aim at 80%
     - 35,828
     - +5
     - +44.3

Raising the derate moved little, while a tighter aim gave the placer a netlist that
already met its paths. We kept the 80% aim (``tools/synth.tcl``): 7% more cells and
173 um2 more placed area for 22 ps of slack. The constraints that sign-off reads stay at
0.943 ns. The deepest logic is now 17 to 20 gates in the multiplier stages, with +142 ps
in synthesis (``u_grid.scale_held`` to ``u_grid.col_low``, ``u_issue.point_x`` to
``u_project.product_high``, ``u_recip.f_4`` to ``u_recip.r_high_5``).

The top was synthesized with ``HIST_BANKS`` at 8 and at 4, with the partitions as black
boxes: 28,100 and 22,300 cells. Both sustained one point a cycle in the unit tests with
every point seen by all four cameras, so we set ``HIST_BANKS`` to 4, nearer the planned
17,000. At the 80% aim the top synthesizes to 26,699 cells (7.5% SLVT).
