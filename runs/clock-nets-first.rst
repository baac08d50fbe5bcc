Clock nets routed first
=======================

With the tree cells spaced for it, run r14 still missed the clock layer rule
(specification, section Manufacturability rules) by 8 trunk and branch
pieces of 1.0 to 3.0 um. This record is the fifth attempt: the clock nets
are routed before every other net, each kind in a route where it can't
leave its layers. Runs k8b to k20 were made with scratch scripts, or with
the flow's own stage scripts run by hand, on the global route of r14 (the
main build, whose ``5_1_grt.odb`` and ``5_2_route.odb`` are r14's) or on
r15's stages, at 8 threads for the full routes and 4 or 6 for the others.
r15 and r17 are clean clones of ``0e1778b`` and ``2912b6e``; r16, a clean
clone of ``485dd3e``, was stopped after its global route when k15 and k16
changed the plan, and r17 was stopped twice in its clock routes and went
on at ``ffdfcef`` and ``c588d74`` (see Run r17).

Why the pieces stayed
---------------------

The detailed router has no layer range for a net. It routes within the
guides where it can, and goes outside them where that costs less. The
2.2 um M4 jog of ``clock_branch_net_18`` on r14 is an example: the net's
M4 guides cover only the two gcells at its pins, and the jog runs along
y = 27.94 um from x = 223.87 to 226.03 um through four gcells that have M5
and M6 guides only. The M6 track above it carries the gate's own output
net (``u_regs.g_counter[7].counter_clk``) from x = 223.96 to 226.35 um,
but the next M6 tracks south of it were free. Guide edits can steer the
router but can't hold it.

The route
---------

``flow/detail_route.tcl``, ``flow/repair_route.tcl`` and
``flow/clock_route.tcl`` route the block in four stages, each in a session
of its own:

1. ``5_2_trunk``: the guide edits of ``flow/clock_guides.tcl`` as before.
   Every other signal net is made special with its guides set aside, M2,
   M3 and M4 are filled with obstructions except for a hole 0.2 um around
   each pin of a trunk or branch net (1,945 holes, 3,840 rectangles a
   layer), and M7 is filled whole. Between two pins the router then has
   only M5 and M6.
2. ``5_2_leaf``: the trunk wiring is held as fixed special wires, every
   net but the 989 leaf nets is set aside, and M5 to M7 are filled whole.
3. ``5_2_signal``: all clock wiring is held, and every other net is routed
   for eight iterations.
4. ``5_2_route``: every net is an ordinary route again, and the router
   repairs the whole block. If it finds a pin without an access point
   (DRT-1231), the signal wires on that pin's cell come off and the stage
   runs again in a new session, up to four times.

The first two stages stop if a clock net is left unrouted or a marker is
left. The last stage is needed because the router checks no corner
spacing, end-of-line or keep-out rule between its own wires and special
wires: r15, whose signal route held the trunk wiring and ended with no
marker, failed the sign-off route check on 113 such pairs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What was routed
     - Result
   * - k8b
     - k8's database after its first pass, every net, in a new session
     - no DRT-0218; stopped by hand in the second iteration
   * - k9
     - trunk and branch nets alone, M2 to M4 filled except at their pins
     - no marker; 1 piece, 2.34 um on M7 (``clock_branch_net_5``)
   * - k10
     - as k9, M7 filled too
     - no marker; no piece off M5 and M6
   * - k11
     - every other net on k10's database, trunk wiring held
     - no violation after the last iteration, then a crash (signal 11 in
       ``dbITerm::setAccessPoint``, as the router wrote its access points
       back)
   * - k12
     - half of the trunk nets held, the other half routed again, on k10's
       database; held as special wires with the wire detached, and again
       with the wire destroyed
     - crash, both
   * - k13
     - as k12, held without special wires
     - crash
   * - k14
     - as k13, the access points stored by k10's route removed first
     - no violation, no crash
   * - r15
     - clean clone of ``0e1778b``: trunk stage, then every other net with
       the trunk wiring held
     - no marker; no trunk piece, 1 leaf piece (1.38 um on M6); sign-off
       route and DRC checks failed (see below)
   * - k15
     - r15's routed database routed again, every net ordinary
     - 42 markers found and cleared; no new clock piece
   * - k16
     - r15's trunk route, then the leaf stage, then every other net with
       all clock wiring held
     - leaf stage: 989 nets, no marker; signal route: 42 markers from the
       seventh iteration on, stopped by hand
   * - k17
     - k16's leaf stage, then every other net with the clock wiring as
       ordinary routes
     - no marker; no trunk piece, 2 leaf pieces on M5 (1.22 and 1.13 um,
       ``clock_leaf_net_391`` and ``clock_leaf_net_495``)
   * - k18
     - k16's leaf stage, the signal route (eight iterations), then the
       repair route
     - signal route: 38 markers left; repair route: DRT-1231 on the SE pin
       of ``u_estimator.closed_cost_carry[0][1]``, untouched, 90% into its
       first iteration
   * - k19
     - as k18's repair, the stored access points removed first
     - the same DRT-1231
   * - k20
     - k18's signal route, then the stages of ``c588d74`` run by hand from
       the repair route to the views
     - repair route: DRT-1231 as in k18, 4 signal wires taken off, a
       second attempt in a new session with no marker; the ECO stage added
       one buffer for a slew miss and routed clean; rules report PASS on
       the final database

