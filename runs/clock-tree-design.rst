Clock tree design
=================

The tree builder's tree of run r4 missed the specification's clock targets
at SS, 394.5 ps of insertion against 350 and 82.3 ps of skew against 80,
because it balanced every branch to the estimator's gate of 2,024 registers
under four buffer levels (run record "Clock tree study"). Tuning its options
did not change that, so ``clk_core`` now gets a tree of our own,
``flow/clock_tree.tcl``, described in the specification, section Clock tree.
Every sink sees the same stages (root, trunk, branch, gate level, leaf), each
group is found by halving its members' box, and early drivers are moved to
a slower threshold flavour afterwards.

Runs t1 to t15 built the tree on a placed database and stopped before any
repair. The figures are our clock report's at SS in mode func, over all
12,065 register and macro clock pins, with parasitics estimated from
placement. On run r4 that estimate read 12 to 13% more insertion than the
extracted routing (351.4 to 440.2 ps at the tree against 312.2 to 394.5 ps
after routing), so the estimate is the harder test. t1 to t14 ran on the
placement of commit ``aa623f9``'s flow, t15 and the flow's own tree on that of
the present grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Skew (ps)
     - Setup WNS (ps)
   * - t1
     - first tree: leaves of 20 sinks, gates of up to 8 leaves, free
       registers and macros mixed in the same leaves
     - 258.0 to 733.6
     - 475.6
     - -305.6
   * - t3
     - each macro on a leaf buffer of its own, free registers behind buffers
       of up to 4 leaves, root above the store macros at the pin
     - 237.3 to 390.5
     - 153.1
     - -78.1
   * - t4
     - groups limited in span as well as count: leaves 15 um, gate level
       40 um, branches 60 um
     - 270.4 to 353.2
     - 82.9
     - -30.1
   * - t5
     - t4, trunk buffers of up to 8 loads
     - 260.2 to 355.9
     - 95.7
     - -11.6
   * - t7
     - t4, trunk as a two-level H-tree over the branches
     - 304.5 to 391.1
     - 86.7
     - -36.3
   * - t8
     - t4, three-level H-tree driving the gate level, no branches
     - 304.2 to 386.2
     - 82.0
     - -15.6
   * - t9
     - clock gates cloned down to the leaves (607 clones driving up to 20
       flops each), no leaf buffers under gates
     - 244.4 to 377.3
     - 132.9
     - -249.0
   * - t10
     - t9 with the two-level H-tree
     - 294.6 to 376.6
     - 82.0
     - -273.6
   * - t11
     - t4, and drivers more than 50 ps early moved to slower flavours
     - 284.6 to 353.2
     - 68.6
     - -27.7
   * - t12
     - t11 with a 35 ps goal
     - 284.6 to 355.8
     - 71.2
     - -28.0
   * - t13
     - t11 with drivers at the middle of their members' box instead of the
       centroid
     - 273.7 to 356.3
     - 82.5
     - -29.5
   * - flow tree, t11's settings
     - new placement
     - 279.6 to 363.8
     - 84.3
     - -13.3
   * - t15, adopted
     - t11, spans of 30 um at the gate level and 40 um for branches
     - 288.2 to 347.2
     - 59.0
     - -18.7

The H-trees balanced the trunk to within about 35 ps, but their long equal
wires cost 30 to 40 ps of insertion. Cloning the gates down to the leaves
saves a stage but hangs up to 100 clones on one enable, and the unbuffered
enables then dominate setup. What set the latest sink in t4 was distance:
a branch at the centroid of members up to 60 um apart reached its farthest
gate through 80 um of M5, and the trunk buffer above it came from the other
side. The tighter spans of t15 take more branches (65 against 37) and a third
trunk level, and still end 17 ps earlier with 25 ps less skew::

    clk_core 12065 sinks, 12065 timed, insertion 288.2 to 347.2 ps, skew 59.0 ps
             trunk to the leaf drivers 271.4 to 314.9 ps (25.6 ps of it at clock_root_1/A),
             leaf driver and wire 13.5 to 40.8 ps
             worst slew 93.2 ps at clock_trunk_11/A, over 14963 tree pins

Routed and extracted
--------------------

The flow's tree of t15's settings was routed on the present grid (the first
route of run r6, with global-route margins of 5 ps for setup and 10 ps for
hold) and extracted by the flow's rule set. As on r4, the routed tree is
faster than its estimate, by about 45 ps::

    clk_core 12065 sinks, 12065 timed, insertion 254.9 to 303.0 ps, skew 48.1 ps
             trunk to the leaf drivers 233.9 to 270.5 ps (20.7 ps of it at clock_root_1/A),
             leaf driver and wire 13.4 to 42.8 ps
             worst slew 68.6 ps at clock_trunk_11/A, over 14963 tree pins
    clock report: PASS

Insertion is 47 ps and skew 32 ps inside the specification's limits. The
tree's trunk and branch nets left M5 and M6 in 122 pieces (r4: 2,838), 102
of them on M4, and 107 of the 122 within 2 um of a pin of their net. Two
kinds were found among those read one by one. On ``clock_branch_net_10`` a
horizontal run on M6 at y = 90.0 um stops at x = 79.85 um and starts again at
82.70 um, and the router bridges the gap with 2.9 um of M4 between two M5
stubs: M5 runs north and south only, so a horizontal detour that M6 can't
take goes to M4. On ``clock_branch_net_41`` two clock gates stand in
adjacent rows 1.1 um apart, and the router joins their clock pins directly
with 1.1 um of M3 instead of going up to M5 and down again. The global
route's guides allow M1 to M4 only in each pin's 0.57 um cell, so both kinds
are the detailed router leaving its guides. That part of the rules report
stays open.

The sign-off run r7 (clean clone, global-route margins of 15 ps for setup
and 20 ps for hold, hold repaired to 25 ps at the tree) read 253.9 to 310.8
ps and 56.9 ps at SS, and 131 pieces off M5 and M6 (run record "Sign-off run
on the own clock tree").
