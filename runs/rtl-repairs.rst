RTL repairs of the decision start and the resets
================================================

Three faults in the RTL of release 1.1's candidate were mended in one
change (``d503b0f``) and laid out once, in run r22, a clean clone built from
the changed RTL. This record gives each cause and fix, what the bench and
our checks showed before and after, and the layout's figures.

Decision start before the close
-------------------------------

The intake started a super-block's decision at the end of its last drain.
The drains follow the close in the head stage, which runs ahead of the write
stage, and the write stage holds the super-block's last record, and with it
``sb_close``, until ``fill_ready`` rises. With every sequence-buffer bank busy
(a release held by ``ec_ready``, or the release of a full super-block), a
short super-block was priced and decided before its close. The sequence
buffer moves ``decide_ptr`` on every ``dec_done``, so it marked a bank still
in RELEASE, and the short super-block's own bank never got a decision.

The decision start now waits for the close as well: the intake counts the
closes that wait for their decision, and a super-block's last drain waits
while the one before it still waits for its start, since one register holds
the pending decision.

While mending it we found that the registers' close-time queue, which gives
DECISION_CYCLES, had two entries. Every closed super-block holds a
sequence-buffer bank until its decision, so three can wait: with a full
super-block deciding, two one-sequence streams behind it close, and the
third close overwrote the first's time. The queue now has three entries.

Stale request after both resets
-------------------------------

The core started an access whenever the synchronized request was high, its
own reset was low and no acknowledge was pending. The request, its holds and
the handshake flops have no reset, so once the core reset ended, only the
request synchronizer kept a stale request from being performed. With both
resets at their minimum lengths and the first ``clk_cfg`` edge late, the core
reset ended before the configuration side had cleared the request and the
low level had crossed, and the core wrote the stale holds (CONTROL = 5:
Deflate, with the parity inject armed).

The core now takes ``rst_cfg_n`` through a synchronizer of its own
(``u_port_reset_sync``) and starts no access while it is asserted. A core
reset alone still lets a waiting request through once it ends, as the
interface specification says. The case of a core reset that ended before the
configuration reset was first asserted can't be told apart from a real
request, so the specification now gives the power-up order: ``rst_cfg_n``
falls no later than ``rst_core_n`` rises.

Reset assertion between edges
-----------------------------

``bsu_reset_sync`` cleared its stages from the pin and drove the reset from
the second stage, so the reset rose as soon as the pin fell, anywhere in the
cycle. Flops that keep their state through a reset took it as a data input,
among them the read-data hold and ``ack_pending`` through the access strobe.
A fall in the setup window of a read access could load part of the hold and
acknowledge a mixed word. A third stage without reset now passes the level
on at the next edge, in all three synchronizers, so a reset changes only at
a clock edge. A fall now takes effect at the second edge (the third if it
comes within a setup time of the first), and the release takes three edges,
so ``mf_ready`` rises one edge later after a core reset.

Before and after
----------------

The bench's new run (``test=late_close_held,late_close_full,close_queue,reset_start``,
seed 11) and the xcheck were built on the RTL before (``4467832``) and after
the repair, and ``make reset-check`` on the synthesized netlists of both.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``late_close_held``, the report's input (a)
     - ``dec_done_in_decide`` fails; with assertions off, 1 record never
       sent
     - BENCH PASS
   * - ``late_close_full``, input (b)
     - ``dec_done_in_decide`` fails at 5,222 ns; with assertions off, 2
       records never sent and the block hangs
     - BENCH PASS
   * - ``close_queue`` (with the decision start repaired, queue of two)
     - DECISION_CYCLES of the full super-block reads 824, then 225, want
       851 to 1,249
     - reads 1,238
   * - ``reset_start``
     - CONTROL reads 00000005 at a first ``clk_cfg`` edge 4.8 ns after the
       fall, and the first record has bit 79 set
     - BENCH PASS
   * - ``make xcheck``, unknown and forced starts
     - XCHECK FAIL: CONTROL reads 0000000X from the unknown start and
       00000005 from the forced one
     - XCHECK PASS
   * - ``make reset-check``
     - ``reset check: FAIL (failures 2, endpoints 2913)``
     - ``reset check: PASS``

