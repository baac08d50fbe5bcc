Power grid for the literal tables
=================================

Run g1 rebuilds the power grid of ``flow/pdn.tcl`` on copies of run r5's
databases and judges it with the sign-off command's ``power``, ``ir`` and
``drc`` checks. No flow stage ran again. Run r5 had read 3.42% of static drop
on VDD at lane 0's literal table, against the specification's 2% per rail,
and runs r3 and r4 had 521 M6.W.2 and 97 V7.M7.EN.1 markers on the grid's
M5 to M8 stacks.

Drop at the literal tables
--------------------------

The sign-off command's power check gives each literal table 8.04 mW on the
workload at SS, which is 12.8 mA at 0.63 V, and 64 mW for the cluster of
eight. It solves the grid with 0.463 ohm a square on M5, 0.401 on M8 and
M9, and 11.8, 8.2 and 8.2 ohm a cut on V5, V6 and V7, with the M9 pins as
ideal sources. An M5 strap 0.12 um wide is then 3.9 ohm/um, and a 1.6 um M8
strap 0.25 ohm/um.

On the grid of ``ccf5325`` a table had five straps of each net, and its M8
straps of one net were 10.8 um apart. Each M5 strap carries 2.6 mA spread
over the table's 28 um (q = 0.091 mA/um), and its last 6.5 to 7.3 um hang
beyond the nearest stack, which alone drops about 7 mV (q r L^2 / 2). Lane
0's west table also had its nearest VDD M9 pin 10 um east of its centre, and
r5's current map showed the M8 run from it as the larger part. VSS, whose
M9 strap lies over that table, read 1.56%.

The new grid shortens each of those runs:

* Tables: a strap every 0.512 um alternating between the nets, eight of
  each net per table, so q falls to 0.057 mA/um.
* M8: a VSS and a VDD strap (1.6 um, 1.0 um apart, as M8.S.8 requires for
  long edges) in every gap between M6 pairs, so each net has a strap every
  5.4 um and no M5 end hangs more than about 4 um.
* M9: the pins alternate every 2.688 um (1.6 um wide, 1.088 um apart), so
  every point of M8 lies within 2.7 um of a pin of its net. M8 and M9 carry
  no signals, so the density costs no routing.

For one table and one net the estimate is then 1.7 mV on the M5 ends,
1.5 mV in the stacks (40 stacks of 4.7 ohm, see below), 0.5 mV in the V4
cuts and 0.3 mV on M8, about 4 mV or 0.65%. The sign-off command reads
5.5 mV, since the logic around the tables shares the same M8 straps.

Stack geometry
--------------

