Timing ECO without a full reroute
=================================

The timing ECO stage (``flow/eco.tcl``) reads the routed database
``5_2_route``, times it on extracted parasitics at SS and FF, and writes
``5_3_eco``. When it repairs, it takes every signal wire off and routes the
block globally and in detail again. Each such route moved setup at SS by up
to 19 ps and hold at FF by up to 12 ps (run r3), so the 15 ps margins that
repair had bought were spent again by the route that followed it.

Runs e1 to e3 tried a version of the stage that keeps the routing of every
net that repair does not touch. The global-route guides stay in the routed
database, so it opened an incremental global route on them, repaired on the
extracted parasitics, legalized only new and resized cells (every other cell
locked for ``detailed_placement``), took the wires off the nets whose cells
or pins changed, closed the incremental global route and ran the detailed
router on what was left open. The routed database was extracted by a second
OpenROAD session, because extraction drops the router's patch shapes from the
session that saves. Its route did not close (below), so that version is not
the flow's stage, which still reroutes the block. The flow now repairs to
margins at global route instead, so that the routed block needs no ECO (run
r6).

Runs e1 to e3
-------------

Each run is the new stage on the routed database of run r5 (the flow of
``ccf5325``), copied with its SPEF into a separate build folder and started
as make starts it (``openroad -no_init -exit flow/eco.tcl``). Timing is mode
func with ``scan_en`` and ``scan_mode`` free, as in the repair. Run e1
repaired hold without a setup margin, which pulled setup at SS from
+17.6 ps down to +2.8 ps, and was stopped during its route. Hold repair now
keeps 15 ps of setup too. Run e2 stopped on a wrong report path after its
route. Run e3 is the last version tried.

.. list-table::
   :header-rows: 1

   * - Point (run e3)
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Slew over 320 ps
   * - Routed, extracted, before the ECO
     - +5.7
     - +5.5
     - -3.8 (TNS -14.2)
     - 11 pins
   * - After repair, extracted and estimated
     - +16.5
     - +25.3
     - +15.0
     - 0
   * - After the ECO's route, extracted
     - not reached
     - not reached
     - not reached
     - not reached

Repair took 4 buffers and 1 resize for slew, 4 threshold swaps for setup
and the hold buffers. ``detailed_placement`` legalized 2,666 cells with every
other cell locked, and the router then saw 74,429 nets, 2,661 more than in
r5's route. 5,322 nets had new pins or cells, and 2,661 of them had wires to
take off. Runs e2 and e3 went the same way from there (e3 shown)::

    [INFO DRT-0199]   Number of violations = 2681.
    [INFO DRT-0199]   Number of violations = 139.
    [ERROR DRT-1231] Pin u_estimator.open_cost_sum\[1\]\[35\]$_SDFFCE_PN0P_/D does not have access point
    eco: no access at u_estimator.open_cost_sum\[1\]\[35\]$_SDFFCE_PN0P_/D, wires of 66 nets around it taken off
    [INFO DRT-0199]   Number of violations = 2907.
    [INFO DRT-0199]   Number of violations = 252.
    [INFO DRT-0199]   Number of violations = 198.
    [INFO DRT-0199]   Number of violations = 110.
    [INFO DRT-0199]   Number of violations = 108.
    eco: route attempt 2, 108 markers
    eco: wires of 95 nets at markers taken off

The 108 markers (M2 shorts 27, M2 end-of-line keep-out 42, M2 end-of-line 6,
M3 spacing 18, V5 cut spacing 4, V2 short 1) stay through every later
iteration, 60 of them in run e2, and they come back unchanged after the 95
nets named in them are routed again. The router's report names two
signal nets, or a signal net and VDD or VSS, at each marker (for example
``_02990_`` and ``net2227`` 8 nm apart on M2 at (83.87, 81.61)), and the
router rebuilds the same shapes each time, so the conflict most likely lies
in the pin access next to the new cells rather than in the old wires. Giving
every new cell a site of padding in the ECO's legalization is the next thing
to try.

Each call of the router spends about 4 minutes on its first iteration,
however few nets are open, so an attempt costs about 8 minutes. Run e3 took
47.8 minutes and 16.5 GB at its peak (the router), five route attempts
included, and stopped with::

    Error: eco.tcl, 263 eco: detailed route failed after 5 attempts: , 108 markers

Open
----

* The route of the incremental version does not close on r5, so it stopped
  with an error and wrote no ``5_3_eco``; setup and hold after the ECO's route,
  its marker count and a comparison with the full reroute (about 29
  minutes and 16.5 GB, setup moved by up to 19 ps) are not measured.
* 2,682 endpoints are under the 15 ps hold margin at FF, the worst of them
  scan inputs, and the repair adds about 2,660 cells, which makes the ECO
  large. The scan paths are timed with ``scan_en`` free, as in every
  earlier repair.

Slew after run r4
-----------------

The sign-off command's electrical check on run r4 found 48 pins at SS and
57 at FF over Liberty's 320 ps maximum transition. We read r4's final
database with its own SPEF (``6_final.spef``) in OpenROAD and got the same
slews (344.6 ps at ``u_estimator.g12030/C`` at SS), so the flow's extraction
sees them too. They sit on five nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Fanout
     - Routed length (um)
     - Pins over at SS / FF
     - Worst slew at SS / FF (ps)
   * - ``net1993``
     - ``place2010`` (BUFx10)
     - 96
     - 80.9
     - 32 / 44
     - 344.6 / 369.8
   * - ``net3165``
     - ``place3182`` (BUFx10)
     - 71
     - 104.6
     - 0 / 13
     - under 320 / 331.4
   * - ``_52878_``
     - ``u_seg_store.read1_source[0][4]`` (SDFHx1)
     - 18
     - 69.5
     - 15 / 0
     - 329.0 / under 320
   * - ``net3545``
     - ``input3562`` (BUFx2, an input-port buffer)
     - 1
     - 171.2
     - 1 / 0
     - 339.0 / under 320

``net3545`` runs from a south-edge input buffer to the scan input of
``u_estimator.total_count[8]``. Note that FF is the worse corner on the two
buffer trees, because the loads' pin capacitance at FF is higher (69 fF in
all on ``net1993``, against 51 fF at SS).

The ``place*`` buffers are made by ``repair_design`` at placement and the
port buffer by ``buffer_ports``, both on placement estimates. After that the
flow ran ``repair_design`` only at the clock tree, again on placement
estimates.
Neither the global route step nor the old ECO stage checked slew on routed
wires, and r4's ECO rerouted the whole block and then ran ``repair_timing``
alone. On r5's routed database the same check finds 11 pins over, at
``place3127``, ``place3128`` and the segment store, up to 328.3 ps.

The incremental version ran ``repair_design -slew_margin 10 -cap_margin 10``
on the extracted parasitics ahead of timing repair. On r5 that took 4
buffers and 1 resize and left no pin over at either corner on the estimate.
The cause lies earlier, though, so the global route step now runs
``repair_design`` with the same margins on its routed estimate before timing
repair, and the nets come to the detailed route already within the limit.