k8b shows that k8's DRT-0218 came from a second ``detailed_route`` in the
same session, not from the guides given back: the same database routed in a
new session read its guides without a complaint. So every route stage runs
in a session of its own. k11 to k14 show that the router crashes at its end
whenever a special net holds access points from an earlier route, and
``hold_nets`` removes them first.

r15 reached sign-off with no trunk piece off M5 and M6 for the first time,
and one leaf piece above M4::

    clock trunk and branch nets: 479, 0 wire pieces off M5/M6 (0.0 um)
    clock leaf nets: 989, 1 wire pieces above M4 (1.4 um)

Its sign-off run failed the route check and the DRC deck on wires between
signal nets and the held clock wiring, which the router had not flagged::

    fail rules/Corner_Spacing/M3: 31 in build/signoff/bsu/routing/violations.txt: _00563_ and u_code_count.g_code[91].count_clk at 93.483 110.525 um, ...
    fail rules/Lef58EolKeepOut/M4: 30 in build/signoff/bsu/routing/violations.txt: _04171_ and clock_gate_net_143 at 80.499 118.608 um, ...
    fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (81.42, 85.77) in bsu, ...

Every other check that ran passed, the rebuilt models aside. k15's
database, given r15's fill and GDS, passed the sign-off route check and the
DRC deck (``signoff run --only routing`` and ``--only drc``). k17 shows
that leaf nets routed among the signal nets leave their layers, so the
leaf nets are held too, and k15 that a last route with every net ordinary
clears what the router missed against special wires.

The ECO stage routes several times in one session when its first attempt
fails, so its later attempts may meet the same DRT-0218. It is listed as
open.

Run r17
-------

Run r17 is a clean clone of ``2912b6e``, started with ``make views``. Its
stages through the global route were built at that commit. Its clock routes
were stopped twice, when k18 and k19 changed the repair route, and it went
on at ``c588d74``; make redid only the stages from the trunk route on,
whose inputs had changed. Its stages repeated k20's: the repair route
met the same DRT-1231 and routed clean on its second attempt, and the ECO
stage added the same buffer::

    repair route: no access point at u_estimator.closed_cost_carry\[0\]\[1\]$_DFFE_PP_/SE
    repair route: wires of 4 signal nets taken off, to be routed in a new session
    detailed route: 0 markers left
    eco: 12 slew and capacitance misses on the extracted routing
    eco: route attempt 1, 0 markers

Its Liberty models came out equal to k20's, committed in ``9db593c``. In
the same clone at that commit, ``make signoff`` ran our own reports, all of
which passed, and stopped at the sign-off command, which takes ``--release``
and ``--record`` only in runs of their own. ``signoff run signoff/bsu.toml
--record`` then gave::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, antenna, levels, record

and the rules report read::

    reserved M7 tracks: 10705 M7 shapes, 0 on reserved tracks
    clock trunk and branch nets: 479, 0 wire pieces off M5/M6 (0.0 um)
    clock leaf nets: 989, 0 wire pieces above M4 (0.0 um)
    padding: 219 listed masters, 14202 listed instances, 0 without a free site on each side
    rules report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r17
   * - Setup at SS, func and shift
     - +26.7 ps, +324.3 ps
     - +28.9 ps, +324.6 ps
   * - Hold at SS and FF
     - +46.7 ps, +17.2 ps
     - +47.2 ps, +16.4 ps
   * - Worst slew and capacitance
     - 306.0 ps at FF, 16.2 fF
     - 312.7 ps at FF (320 ps allowed), 17.1 fF (23.04 fF allowed)
   * - Port skew of ``clk_core`` at SS
     - 18.3 ps
     - 18.9 ps
   * - Static drop at SS
     - VDD 1.04%, VSS 1.03%
     - VDD 1.04%, VSS 1.03%
   * - DRC deck
     - 0 judged; 63,158 stock markers
     - 0 judged in 149 sampled windows; 63,119 markers in 17 rules that
       stock blocks break too
   * - Power on the workload
     - 154.2 mW
     - 154.2 mW
   * - Clock report at SS (``clk_core``)
     - 255.5 to 304.8 ps, skew 49.3 ps
     - 255.3 to 304.3 ps, skew 49.0 ps
   * - Clock report at FF (``clk_core``)
     - 171.9 to 206.9 ps, skew 35.0 ps
     - 172.1 to 206.4 ps, skew 34.3 ps
   * - Clock pieces off their layers
     - 8 trunk (13.4 um), 0 leaf
     - 0 trunk, 0 leaf
   * - Wire length
     - 469,487 um
     - 469,369 um
   * - Placed cells, SLVT share, utilization
     - 77,988, 1.79%, 55.35%
     - 77,989, 1.79%, 55.35%

``signoff run signoff/bsu.toml --release`` then ran on the same build,
with the record just committed (``68f33ae``), and passed the release
faults, among them the planted trunk wire on M3, and the record::

    PASS  faults       7 of 7 items passed, 110 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsu: 31 passed; not applicable: frozen, antenna, levels

The route stages took 394 s (trunk), 415 s (leaf), 1,697 s (signal, 27.7 GB
peak) and 361 s and 698 s (the repair's two attempts) at 8 threads, against about
1,300 s for r14's single detailed route.



