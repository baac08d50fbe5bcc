Scan order, clock guides and the ECO on kept routing
====================================================

Run r7 left three items open that all showed on its routed block: 14
test-enable pins of clock-gate clones over the slew limit, hold at FF 4.8 ps
before the ECO and 2.6 ps after it, and 131 clock pieces off M5 and M6.
Runs r9 to r11 took each at its cause. Every run here was made in the build
folder from the stage that changed, at 8 threads; k1 to k3 and e4 were made
on copies of r9's databases.

Test enables of gate clones
---------------------------

On r7's routed block (before its ECO) the pins over 320 ps were the SE pins
of the clones of ``u_estimator``'s gate, which the tree stage placed at the
centres of their registers, up to 75 um from the gate. They hung on the
``scan_en`` net that repair had buffered for the flops around the original
gate, as far tails::

    clock_gate_102/SE                     320.00  377.87  -57.87 (VIOLATED)

The global-route estimate of the same pin was 252.9 ps, which is why repair
with a 10% margin did not see it. The tree stage now gives each group of up
to eight clones within 30 um a buffer of its own on the test-enable net (94
buffers). On r9's and r10's extracted routing no pin is over its slew or
capacitance limit, and the sign-off command's electrical check on r9's
final block failed only on the pending row for the old pins.

Scan chains in tree order
-------------------------

The worst hold paths at FF of r7 were scan links between chain neighbours
under different tree branches, 65 ps of clock apart. The chains are
stitched at global placement, before the tree exists. The tree stage now
reorders each ``clk_core`` chain between its first and last flop in the
order of a walk down the tree (specification, section Clocks, resets and test).
On r9:

.. list-table::
   :header-rows: 1

   * - Chain
     - Links across leaf nets, before
     - After
     - Flop-to-flop length before (um)
     - After (um)
   * - 0
     - 1,087
     - 149
     - 6,353
     - 5,705
   * - 3
     - 1,219
     - 209
     - 5,896
     - 6,733
   * - 6
     - 1,212
     - 182
     - 7,516
     - 9,106

Two link buffers from placement repair were taken out. The tree stage's
hold repair then reached +12.3 ps at FF (r7: -0.3 ps, unable to repair
13,937 endpoints to its 25 ps margin), and the worst hold endpoints at FF
after the route are macro inputs and functional flops, not scan inputs.

Clock guides
------------

Runs k1 to k3 routed only the trunk and branch nets of r9's global route
(every other net set special with its guides taken off), so that congestion
could not be the cause:

.. list-table::
   :header-rows: 1

   * - Run
     - Guides
     - Trunk and branch pieces off M5 and M6
   * - k1
     - as the global router left them
     - 116 (424.6 um)
   * - k2
     - planar runs below M5 lifted to M5 and M6
     - 74 (199.4 um)
   * - k3
     - and twins beside the strap rows and columns
     - 32 (52.7 um)

So most pieces came from the guides. The global router left 70 planar
guides below M5 on 24 gate-level nets, the 10 um M4 run of
``clock_gate_net_41`` among them. Its M6 guides also ran in gcell rows that
a VDD and VSS pair of M6 straps fills (88.929 to 89.601 um against the row
from 88.92 to 89.49 um), where the detailed router found no track and went
to M4. The same holds for M5 guides in a column over an M5 pair (x = 190.4
um). ``flow/clock_guides.tcl`` edits the guides before the detailed route,
and lowers the few leaf guides above M4 to M3 and M4.

The 34 pieces left on r10 are 1.0 to 4.0 um long, each within 0.4 to 4.3 um
of a pin of its net: jogs on M2 to M4 from a tree cell's pin to the first
free M5 track, 24 of them in a strap row or within 0.3 um of a strap
column, and joins on M3 between clock pins of gates in adjacent rows.

Run k4 routed the trunk and branch nets of r11's global route alone with
the edited guides, as k3 did, but with every M5 and M6 strap shape taken
out of the copy, to see how much of the rest the straps cause. It left 12
pieces: two M4 runs of 14 and 21 um on ``clock_trunk_net_14`` and one of 7
um on ``clock_trunk_net_9``, and nine joins of 1.1 to 1.6 um on M2 and M3
between the pins of two tree cells of one net that stand side by side
(``clock_leaf_823`` and ``clock_leaf_826``, for example). So about two
thirds of what is left comes from pins under or beside the straps, and the
rest from sibling tree cells placed next to each other.

Run k5 tried the first half of that on a copy of the flow: after the tree,
every tree cell with a clock pin in an M6 strap row or within 0.2 um of an
M5 strap column moved by up to 0.86 um across and 0.81 um up or down to a
clear spot (819 cells), before legalization. The tree stage's figures stayed
within 1 ps of r11's (setup +2.7 ps at SS, hold +12.2 ps at FF), and
global route then left 35 planar runs to lift and 102 twins to add, against
70 and 302. Routed alone, the trunk and branch nets left 25 pieces (43.1
um) against k3's 32 (52.7 um). Most of the 25 are joins of 1.0 to 1.6 um
between clock pins of sibling gates and buffers less than 1 um apart, so
moving cells clear of the straps alone does not reach zero, and the step
is not in the flow. Keeping siblings apart is what is left to try; the
run record "Tree cell spacing" follows it.

Runs k1 to k5 and e4 were made with scratch scripts (the trunk-only route
sets every other net special and takes its guides off), which are not in
the repository, so only their figures are kept here.

ECO on kept routing
-------------------

