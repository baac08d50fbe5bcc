Tree cell spacing
=================

After the guide edits of ``flow/clock_guides.tcl`` the clock layer rule
(specification, section Manufacturability rules) was still missed by 34 trunk and
branch pieces on r12. Runs k4 and k5 (run record "Scan order, clock guides
and the ECO on kept routing") put about two thirds of what was left on
pins under or beside the M5 and M6 straps and the rest on sibling tree
cells placed side by side, whose pins the detailed router joins on M2 or
M3. This record is the fourth attempt at the rule: placing the tree cells
for it. Runs k6 and k7 were made on a scratch copy of the flow at
``6bea3ee`` with the tree stage of each, from r11's placed database, at 8
threads; r13 and r14 are clean clones of ``3371273`` and ``6105b15``.

The step
--------

``flow/tree_spacing.tcl`` runs in the tree stage once both trees are built
and legalized. Every buffer, inverter and gate with a pin on a trunk or
branch net (1,466 cells on 479 nets) moves, by whole sites and rows within
5 um, to the nearest free place where each of those pins is at least 0.2
um clear of the M5 strap columns and the M6 strap rows and at least 3 um
(Manhattan) from every other pin of its net that is already placed. Cells
go widest first. Each is then held FIRM, so that legalization moves the
other cells around it and the later repairs leave it there. A cell with no
such place in reach stays where it is, held too.

Runs
----

Runs k6 and k7 routed only the trunk and branch nets of their own global
route, as k3 to k5 did (every other net set special with its guides taken
off), on the edited guides:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the tree cells
     - Cells moved, without a place
     - Trunk and branch pieces off M5 and M6
   * - k3
     - as the tree stage left them
     - none
     - 32 (52.7 um)
   * - k5
     - clear of the straps
     - 819
     - 25 (43.1 um)
   * - k6
     - clear of the straps, 3 um from the pins of the same net
     - 1,061, 7
     - 10 (27.0 um)
   * - k7
     - as k6, and also 1 um from the pins of other trunk nets, 0.4 um
       clear of the straps, within 6 um
     - 1,322, 13
     - 10 (55.9 um)

k6's legalization moved no tree cell (the 7 cells without a place are the
only ones that break the rule after it; largest displacement of any cell
1.5 um). The tree stage's figures stayed close to r11's: latest sink 347.1
ps against 347.2 ps on placement parasitics, and after repair setup +2.7 ps
at SS and hold +12.2 ps at FF; global route then ended at +18.9 ps setup
and +24.6 ps hold at FF (r11: +18.0 and +24.9).

The 10 pieces of k6 are of two kinds:

- Seven pieces of 1.0 to 2.2 um on M2 to M4, five of them within 0.5 um
  of a clock pin of a gate or buffer. One lies among the eight counter
  gates of ``u_regs`` around x = 222 to 227 um, y = 27 to 29 um: the clock
  pin of ``u_regs.g_counter[7]``'s gate (x = 226.0 um) joins its net's M6
  run 0.55 um lower by 2.2 um of M4, since the M6 track over the pin
  carries the gate's own output net from x = 224.0 to 226.3 um.
- Runs of 4 to 7.3 um: ``clock_gate_net_115`` on M2 (7.3 um) and M4 (4.0
  um) beside the M6 strap pair at y = 83.5 to 84.2 um, the same in k5,
  where its cell had not moved; ``clock_free_net_6`` on M3 (5.3 um), 3.4
  um east of a literal table's halo.

k7 added a gap between pins of different trunk nets against the first
kind. The count stayed at 10, and the pieces got longer: a 16.6 um M3 run
on ``clock_trunk_net_7`` under its own M5 guide, and M3 and M4 runs of 4
to 9 um elsewhere. That gap is not in the flow.

k6's step went into the flow (``3371273``).

Run r13
-------

Run r13 is a clean clone of ``3371273``, started with ``make signoff
SIGNOFF_FLAGS=--record``. The tree stage gave the same placement as k6
(1,061 cells moved, 7 without a place). The detailed route ended with no
violation, and on the routed database the rules report read 8 trunk and
branch pieces off M5 and M6 (13.5 um) and no leaf piece above M4, against
34 and 4 on r12::

    clock trunk and branch nets: 479, 8 wire pieces off M5/M6 (13.5 um)
    clock leaf nets: 989, 0 wire pieces above M4 (0.0 um)

Seven of the eight are M4 jogs of 1.0 to 3.0 um at the clock pins of gates
and one an M3 join of 1.7 um.

The run stopped in the ECO stage. The extracted routing met setup (+26.8
ps at SS) and hold (+45.9 ps at SS, +16.4 ps at FF), but one pin was over
its slew limit::

    u_intake.g2390/A                      320.0  329.9   -9.9 (VIOLATED)

