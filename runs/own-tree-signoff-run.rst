Sign-off run on the own clock tree (r7)
=======================================

Run r7 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
``29379de``, with an empty build folder. Against run r4 it has the grid of
run g1, the own ``clk_core`` tree of the run record "Clock tree design",
slew, setup and hold margins at global route and a 25 ps hold margin at the
tree. Synthesis gave the same 65,030 cells as before, since the RTL is still
``6ac95b1``.

The flow's figures at each stage, mode func with the scan controls free:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - Global route, after repair (estimate)
     - +15.1
     - +40.5
     - +20.1
   * - Detailed route, extracted
     - +7.4
     - +30.4
     - +4.8
   * - ECO, after repair (estimate over the extracted routing)
     - +15.3
     - +30.4
     - +15.4
   * - ECO, routed again and extracted (sign-off)
     - +19.2
     - +29.7
     - +2.6

Detailed routing took 7.7 ps of setup and 15.3 ps of hold at FF off the
global-route estimate, more than on run r6a (0.1 and 9.3 ps), so the ECO
stage repaired to 15 ps and routed the whole block again, which took 24.6
minutes at 17.7 GB. That route gave back setup and took hold at FF down to
2.6 ps. The worst hold path at FF is a scan path between two chain
neighbours on different branches of the tree, clocked 65 ps apart::

    u_seq_buffer.bank_nseg[9]$_DFF_P_/CLK   0.1520  (clock_gate_7, clock_leaf_20)
    hold5000/Y (HB4xp67_ASAP7_75t_R)        0.2282
    u_intake.seg_last[4][3]$_DFFE_PP_/SI    0.2284  data arrival
    u_intake.seg_last[4][3]$_DFFE_PP_/CLK   0.2174  (clock_free_55, clock_leaf_943)
                                            0.0026  slack (MET)

The worst setup path at SS again runs from ``u_intake.drain_word[3]``
through a hold buffer (HB4xp67, 129 ps) that also serves two other loads,
and through the 128-load select of ``u_seg_store.g272`` (two BUFx6f stages
of 74 and 55 loads) into ``u_seg_store.u_bank0_macro2``'s ``wd_in[4]``, whose
clock arrives at 235.8 ps against the launching register's 275.7 ps::

    u_intake.drain_word[3]$_DFF_P_/CLK      0.2757
    hold9116/Y (HB4xp67_ASAP7_75t_R)        0.4925
    u_seg_store.g272/Y (AO31x2_ASAP7_75t_SL) 0.7690
    place1790/Y (BUFx6f_ASAP7_75t_SL, 74)   0.8358
    place1789/Y (BUFx6f_ASAP7_75t_SL, 55)   0.9253
    u_seg_store.u_bank0_macro2.u_macro/wd_in[4]  1.0524  data arrival
                                            1.0716  data required
                                            0.0192  slack (MET)

The sign-off command's verdict::

    SIGNOFF FAIL bsu (not signed off): 26 passed; failed: ir, drc, rebuilt;
    open: electrical; not applicable: frozen, antenna, levels, record

``ir`` and ``drc`` failed only on their pending rows, under which nothing
failed any more: static drop is 1.02% on VDD (6.45 mV) and 1.05% on VSS
(6.61 mV), both at the clock buffer of a literal table, and the deck judged
no marker in its 149 windows (62,767 markers in 16 rules that stock blocks
break too are not judged). ``rebuilt`` compared the committed views of run
r4 with r7's, and only the pin order was equal. ``electrical`` found five
pins over Liberty's 320 ps slew, the test enables of clock-gate clones on one
net of 84 loads (``net4244``, a BUFx24 over 69 um by 32 um), up to 364 ps at
FF; the ECO stage had repaired slew there without a margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r7
   * - Setup at SS / hold at SS / hold at FF (ps)
     - +4.7 / +26.7 / +2.6
     - +19.2 / +29.7 / +2.6
   * - ``clk_core`` insertion at SS (ps)
     - 312.2 to 394.5
     - 253.9 to 310.8
   * - ``clk_core`` skew at SS (ps)
     - 82.3
     - 56.9
   * - Port skew (ps)
     - 46.8
     - 28.2
   * - Static IR drop, VDD / VSS
     - 7.50% / 7.40%
     - 1.02% / 1.05%
   * - DRC markers judged
     - 618
     - 0
   * - Pins over the slew limit at SS
     - 48
     - 5
   * - Clock wiring off M5 and M6 (pieces)
     - 2,838
     - 131 (335.0 um)
   * - Placed cells / utilization
     - 73,623 / 54.6%
     - 77,570 / 55.3%
   * - SLVT share
     - 2.7%
     - 1.8%
   * - Power on the workload
     - 155.5 mW
     - 154.2 mW

Our own scripts on the same database: the clock report passed in both modes
at SS and FF (``clk_core`` 169.8 to 222.4 ps, skew 52.5 ps at FF), the
design figures, the abstract check in all four orientations, the four-state
reset check and the scan flush through all eight chains passed. The rules
report passed the reserved M7 tracks (0 of 10,645 M7 shapes) and padding
(14,202 instances) and failed on the clock layers, 131 pieces on the 493
trunk and branch nets; no leaf piece lies above M4.

Open after r7: the clock layers (run record "Clock tree design"), hold at
FF 2.6 ps against the 10 ps left for flat timing at the top, the five slew
pins (see run r8 below), and the views,
which are r7's from the next commit on.

Run r8
------

Run r8 is the same command in a clean clone of ``3f5cf73``, whose ECO stage
repaired slew with 10% margins. Every stage up to the routed database gave
r7's figures to the picosecond. The ECO again repaired and routed the whole
block, and the second route came out differently: setup +7.6 ps at SS,
hold +30.6 ps at SS and +2.6 ps at FF, and 41 pins at SS (45 at FF) over the
slew limit, up to 431.4 ps at FF, on the same clone test-enable net::

    SIGNOFF FAIL bsu (not signed off): 28 passed; failed: rebuilt; open: electrical;
    not applicable: frozen, antenna, levels, record

``rebuilt`` failed because the committed views were r7's. The rules report
read 128 trunk and branch pieces off M5 and M6 and one leaf piece of 1.08 um
on M5, and the clock report passed (253.7 to 311.0 ps, skew 57.4 ps at SS).
The margins were taken out again, since they are applied on the new global
route and not on the route that follows, so the flow is r7's and its views
are the committed ones. The slew on those test enables needs a fix in the
tree's cloning or a repair on the routed net.