The markers of r4 sit on the M5 to M8 stacks under M8 straps 1.6 um wide.
Read from r4's GDS at (147.80, 53.51), the stack's M6 pad is 54 nm wide and
1.536 um tall, and the deck allows 640 nm (M6.W.2). Its V7 array has 21 cuts
and its V6 array 20, while the M7 pad only encloses the V6 array by 11 nm,
so the end V7 cuts lie flush with M7 (V7.M7.EN.1). The grid of ``ccf5325``
builds the same stacks (``via6_7_120_1600_20_1`` and ``via7_8_120_1600_21_1``
in r5's database). The kit's deck over its whole grid-only layout (M4 and
up) marks M6.W.2 on all 2,514 of them. It marks no V7.M7.EN.1 there,
although the end V7 cuts are flush with M7 in the same way, so we take r4's
97 markers, all on a few M8 rows, as depending on the routed layout and
remove their cause rather than count them.

Both connections to M8 now take ``-max_rows 6``. Six rows give a 0.444 um
M6 pad and equal V6 and V7 arrays, with the M7 pad 11 nm beyond the end
cuts. Eight rows would give a legal 0.6 um pad, but where a core M5 strap
ends under an M8 strap (nine stacks south of the upper tables' halo) the
0.503 um overlap holds seven V7 rows and only six V6 rows, and the flush
V7 cut comes back. In g1's GDS::

    M6  (13.369,6.643;13.423,7.087)      pad 0.444 um tall
    M7  (13.38,6.643;13.412,7.087)
    V7  (13.38,6.654;13.412,6.686) ... (13.38,7.044;13.412,7.076)   six cuts

Six rows cost 0.35 mV against eight (VDD read 5.12 mV with eight rows).

What was run
------------

IR: run r5's routed database (before the ECO) was copied, its VDD and VSS
special wiring and pins removed, and the grid rebuilt by
``build_power_grid`` in an OpenROAD session with ``flow/session.tcl``. The
reserved-track blockages on M7 were taken off for pdngen and put back after
it, as the floorplan stage does. The copy then went through
``signoff run --only power,ir`` with a copy of ``signoff/bsu.toml`` whose
``files.odb`` points at it (output in ``build/so_ir``). New M5 straps may
cross signal wires in that copy, which the solver ignores.

DRC: the floorplan database of r5 went through the same rebuild, its
unplaced cells were removed, and it was streamed to GDS as
``flow/final.tcl`` does. ``signoff run --only drc`` ran on that layout with
``files.odb`` and ``files.gds`` pointing at it (output in ``build/so_drc``).
That check samples 149 of the die's 744 windows, so the kit's KLayout deck
also ran on the whole die, on a flat copy of the GDS that holds only M4 and
the layers above it, for this grid and for the grid of ``ccf5325``.

Reserved tracks: ``scripts/rules_report.tcl`` on the rebuilt routed copy.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r5 (grid of ccf5325)
     - g1
   * - Drop on VDD at SS
     - 3.419%, 21.5 mV at lane 0 table 0 (6.34, 16.08)
     - 0.868%, 5.47 mV at lane 0 table 0 (6.34, 16.08)
   * - Drop on VSS at SS
     - 1.557%, 9.81 mV at lane 3 table 0 (43.06, 54.96)
     - 0.819%, 5.16 mV at a clock buffer beside lane 3 (60.48, 67.50)
   * - Power on the workload
     - 155.45 mW
     - 155.46 mW
   * - M6.W.2 and V7.M7.EN.1, sign-off check
     - 521 and 97 (r4, 149 of 744 windows)
     - 0 and 0 (149 of 744 windows)
   * - M6.W.2 and V7.M7.EN.1, kit deck on the whole die
     - 2,514 and 0 (grid-only layout)
     - 0 and 0 (grid-only layout)
   * - M7 shapes on reserved tracks
     - 0 of 4,702 (r4)
     - 0 of 10,543

The items of g1's sign-off reports (``report.json``)::

    pass  drop/VDD   0.86778 % (at most 2), 5.47 mV at u_lit_hist.g_lane[0].u_lane.g_table[0].u_table.u_macro (6.34, 16.08)
    pass  drop/VSS   0.81857 % (at most 2), 5.16 mV at clkbuf_1_1__f_macro_clock_12 (60.48, 67.5)
    note: static, with ideal supplies: VDD over its 42 pin shapes on M9; VSS over its 42 pin shapes on M9
    pass  gds/wires  0 wires, vias or pins of the database are missing from the GDS
    pass  gds/cells  0 cells differ between the GDS and the database
    pass  deck       ran 258 rules
    note: 34552 markers lie in 4 rules that stock blocks break too, and are not judged

Both checks still fail, only on their pending rows, which now match
nothing. Everything else that the kit's deck marks on the new grid lies in
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which stock blocks break too.

The same deck on the rebuilt routed copy (M4 and up, whole die) also marks
no M6.W.2 and no V7.M7.EN.1. Its other markers (3,840 M6.AUX.3, 724 M6.S.1
and some M4 and M5 spacing) come from r5's signal wires, routed around the
old grid, that the new straps and pads now overlap, and say nothing about
the grid itself.

Not checked
-----------

No flow ran with this grid, so placement, routing and timing under the
denser table straps (M5 over a table goes from one strap in 0.768 um to one
in 0.512 um) are not measured, nor DRC and LVS on a routed layout. The drop
is on r5's routing, before the ECO stage.