r9's routed block had +9.9 ps of hold at FF, so its ECO ran. The version of
that run took every wire off and routed the block again on the kept guides:
repair reached +16.3 ps on the estimate, and the route took it to +8.8 ps
(the worst endpoint a store macro's ``we_in``, whose clock arrives 48 ps
after its launching flop's). The stage now keeps the routing of untouched
nets. On a copy of r9's routed block (run e4) it added 3 hold buffers and
changed 6 nets; the router then stopped on DRT-1231 at the SE pins of two
untouched flops (93 and 66 nets cleared around them), then left 233
markers, and the stage fell back to routing the whole block on its guides.
That route was stopped unfinished to free the machine for r11, so e4 has
no timing after its route. The fallback stays, and the margins before the route are set so that
the ECO is not needed: global route now repairs hold to 25 ps (10 ps of
hold at FF was lost in r9's detailed route, 15 ps in r7's).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
     - Slew misses
     - Clock pieces (trunk, leaf)
   * - r7, routed, before the ECO
     - 29379de
     - +7.4
     - +30.4 / +4.8
     - 14
     - 
   * - r7, final
     - 29379de
     - +19.2
     - +29.7 / +2.6
     - 5
     - 108, 0
   * - r9, routed
     - scan order, SE buffers, 20 ps at global route
     - +24.7
     - +35.5 / +9.9
     - 0
     - 
   * - r9, final (ECO over every net)
     - as r9
     - +28.2
     - +44.8 / +8.8
     - 0
     - 121, 6
   * - r10, routed (no ECO needed)
     - and clock guides, hold to 25 ps
     - +26.7
     - +48.6 / +13.5
     - 0
     - 34, 3

Figures of the routed and final blocks are from the flow's extraction
(``report_corners``) and the rules report as it stands at ``27ebc54``, which
counts a net beside a dummy load as a leaf; r7's 131 pieces were 108 on that
count.

A subset of the sign-off command ran on r9's final block (structure,
placement, crossings, gate-level bench, LVS, electrical, parasitics,
corners, slack, clocks): all passed but electrical, which failed only
because its pending row had nothing left under it. The run was stopped in
its routing check to free memory for r10. r9's ECO is not the flow's any
more, and none of r9's views were kept.

Run r12
-------

Run r12 is a clean clone of ``6fb7fed`` (the flow of r11, with r11's
Liberty models in ``views/``). ``make signoff SIGNOFF_FLAGS="--release
--record"`` built every stage, gave r11's routed database bit for bit (the
same ``5_2_route.odb``), needed no ECO, and ran our own reports, but its
sign-off step stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the command was run twice more on that build, ``--record`` and
``--release`` each in a run of its own, and then ``make signoff
SIGNOFF_FLAGS=--record`` once more in the same clone, which redid only the
ECO stage's check, the sign-off command and our own reports, and wrote the
same record::

    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF FAIL bsu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
    SIGNOFF PASS bsu: 30 passed; not applicable: frozen, antenna, levels, record

The release run failed only on the planted fault ``clock_trunk_on_m3``: its
command, ``make rules-clock-layers``, fails on the clean block too, so the
fault can't be told apart while the clock layers are open.

.. list-table::
   :header-rows: 1

   * - Figure (r12)
     - Value
   * - Setup at SS, func and shift
     - +28.5 ps, +321.6 ps (a counter carry chain in ``u_regs``)
   * - Hold at SS and FF
     - +47.5 ps, +13.6 ps (a scan link into ``u_seq_buffer``)
   * - Worst slew and capacitance
     - 319.1 ps at FF (limit 320), 16.9 fF (limit 23.0)
   * - Port skew of ``clk_core`` at SS
     - 18.6 ps
   * - Static drop at SS
     - VDD 1.02%, VSS 1.06%
   * - Clock insertion and skew at SS (our clock report)
     - 257.5 to 305.3 ps, 47.8 ps
   * - Clock pieces off their layers (rules report)
     - 34 trunk (53.8 um), 4 leaf (5.5 um)
   * - Placed cells, SLVT share, utilization
     - 77,798, 1.86%, 55.3%

A weakness of the flow showed in r12's logs: when the ECO stage has
nothing to repair it copies the routed database, and the copy keeps the
routed database's date, so every later call of make runs the ECO stage's
check again (about 90 s). The content, and so every later stage, stays the
same. Since ``6105b15`` the target is touched after the stage (run record
"Tree cell spacing").

Our own reset check, scan flush through the reordered chains, clock report
(both modes and corners), design figures and abstract check passed; the
rules report passed reserved tracks (0 of 10,606 M7 shapes) and padding and
failed on the clock layers. ``runs/signoff.csv`` is r12's record.

The worst setup path at SS is the carry chain of an event counter in
``u_regs`` (from the sign-off command's ``timing/func/SS/setup.rpt``,
clock-tree stages left out)::

    u_regs.counter[65]$_SDFF_PP0_/CLK       0.2859
    u_regs.counter[65]$_SDFF_PP0_/QN        0.3527
    u_regs.g1227 ... g1242 (16 OR gates)    1.0678
    u_regs.counter[95]$_SDFF_PP0_/D         1.1102  data arrival
    u_regs.counter[95]$_SDFF_PP0_/CLK       1.1549  (909 ps later)
                                            1.1387  data required
                                            0.0285  slack (MET)

The worst ``clk_core`` hold path at FF is a scan link between two gate
groups of ``u_seq_buffer``, clocked 40 ps apart (``timing/func/FF/hold.rpt``)::

    u_seq_buffer.g_channel[1].we_q$_DFF_P_/CLK        0.1593
    u_seq_buffer.g_channel[1].we_q$_DFF_P_/QN         0.2038
    u_seq_buffer.g_channel[0].wdata_q[70]$_DFF_P_/SI  0.2079  data arrival
    u_seq_buffer.g_channel[0].wdata_q[70]$_DFF_P_/CLK 0.1994
                                                      0.1944  data required
                                                      0.0136  slack (MET)
