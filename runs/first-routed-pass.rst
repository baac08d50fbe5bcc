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
