First clock tree
================

Run r1 built the first clock tree on the placed database of p3, repaired
hold at SS and FF, and routed globally. We read the global-route database
back with the func SDC, propagated clocks and global-route parasitics.

::

    worst slack max -185.68
    tns max -22476.30
    574 failing endpoints at SS
         64 u_seg_store.u_bank1_macro2.u_macro/wd_in
         59 u_merge_ctrl.est_data0
         45 u_estimator.stream_cost
         44 u_estimator.g_stream.g_lane.u_lane.log_value
         38 u_regs.counter
         13 clock-gate enables

Three causes stand out in the paths.

* The tree is deep. Flops see their clock about 450 to 500 ps after the
  port, against the specification's limit of 350 ps, and capture flops in
  the estimator were clocked up to 76 ps before the flops that launch into
  them.
* Clock gates sit at the top of their own sub-trees, so each gate's clock
  pin is reached about 220 ps before its flops. An enable launched at a flop
  then has about 600 ps, less the gate's 56 ps of setup. The intake's
  skid-buffer gates carry a 14-bit close compare in their enable, which needs
  about 800 ps (worst -185.7 ps at ``u_intake.u_entry0_gate``).
* Hold repair put HB4 delay cells of 135 to 165 ps on segment-store write
  data and address, which need about 50 ps of hold, and those paths then
  missed setup by up to 108 ps.

::

    u_intake.seg_bytes[0]  clock network delay (propagated)  501.78
    u_intake.u_entry0_gate.u_icg/CLK  clock network delay   284.87
    library setup time                                      -56.30
    slack (VIOLATED)                                       -185.68

Global routing also ended with 337 overflowed GCell edges, 296 of them on
M6, so this database was not fit for detailed routing either::

    M6             1274760         75939            5.96%             4 /  0 / 296
    Total          7983487        911194           11.41%             8 /  3 / 337
    [ERROR GRT-0116] Global routing finished with congestion.

The fixes that follow from this are a shallower tree with strong buffers and
the M5 wire model, the SRAM clock pins hung on the register tree so that
hold on their inputs is small, and gate enables taken from a flop or from
short logic, so that no enable path is longer than about 550 ps. Detailed
routing, the GDS and the sign-off run were not reached with this tree.
