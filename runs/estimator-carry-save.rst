Estimator timing before placement
=================================

The first synthesis of the whole block with the flow's own script (Booth and
Kogge-Stone maps, ``abc -D 909``, ASAP7 LVT at SS) left every failing
endpoint in the estimator. We timed the netlist unplaced in OpenSTA at SS with
the 5% late derate, 30 ps of setup uncertainty and ideal clocks.

::

    tns max -2107.05
    wns max -121.89
         17 u_estimator.partial
         14 u_estimator.stream_cost
          8 u_estimator.stream_count
          5 u_estimator.g_stream.g_lane.u_lane.product_high

Two structures were at fault. The F(N) product ran its partial products and
the final carry chain in one stage behind the log of N, and each stream sum
took its lane costs through a select mux whose select register drove a
buffer tree of fanout 10, then a 40-bit carry chain. ABC maps toward the 909
ps target in its own delay model, which reads 110 to 140 ps faster than
OpenSTA, so anything with a cheaper ripple form ends up near the limit.

The lane now reduces its twelve shifted copies of the count to a carry-save
pair in two stages, and registers its alphabet masks. Every running sum and
price stays in carry-save form until three resolve steps of 14, 13 and 13
bits after the last term, and the F(N) product is cut into six stages. The
store's read data is registered after its 6:1 mux, so merge control's adders
start from a flop.

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ps)
     - Failing estimator endpoints
     - Estimator cells
   * - 6 lanes, before
     - -121.9
     - -2,107
     - 56
     - 23,478
   * - 6 lanes, after
     - -7.2 (``u_regs.now``)
     - -10.9
     - 0 (worst +154.5)
     - 25,109
   * - 8 lanes, before
     - -138.1
     - -5,231
     - 96
     - 27,397
   * - 8 lanes, after
     - -7.2 (``u_regs.now``)
     - -10.9
     - 0 (worst +205.0)
     - 28,010

Each pass is three cycles longer, so a full decision takes 1,135 cycles from
its start at 6 lanes (888 at 8). The workload's longest decision went from
1,214 to 1,238 cycles. The unit tests at 6 and 8 lanes and every bench run
pass on the new RTL. Placed timing, hold and equivalence were not run in this
step. The remaining -7 ps is the 32-bit timestamp increment in ``bsu_regs``,
which ABC left as a ripple chain and which placement repair resizes.
