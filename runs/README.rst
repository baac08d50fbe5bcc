Runs
====

Each row is one run of the flow or of a timing study that decided something.
Timing is setup at SS in mode func with the specification's uncertainty and
5% derates. Before the clock tree the clocks are ideal. Hold is at SS with
ideal clocks until the tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - p1, 8 lanes, stock adder map
     - 834ebc3
     - floorplan
     - -516
     - -108,654
     -
     -
     -
     - 66,723
     - 51.6%
     - Adder mapping
   * - p2, 8 lanes, Kogge-Stone and Booth
     - 0b8d6d4
     - detailed placement
     - -4.2
     - -30.8
     -
     -
     -
     - 68,591
     - 53.1%
     - Adder mapping
   * - s1, 6 lanes, unplaced STA
     - f32c28d
     - synthesis
     - -121.9
     - -2,107
     -
     -
     -
     - 63,000
     -
     - Estimator timing before placement
   * - s2, 6 lanes, estimator in carry-save form
     - 8c1ccdb
     - synthesis
     - -7.2
     - -10.9
     -
     -
     -
     - 65,000
     -
     - Estimator timing before placement
   * - p3, 6 lanes
     - 8c1ccdb
     - detailed placement
     - +23.4
     - 0
     - +10.2
     -
     -
     - 63,873
     - 53.1%
     - First placement at 6 lanes
   * - p4, one shared tie cell
     - 43ec91a
     - detailed placement
     - +20.4
     - 0
     - +7.3
     -
     -
     - 63,263
     - 53.0%
     - First placement at 6 lanes
   * - r1, first clock tree and global route
     - 8c1ccdb
     - global route
     - -185.7
     - -22,476
     - +10.2 (SS), +8.8 (FF)
     - 337 (296 on M6)
     -
     -
     -
     - First clock tree
   * - r2, first routed pass on p2
     - 0b8d6d4
     - GDS and views
     - -149.4
     - -14,969
     - +14.3 (SS), -8.2 (FF)
     - 393 at global route
     - 0 (router)
     - 76,907
     - 54.7%
     - First routed pass
   * - p5, short gate enables, release output gate
     - 6ac95b1
     - detailed placement
     - +18.2
     - 0
     - +10.1
     -
     -
     - 63,881
     - 53.1%
     - First placement at 6 lanes
   * - p6, 16 um table channels, table straps
     - 6ac95b1
     - detailed placement
     - -2.1
     - -2.1
     -
     -
     -
     - 63,430
     - 53.0%
     - First sign-off run
   * - c1 to c7, clock tree variants on p6
     - 6ac95b1
     - clock tree
     - -93.6 to -240.1 before repair
     -
     -
     -
     -
     -
     -
     - Clock tree study
   * - r3, make signoff from a clean clone
     - 6ac95b1
     - sign-off verdict (FAIL)
     - -11.9
     - -74.3
     - +9.7 (SS), +2.9 (FF)
     - 0
     - 0 (router); 31,474 at sign-off, from patches lost to extraction
     - 70,384
     - 54.4%
     - First sign-off run
   * - r4, r3 resumed at the ECO stage of 9fc5e60
     - 6ac95b1
     - sign-off verdict (FAIL)
     - +4.7
     - 0
     - +26.7 (SS), +2.6 (FF)
     - 0
     - 0 (router); 618 grid markers in the DRC deck
     - 73,623
     - 54.6%
     - Sign-off run after the ECO fixes
   * - p7, table straps stacked to M8, tie cells at placement
     - 6ac95b1
     - detailed placement
     - -2.1
     - -2.1
     -
     -
     -
     - 64,075
     - 53.1%
     - Sign-off run after the ECO fixes
   * - r5, p7 routed, power and ir checks only
     - 6ac95b1
     - detailed route; ECO stopped unfinished
     - +5.7 (extracted)
     - 0
     - +5.5 (SS), -3.8 (FF), extracted, before the ECO
     - 0
     - 0 (router)
     -
     -
     - Sign-off run after the ECO fixes
   * - g1, grid rebuilt on r5's databases, power, ir and drc checks only
     - 6ac95b1
     - power grid
     -
     -
     -
     -
     - 0 judged markers (grid-only layout)
     -
     -
     - Power grid for the literal tables
   * - t1 to t15, own clock tree on placed databases, stopped after the tree
     - 6ac95b1
     - clock tree
     - -18.7 (t15, before repair)
     - -84.7
     -
     -
     -
     -
     -
     - Clock tree design
   * - e1 to e3, incremental ECO on r5's routing
     - 6ac95b1
     - ECO route, not closed
     - +16.5 (estimate after repair)
     - 0
     - +25.3 (SS), +15.0 (FF), estimate after repair
     -
     - 108 router markers left
     - r5 and about 2,660 hold cells
     -
     - Timing ECO without a full reroute
   * - r6a, own tree routed, global-route margins of 5 ps setup and 10 ps hold
     - 6ac95b1
     - detailed route
     - +5.1 (extracted)
     - 0
     - +23.5 (SS), +0.7 (FF), extracted
     - 0
     - 0 (router)
     -
     -
     - Clock tree design
   * - r7, make signoff from a clean clone of 29379de
     - 6ac95b1
     - sign-off verdict (FAIL)
     - +19.2
     - 0
     - +29.7 (SS), +2.6 (FF)
     - 0
     - 0 (router); 0 judged in the DRC deck
     - 77,570
     - 55.3%
     - Sign-off run on the own clock tree
   * - r8, make signoff from a clean clone of 3f5cf73 (ECO slew margins)
     - 6ac95b1
     - sign-off verdict (FAIL)
     - +7.6
     - 0
     - +30.6 (SS), +2.6 (FF)
     - 0
     - 0 (router); 0 judged in the DRC deck
     - 77,574
     - 55.3%
     - Sign-off run on the own clock tree
   * - r9, scan order and test-enable buffers, in the build folder from 3_place
     - 6ac95b1
     - GDS; a part of the sign-off run
     - +28.2 (extracted)
     - 0
     - +44.8 (SS), +8.8 (FF), extracted, after an ECO over every net
     - 0
     - 0 (router)
     -
     -
     - Scan order, clock guides and the ECO on kept routing
   * - k1 to k3, trunk and branch nets of r9 routed alone, guides edited
     - 6ac95b1
     - detailed route of the clock nets
     -
     -
     -
     -
     - 116, 74 and 32 clock pieces off M5 and M6
     -
     -
     - Scan order, clock guides and the ECO on kept routing
   * - k4, as k3 on r11's global route, M5 and M6 straps taken out
     - 6ac95b1
     - detailed route of the clock nets
     -
     -
     -
     -
     - 12 clock pieces off M5 and M6
     -
     -
     - Scan order, clock guides and the ECO on kept routing
   * - k5, tree cells moved clear of the straps, clock nets routed alone
     - 6ac95b1
     - detailed route of the clock nets
     - +2.7 (tree stage)
     - 0
     - +37.1 (SS), +12.2 (FF), tree stage
     -
     - 25 clock pieces off M5 and M6
     -
     -
     - Scan order, clock guides and the ECO on kept routing
   * - e4, incremental ECO on r9's routing
     - 6ac95b1
     - ECO route, fell back to the whole block, stopped
     - +24.7 (estimate after repair)
     - 0
     - +44.9 (SS), +16.3 (FF), estimate after repair
     -
     - DRT-1231 twice, then 233 markers
     - r9 and 3 hold cells
     -
     - Scan order, clock guides and the ECO on kept routing
   * - r10, clock guides and 25 ps of hold at global route, from 5_1_grt
     - 6ac95b1
     - GDS
     - +26.7 (extracted)
     - 0
     - +48.6 (SS), +13.5 (FF), extracted, no ECO needed
     - 0
     - 0 (router)
     -
     -
     - Scan order, clock guides and the ECO on kept routing
   * - r11, r10 with leaf guides lowered, from 5_1_grt
     - 6ac95b1
     - GDS and views
     - +28.5 (extracted)
     - 0
     - +47.5 (SS), +13.6 (FF), extracted, no ECO needed
     - 0
     - 0 (router)
     - 77,798
     - 55.3%
     - Scan order, clock guides and the ECO on kept routing
   * - r12, make signoff from a clean clone of 6fb7fed, signoff run --release, make signoff SIGNOFF_FLAGS=--record
     - 6ac95b1
     - sign-off verdict (PASS; release run FAIL on one planted fault)
     - +28.5
     - 0
     - +47.5 (SS), +13.6 (FF)
     - 0
     - 0 (router); 0 judged in the DRC deck
     - 77,798
     - 55.3%
     - Scan order, clock guides and the ECO on kept routing
   * - k6, tree cells clear of the straps and 3 um from the pins of their net, clock nets routed alone
     - 6ac95b1
     - detailed route of the clock nets
     - +2.7 (tree stage), +18.9 (global route)
     - 0
     - +12.2 (FF) at the tree stage, +24.6 (FF) at global route
     - 0
     - 10 clock pieces off M5 and M6
     -
     -
     - Tree cell spacing
   * - k7, as k6 and 1 um from the pins of other trunk nets, clock nets routed alone
     - 6ac95b1
     - detailed route of the clock nets
     - +19.6 (global route)
     - 0
     - +25.0 (FF) at global route
     - 0
     - 10 clock pieces off M5 and M6
     -
     -
     - Tree cell spacing
   * - r13, make signoff from a clean clone of 3371273
     - 6ac95b1
     - ECO stage, stopped
     - +26.8 (extracted, before the ECO)
     - 0
     - +45.9 (SS), +16.4 (FF), extracted, before the ECO
     - 0
     - 0 (router); 8 clock pieces off M5 and M6; ECO route DRT-1231 twice, then 17 markers
     -
     -
     - Tree cell spacing
   * - r14, make signoff SIGNOFF_FLAGS=--record from a clean clone of 6105b15, again at d9c027c with its models
     - 6ac95b1
     - sign-off verdict (PASS)
     - +26.7
     - 0
     - +46.7 (SS), +17.2 (FF), no ECO needed
     - 0
     - 0 (router); 0 judged in the DRC deck; 8 clock pieces off M5 and M6
     - 77,988
     - 55.4%
     - Tree cell spacing
   * - k8, r14's global route, clock nets routed alone, then the other nets beside them
     - 6ac95b1
     - second detailed route, stopped (DRT-0218)
     -
     -
     -
     -
     - 10 clock pieces off M5 and M6 after the first pass
     -
     -
     - Tree cell spacing
   * - k8b, k8's database after its first pass, every net, in a new session
     - 6ac95b1
     - detailed route, stopped by hand
     -
     -
     -
     -
     - no DRT-0218 (k8's came from a second route in one session)
     -
     -
     - Clock nets routed first
   * - k9, r14's global route, trunk and branch nets alone over M2 to M4 filled except at their pins
     - 6ac95b1
     - detailed route of the trunk nets
     -
     -
     -
     - 0
     - 0 (router); 1 trunk piece on M7
     -
     -
     - Clock nets routed first
   * - k10, as k9 with M7 filled
     - 6ac95b1
     - detailed route of the trunk nets
     -
     -
     -
     - 0
     - 0 (router); no trunk piece
     -
     -
     - Clock nets routed first
   * - k11 to k14, other nets with the trunk wiring held as special wires
     - 6ac95b1
     - detailed route; k11 to k13 crashed writing access points, k14 with stored ones removed did not
     -
     -
     -
     -
     - 0 (router)
     -
     -
     - Clock nets routed first
   * - r15, make signoff SIGNOFF_FLAGS=--record from a clean clone of 0e1778b
     - 6ac95b1
     - sign-off verdict (FAIL)
     - +28.6
     - 0
     - +47.0 (SS), +16.5 (FF), no ECO needed
     - 0
     - 0 (router); sign-off route check 113 and DRC deck 27 misses against held clock wires; no trunk piece, 1 leaf piece
     - 77,988
     - 55.1%
     - Clock nets routed first
   * - k15, r15's routed database routed again with every net ordinary
     - 6ac95b1
     - repair route
     -
     -
     -
     -
     - 42 markers found and cleared; no new clock piece
     -
     -
     - Clock nets routed first
   * - k16, r15's trunk route, leaf stage, signal route with all clock wiring held
     - 6ac95b1
     - signal route, stopped by hand
     -
     -
     -
     -
     - leaf stage 0; signal route 42 from the seventh iteration
     -
     -
     - Clock nets routed first
   * - r16, clean clone of 485dd3e
     - 6ac95b1
     - global route, then stopped
     -
     -
     -
     - 0
     -
     -
     -
     - Clock nets routed first
   * - k17, k16's leaf stage, then every other net with the clock wiring ordinary
     - 6ac95b1
     - detailed route
     -
     -
     -
     -
     - 0 (router); no trunk piece, 2 leaf pieces on M5
     -
     -
     - Clock nets routed first
   * - k18, k16's leaf stage, signal route with all clock wiring held, repair route
     - 6ac95b1
     - repair route, stopped (DRT-1231)
     -
     -
     -
     -
     - 38 markers after the signal route
     -
     -
     - Clock nets routed first
   * - k19, k18's repair route with stored access points removed
     - 6ac95b1
     - repair route, stopped (DRT-1231)
     -
     -
     -
     -
     -
     -
     -
     - Clock nets routed first
   * - k20, flow of c588d74 by hand from k18's signal route to the views
     - 6ac95b1
     - hand-off views
     -
     -
     -
     -
     - 0 (router); rules report PASS; ECO added 1 buffer
     -
     -
     - Clock nets routed first
   * - r17, clean clone of 2912b6e, on at c588d74; signoff run --record at 9db593c
     - 6ac95b1
     - sign-off verdict (PASS)
     - +28.9
     - 0
     - +47.2 (SS), +16.4 (FF); ECO added 1 buffer for a slew miss
     - 0
     - 0 (router); 0 judged in the DRC deck; no clock piece off its layers
     - 77,989
     - 55.4%
     - Clock nets routed first
   * - v1, flow of 4197319 on a copy of r17's build, from the ECO stage to the views
     - 6ac95b1
     - hand-off views and our own checks
     - +28.9
     - 0
     - +47.2 (SS), +16.4 (FF); ECO added 1 buffer, as r17
     - 0
     - DEF equal to r17's; GDS equal to r17's but for its time records
     - 77,989
     - 55.4%
     - Hand-off views of release 1.0.1
   * - r18, clean clone of e274d0c; make signoff with --record, then signoff run --release
     - 6ac95b1
     - sign-off verdict (PASS)
     - +28.9
     - 0
     - +47.2 (SS), +16.4 (FF); ECO added 1 buffer, as r17
     - 0
     - 0 (router); 0 judged in the DRC deck; no clock piece off its layers; DEF equal to r17's
     - 77,989
     - 55.4%
     - Hand-off views of release 1.0.1

   * - d0, 48 spare clusters of 25 on the unlegalised global placement (scratch)
     - 6ac95b1
     - global placement (stopped)
     -
     -
     -
     -
     -
     -
     -
     - Spare cells and decap of release 1.1
   * - d1, 60 clusters, spare flops held (scratch)
     - 6ac95b1
     - detailed placement (stopped, RSZ-3006)
     -
     -
     -
     -
     -
     -
     -
     - Spare cells and decap of release 1.1
   * - d2, 72 clusters of 18, decap after global route (scratch)
     - 6ac95b1
     - global route
     - +20.0
     - 0
     - +33.9 (SS), +24.3 (FF)
     - 0
     -
     -
     -
     - Spare cells and decap of release 1.1
   * - r19, clean clone of fda4285
     - 6ac95b1
     - detailed placement (stopped, DPL-0033)
     -
     -
     -
     -
     -
     -
     -
     - Spare cells and decap of release 1.1
   * - r20, clean clone of 4bd57c2
     - 6ac95b1
     - detailed placement (stopped by hand)
     -
     -
     -
     -
     -
     -
     -
     - Spare cells and decap of release 1.1
   * - r21, clean clone of 8da16d5, views redone at fc8bf8c; make signoff with --record at ac7d1ec
     - 6ac95b1
     - sign-off verdict (PASS); rules report FAIL
     - +29.6
     - 0
     - +24.6 (SS), +13.3 (FF); ECO added 6 hold buffers
     - 0
     - 0 (router); 0 judged in the DRC deck; 1 leaf clock piece of 1.9 um above M4
     - 82,437
     - 55.9%
     - Spare cells and decap of release 1.1
   * - l1, r21's repaired database, the lifted leaf net routed again in a new session (scratch)
     - 6ac95b1
     - repair route
     -
     -
     -
     - 0
     - 0 (router); no leaf net above M4
     -
     -
     - Spare cells and decap of release 1.1
   * - r22, clean clone of d503b0f; sign-off command at ca6045d
     - d503b0f
     - GDS; views stopped in the model fit (``rst_cfg_n: 2 max check arcs``); sign-off verdict FAIL
     - +26.9
     - 0
     - +35.6 (SS), +12.2 (FF) in mode func; -139.5 in mode shift (``rst_cfg_n`` into ``clk_core``)
     - 0
     - 0 (router); 0 judged in the DRC deck; spare report FAIL, a trunk buffer 35.1 um from a cluster
     - 81,972
     - 55.6%
     - RTL repairs of the decision start and the resets
   * - r23, clean clone of ca6045d (stopped by hand in the trunk route once r22's spare report had failed)
     - d503b0f
     - trunk route
     -
     -
     -
     - 0
     -
     -
     -
     - RTL repairs of the decision start and the resets
   * - r24, clean clone of f70a0aa; views committed and the sign-off command run with --record at 35b6f78
     - d503b0f
     - sign-off verdict (PASS); every own check passes
     - +20.6
     - 0
     - +44.2 (SS), +15.0 (FF); ECO added 1 hold buffer
     - 0
     - 0 (router); 0 judged in the DRC deck; no clock piece off its layers
     - 82,176
     - 55.9%
     - RTL repairs of the decision start and the resets