Its net is a two-pin net of 150 um from a ``BUFx3`` repair buffer, routed
on M3 (136.7 um) and M2 (15.4 um) as the global router had laid it (137.9
um of M3 guides), whose global-route estimate read 215.0 ps. The stage
added one buffer, and its routes then failed: the incremental route
stopped twice on pins without an access point (DRT-1231, on the SE pin of
``u_estimator.closed_count_sum[0][4]`` and the SI pin of
``u_estimator.count_input[95]``, both untouched), left 17 markers on the
third attempt, and the route of the whole block on its kept guides left
the same 17 (metal spacing, shorts and end-of-line keep-out on M1 to M3,
all between x = 194 and 201 um and y = 57 and 78 um)::

    eco: route attempt 4, 17 markers
    Error: eco.tcl, 263 eco: detailed route failed on the whole block: 17 markers

A scratch route of only the 8 clock nets with pieces, beside the kept
routing of r13 (run fix1), stopped on DRT-1231 at the same SE pin, so an
incremental route of this block fails before any change to it is routed.

Two changes followed. The global route stage now buffers every net longer
than 100 um (``repair_design -max_wire_length 100``), which on r13's tree
stage added 216 buffers on 206 nets and ended global route at +18.9 ps
setup and +24.6 ps hold at FF, as before. And the ECO stage's target is
touched after the stage, so that a copied database no longer makes every
later call of make run the stage's check again.

Run r14
-------

Run r14 is a clean clone of ``6105b15`` (r13's flow with the two changes
above). ``make signoff SIGNOFF_FLAGS=--record`` built every stage; the
routed database is the same, bit for bit, as a route of the same stages
made beside it in the build folder. The extracted routing met every
margin, so the ECO stage passed the database on::

    eco: 0 slew and capacitance misses on the extracted routing
    eco: setup and hold at least 10 ps, slew, capacitance and tie fanout met on the extracted routing, nothing to repair

Its sign-off run failed the rebuilt check on the two Liberty models, which
changed with the flow (the abstract and the pin order were equal), and was
stopped. With r14's models committed (``d9c027c``) the same command in the
same clone, at that commit, redid only the sign-off run and our own
reports; unlike r12's second call, it did not run the ECO stage's check
again, since that stage's target is now touched::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, antenna, levels, record

``signoff run --release`` then ran on the same build against that record
and failed on the planted fault ``clock_trunk_on_m3`` alone, whose command
fails on the clean block too; its record check passed::

    ERROR faults       6 of 7 items passed, 99 s
            error clock_trunk_on_m3: the command fails without the fault: make: *** [flow/back.mk:142: rules-clock-layers] Error 1
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bsu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Figure (r14)
     - Value
   * - Setup at SS, func and shift
     - +26.7 ps, +324.3 ps (a counter carry chain in ``u_regs``)
   * - Hold at SS and FF
     - +46.7 ps, +17.2 ps (shift; +17.5 ps in func, into a store macro's
       ``wd_in[18]``)
   * - Worst slew and capacitance
     - 306.0 ps at FF (320 ps allowed), 16.2 fF (23.04 fF allowed)
   * - Port skew of ``clk_core`` at SS
     - 18.3 ps
   * - Static drop at SS
     - VDD 1.04%, VSS 1.03%
   * - DRC deck
     - 0 judged in 149 sampled windows; 63,158 markers in 17 rules that
       stock blocks break too
   * - Power on the workload
     - 154.2 mW
   * - Clock report at SS and FF (``clk_core``)
     - 255.5 to 304.8 ps, skew 49.3 ps; 171.9 to 206.9 ps, skew 35.0 ps
   * - Clock pieces off their layers (rules report)
     - 8 trunk (13.4 um), 0 leaf
   * - Placed cells, SLVT share, utilization
     - 77,988, 1.79%, 55.35%

The rules report passed reserved tracks (0 of 10,681 M7 shapes) and padding
and failed the clock layers only. Our clock report (both modes and
corners), design figures, abstract check, reset check and the scan flush
through the tree-ordered chains (both modes, all eight chains) passed.

Run k8
------

k8 tried the first step of a two-pass route on r14's global route: the
trunk and branch nets routed first and alone (as in k6), then every other
net beside them with its guides given back. The first pass left the same
10 pieces as k6, piece for piece. The second pass stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net net3908

The guides that the scratch script took off and created again seemed no
longer to join their nets' pins for the router. Run k8b (run record "Clock
nets routed first") later routed the same database in a new session
without that stop, so it came from a second ``detailed_route`` in one
session, not from the guides.

Runs k6 to k8 were made with scratch scripts (the trunk-only route of k3
to k5), which are not in the repository, so only their figures are kept
here.
