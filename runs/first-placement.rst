First placement at 6 lanes
==========================

This run (p3) took the RTL with the carry-save estimator through the whole
front of the flow: synthesis, floorplan and grid, scan-flop swap, global
placement with chain stitching, repair and detailed placement. Timing is at
SS in func, with scan flops, clock gates, 5% derates, placement parasitics
and ideal clocks.

::

    worst slack max 23.39
    worst slack min 10.17
    tns max 0.00
    u_regs.counter[191]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  856.20  832.81   23.39 (MET)
    u_intake.pending[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  847.37  823.58   23.79 (MET)
    u_regs.now[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  850.62  823.94   26.69 (MET)

The worst paths are the 32-bit counter increments of the registers, which
ABC maps as ripple chains of OR gates, and the intake's ``pending`` update.
Both have about 25 ps left, which the clock tree's skew will take.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
     - Peak memory
   * - Synthesis
     - 65,000 cells, 8,819 um2, 12,143 flops, 187 clock gates
     - 60 s
     - 0.44 GB
   * - Floorplan
     - die 233.712 x 304.560 um, core 229.392 x 300.240 um, 51.7%
     - 94 s
     - 1.96 GB
   * - Global placement and chains
     - seven core chains of 1,713 to 1,719 flops and chain 7 of 116
     - 500 s
     - 1.58 GB
   * - Repair and detailed placement
     - 63,873 cells, 53.1%, 99.3% LVT, no SLVT
     - 155 s
     - 2.33 GB

One fault in the grid was found on the way. With the thin blockages on the
reserved M7 tracks created before the grid, pdngen dropped all but 15 of
about 2,400 via stacks from M5 to M8, because each stack crosses M7. The
flow now adds those blockages after the grid, and stops if a grid shape on M7
comes within clearance of a reserved track. The supply check also caught row
pieces that no strap reached and tie cells placed inside macro halos; both
were fixed before this run.

Not run here: hold with a built tree, the FF corner, IR drop and any check of
the grid's vias against the DRC deck.