On the old RTL the whole bench now fails with ``mf_ready first high at edge
67 after core reset``, since it expects the new edge count. The bench's
twelve runs take about 18 s of simulation together.

Layout
------

Run r22, a clean clone of ``d503b0f``, built to GDS in 123 minutes. Its
views stopped in the model fit, because ``rst_cfg_n`` now has check arcs
against both clocks (``ValueError: rst_cfg_n: 2 max check arcs``), and the
sign-off command, run at ``ca6045d`` on its database, failed three items.
In mode shift, where ``scan_mode`` takes ``rst_cfg_n`` around the
synchronizers, the pin now reaches the core's access logic as a
``clk_cfg`` input:

::

    fail hold/shift/SS: -0.13955 ns (at least 0), rst_cfg_n to u_regs.ack_pending$_DFF_P_/D; 26 of 26383 endpoints miss
    error spare_flops_removed: the command fails without the fault: make: *** [flow/back.mk:286: spare-report] Error 1

The first is mended in the constraints (``75aa9e2``): in mode shift
``rst_cfg_n`` is an asynchronous input to ``clk_core`` as well, with a
bound of one shift period and no hold check. The same miss had capped the
clocks' and ``rst_cfg_n``'s slew limits at their closure slew in the
hand-off session, which left the model fit unable to converge. The model
fit now moves every check arc of a port, and on r22's database both
corners then fitted and ``make model-check`` passed. The early sign-off run
of CI had also found the shift-mode bound missing on the clears of
``u_port_reset_sync`` (``ca6045d``), which changes nothing in the layout,
so the layout stages now hash only the functional constraints.

The spare report failed on r22 with ``clock_trunk_13`` 35.1 um from the
nearest cluster, and six repair buffers of global routing beside the last
sequence-buffer strip were 27 to 31 um away. Neither kind exists when the
clusters are placed, and r21 had met the limit by chance. The centre
search now takes the row area in 2 um squares within 23 um instead of the
cells present at global placement (``f70a0aa``). Run r23, a clean clone of
``ca6045d``, was stopped in its trunk route once this was known.

Run r24, a clean clone of ``f70a0aa``, built to GDS and the views in
141 minutes. The centre search reached 0.92 of its reach over
21,342 points. The repair route took two more sessions, one for four
signal nets whose wires it had taken off and one for a leaf net it lifted
above M4, and ended with 0 markers. The ECO stage added one hold buffer and
routed it clean at the first attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (RTL ``6ac95b1``)
     - r24 (RTL ``d503b0f``)
   * - setup at SS, func / shift (ps)
     - +29.6 / +310.1
     - +20.6 / +364.9
   * - hold at SS / FF (ps)
     - +24.6 / +13.3
     - +44.2 / +15.0
   * - ``clk_core`` insertion and skew at SS (ps)
     - 244.9 to 305.2, 60.3
     - 262.8 to 323.0, 60.2
   * - placed cells, utilization
     - 82,437, 55.9%
     - 82,176, 55.9%
   * - spare reach, register / cell (um)
     - 15.9 / 21.0
     - 17.4 / 19.7
   * - clock pieces off their layers
     - 1 leaf piece of 1.9 um
     - 0
   * - static drop at SS
     - 1.17%
     - 1.04%
   * - power on the workload (mW)
     - 154.5
     - 155.0
   * - sign-off command
     - PASS, 30 passed (faults 6 of 6)
     - PASS, 30 passed (faults 7 of 7)

Our own checks all passed on r24: the rules report, the clock report, the
design figures, the abstract check, the model check (at worst +0.94 ps
optimistic, between the table entries), the xcheck, the stream check, the
spare report, the scan flush and the reset check on the final netlist.
Not run on r24: the release run (``signoff run --release``). The clock
picture and the drop map were not redrawn.
