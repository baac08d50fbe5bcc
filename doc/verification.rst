Verification
============

The block is checked at three levels. The top-level testbench ``bsu_tb`` was
written from the specification by an engineer who did not write the RTL. It
carries its own reference of the codes, histograms, prices, merges and
counters, and checks every record on the entropy-coder link and every
register read. The reference model in Python is a second, independent
reading of the specification, run on directed cases. Unit testbenches check
each group of units against the specification on its internal interfaces.

Top-level testbench
-------------------

The sign-off command builds the bench with Verilator and runs it once for
each line of the run list.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - a long Zstandard stream of full segments at full rate, with the sink
       always ready; prints the four throughput and decision figures and
       gives the activity for power
   * - ``test=random`` (seeds 1 to 3)
     - Zstandard and Deflate traffic with random gaps on ``mf_valid`` and
       random ``ec_ready``, closes by both rules, last super-blocks of 1 to
       8 segments
   * - ``test=limits``
     - the largest lengths and offsets, saturation at 65,535, the
       Zstandard 128 KB partition rule with 16,500-byte segments
   * - ``test=errors``
     - every protocol error of the interface specification, parity inject,
       every register
   * - ``test=review``
     - the cases of design review findings R1, R2, R4, R7, R9, R10 and R11
   * - ``test=resets`` (seeds 7 and 8)
     - each reset alone in mid-traffic, both together, at the minimum
       length, from a random start, and an access in the first cycle after
       each reset
   * - ``test=reset_sweep``
     - each reset asserted in each cycle of a register read and of a
       register write (R5 and S2)
   * - ``test=thresholds``
     - 66 merge decisions set exactly on their threshold, with the margin
       at D and at D + 1, so that an error of 1/256 bit in any price flips
       a partition flag
   * - ``test=late_close_held,late_close_full,close_queue,reset_start``
       (seed 11)
     - one-sequence streams that close while no sequence-buffer bank is
       free, behind held output and behind two full super-blocks; three
       closes waiting for decisions, with DECISION_CYCLES read for the full
       one; a write that crosses while the core is in reset, cut by the
       configuration reset at every phase of the first ``clk_cfg`` edge and
       in either order of release, and both pins dropped at 0.5 ns steps
       across a request

The sign-off command allows twelve runs, so the four tests of the last one
share it, and the bench takes a list of tests. The twelve runs take 18.6 s
of simulation together.

.. list-table:: Results, at commit aee33d3
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - bench runs
     - every run ends with BENCH PASS
     - 12 of 12
   * - line coverage
     - 90%
     - 100%
   * - branch coverage
     - 90%
     - 99.8%
   * - mutants, all modules
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 14 of 20
     - 16 of 20

Seven drawn mutants survive, and none of them can be seen at the ports as
the interface specifies them. Three are equivalent: a pass-kind latch that
lags by one cycle before anything reads it, a price resolve branch that is
never taken three cycles after the last product, and a select register's
reset value that every decision start replaces. Inverting the store bank
select everywhere at once relabels the two banks consistently. A clock gate
with its test enable stuck high, and an SRAM enable stuck high, only cost
power. An output-queue entry whose gate is not opened by reset keeps a stale
record that only shows on ``ec_data`` while ``ec_valid`` is low, where the
interface leaves the data undefined.

Unit testbenches
----------------

``make unit`` runs three groups, each of which fails on any mismatch.

.. list-table::
   :header-rows: 1

   * - Group
     - Units
     - Main cases
   * - front
     - intake, literal histogram, code counts (Icarus)
     - every code at each baseline edge of both formats, the same byte on
       consecutive cycles, lane tagging across a close, the 103-cycle stall
       of a one-sequence segment, full rate across closes, every protocol
       error
   * - decision
     - segment store, estimator, merge control at 6 and 8 lanes (Verilator)
     - every price, mask and written-back slot against an independent
       reference, saturation, the margin flip, the 131,072-byte rule, 1 to
       8 segments; the store's single-access assertion
   * - back
     - sequence buffer, release, configuration port and registers
       (Verilator and Icarus)
     - full-rate bank changes, random ``ec_ready``, parity faults, the
       configuration handshake with asynchronous clocks, a 420-trial reset
       sweep through register reads and writes

Each unit testbench was shown to fail on deliberately broken copies of its
RTL, kept outside the repository.

Checks on netlists
------------------

``make xcheck`` simulates the synthesized netlist in Icarus from an
all-unknown start with both resets at their minimum length, and fails if
``mf_ready``, ``ec_valid``, ``cfg_ack`` or ``scan_out`` is unknown after
reset or if ``mf_ready`` does not rise. It then repeats both resets from a
stale request, with the request, its holds and the core's request
synchronizer forced to a pending write of 5 to CONTROL until the first edge
of each clock, at four phases of the first ``clk_cfg`` edge and in both
orders of release, and reads the registers and the first record. It was
shown to fail with the release unit's reset pins cut, and on the RTL before
the reset repair (``4467832``), where CONTROL read 00000005. It cannot see a missing reset on a flop whose input is
known during reset, because its clock gate is open then.

``make reset-check`` reads a netlist with the functional constraints and
follows every signal that can change between clock edges, that is the reset
pins and the outputs of flops whose clear is in use, through the logic. Each
may reach clears and the data pin of one flop, the next synchronizer stage,
and nothing else. On the synthesized netlist of the RTL before the reset
repair (``4467832``) it failed with 2,913 endpoints, among them 2,722 flop data
pins such as the read-data hold and 187 clock-gate enables, and on the
repaired RTL it passes. The fault ``reset_from_async_stage`` moves the core
reset back to the second stage and makes it fail. It runs in CI on the
synthesized netlist and in ``make signoff`` on the final one.

``make scan-sim`` shifts a pattern through each of the eight chains of the
placed netlist (the final one under ``make signoff``), first with ``clk_core`` alone, then ``clk_cfg`` alone, then
both, and expects it at ``scan_out[k]`` after the chain's length, inverted
once per flop. It was shown to fail with one flop skipped and with one flop
moved to the other clock.

Netlist checks
--------------

The sign-off command ran on the routed blocks of runs r3 and r4 (RTL
``6ac95b1``) and passed each of these both times:

.. list-table::
   :header-rows: 1

   * - Check
     - What it did
   * - gatesim
     - the bench's runs on the synthesized and on the final netlist, from
       three random starts and from all ones, 22 of 22
   * - equiv
     - the final netlist proved equal to the synthesized one, with
       ``scan_en`` and ``scan_mode`` held at 0
   * - rtl
     - the final netlist matched to the RTL, by proof
   * - crossings
     - the request and acknowledge synchronizers, the qualified address,
       write-data and read-data holds, and the reset synchronizers, as
       ``signoff/bsu.toml`` lists them
   * - structure, size
     - no latch, loop, constant output, unread input or badly driven net;
       65,030 synthesized cells

Coverage has run in CI since the first landing, through the sign-off
command's ``coverage`` check with the bench. Chains in shift mode are not
traced by the sign-off command; ``make scan-sim`` flushes them on the final
netlist of each ``make signoff`` run.
