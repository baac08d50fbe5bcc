First routed pass
=================

Run r2 took the 8-lane placement of p2 through the clock tree, global and
detailed routing, fill, the final database and GDS, and the hand-off views.
Its purpose was to get every back-end stage to run once, so it was routed
with congestion allowed and without setup repair after the tree. Its netlist
is older than the current RTL, and none of its figures count as sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Other figures
     - Time, peak memory
   * - Clock tree, 3,131 hold buffers
     - -169.5 / -10,774
     - -61.8 / -49.1
     - 76,549 cells, 54.6%
     - 244 s, 3.4 GB
   * - Global route, layer adjustment 0.25
     -
     -
     - 1,427 overflows, stopped
     - 1,024 s, 2.3 GB
   * - Global route, adjustment 0.15
     -
     -
     - 337 overflows, stopped
     - 908 s, 2.2 GB
   * - Global route, congestion allowed
     - -185.7 / -22,476
     - +10.2 / +8.8
     - 393 overflows, 358 more hold buffers
     - 309 s, 4.1 GB
   * - Detailed route
     -
     -
     - 0 violations after 7 iterations
     - about 51 min, 15.1 GB
   * - Final, extracted parasitics
     - -149.4 / -14,969
     - +14.3 / -8.2
     - 76,907 cells, 54.7%, 2.9% SLVT; FF setup +226.7
     - 266 s

::

    [INFO DRT-0199]   Number of violations = 19948.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 0.

Our own reports on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Block shapes on reserved M7 tracks
     - 0 of 6,560 M7 shapes, pass
   * - Placement padding
     - 0 of 14,229 listed instances without a free site on each side, pass
   * - Trunk and branch clock wiring off M5 and M6
     - 3,631 pieces over the 1 um pin-access allowance (7.6 mm), fail
   * - Leaf clock wiring above M4
     - 44 pieces (233 um), fail
   * - clk_core insertion delay at SS
     - 357 to 478 ps, against 350, fail
   * - clk_core skew at SS
     - 120 ps, against 80, fail
   * - SLVT share
     - 2.9%, pass

The overflow sits around the literal tables, where the tables' pin edges
face each other across 6 um channels. On the p2 placement ``scan_en`` reached 12,397 flops
unbuffered, because placement repair skipped a net that the SDC holds by
case analysis, which gave about 12,400 slew violations. The flow has since
lifted the case analysis for repair, and on p5 the port drives a BUFx12
with a buffer tree below it. ``repair_timing`` after
the tree stalled on the clock-gate enables, which this tree clocks about 180
ps ahead of their flops; the RTL has since moved every gate enable onto a
flop with a few gate levels, and the release's output gate no longer
depends on ``ec_ready``. On this kit ``check_antennas`` ran for over 20
minutes without a result, so the route step now saves its database before
the antenna check.

What follows for the next pass: wider channels between the literal tables,
a shallower clock tree with the gates
lower in it, and setup repair after the tree on the current RTL.

Sign-off command on r2
----------------------

We ran ``signoff run --only timing,layout`` on the r2 database and GDS (the
netlist and RTL checks were left out, since r2's netlist is older than the
RTL). Routing, grid, macros, power, parasitics, corners, sdc, constrained and
exceptions passed, antenna is not applicable on this kit, and four checks
failed:

::

    fail setup/func/SS: -0.14941 ns (at least 0), u_intake.seg_bytes[0]$_SDFFE_PP0P_/QN to u_intake.u_entry0_gate.u_icg/ENA; 377 of 25988 endpoints miss
    fail hold/func/FF: -0.008153 ns (at least 0), u_seq_buffer.g_channel[2].wdata_q[29]$_DFF_P_/QN to u_seq_buffer.g_channel[1].wdata_q[69]$_DFF_P_/SI; 3 of 25984 endpoints miss
    fail removal/shift/SS: -0.099908 ns (at least 0), rst_core_n to u_core_reset_sync.stage1_n$_DFF_PN0_/RESETN; 4 of 4 endpoints miss
    fail slew/func/SS: 12435 pins over; worst u_lit_hist.g_lane[2].u_lane.s2_word[25]$_DFF_P_/SE 346.5 ns (at most 0.32)
    fail drop/VDD: 3.9011 % (at most 2), 24.6 mV at u_lit_hist.g_lane[0].u_lane.g_table[0].u_table.u_macro (6.34, 16.08)
    fail drop/VSS: 2.5232 % (at most 2), 15.9 mV at u_lit_hist.g_lane[2].u_lane.g_table[1].u_table.u_macro (20.596, 46.32)
    fail port_skew/func/SS/clk_core: 0.062291 ns (at most 0.04545), u_code_count.g_code[82].count[5]$_SDFF_PP0_/CLK at 0.4376, mean 0.3753
    figures: power_mw=155.56 setup_slack_ns=-0.14941 hold_slack_ns=-0.099908 wire_length_um=5.2505e+05

The setup and slew misses are the gate enables and the unbuffered
``scan_en`` of p2, both since changed. The drop peaks at the literal tables
in the south-west corner, where the regfiles' M4 rails meet few M5 straps.
Removal in mode shift fails because the shift SDC gives the reset pins the
2.0 ns budget of every port, so their earliest arrival is 0 ns against the
synchronizers' removal check. The block's power of 155.6 mW on the workload
is almost three times the 55 mW of the SRAMs alone, so the drop limit will
need a denser grid near the tables. Not run on r2: the netlist checks, the
gate-level bench, DRC and LVS.
