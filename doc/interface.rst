Windermere-BSU interface
========================

The block has three data interfaces, each on one edge: the match-finder link
on the west, the entropy-coder link on the east and the configuration port on
the south. The first two run on ``clk_core`` and the third on ``clk_cfg``.
Everything that a testbench needs to check the block from its ports is given
here. The arithmetic behind the partition decisions is in the specification
(doc/spec.rst, sections Length and offset codes, Prices and Merge control).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``mf_valid``
     - in
     - 1
     - clk_core
     - the match finder offers a beat
   * - ``mf_ready``
     - out
     - 1
     - clk_core
     - the block accepts a beat
   * - ``mf_seq_valid``
     - in
     - 1
     - clk_core
     - the beat carries a sequence
   * - ``mf_seq``
     - in
     - 58
     - clk_core
     - literal length [16:0], match length [33:17], offset [55:34], repeat
       code [57:56]
   * - ``mf_lit_valid``
     - in
     - 4
     - clk_core
     - lane k carries a literal byte, contiguous from lane 0
   * - ``mf_lit_data``
     - in
     - 32
     - clk_core
     - byte of lane k in bits 8k + 7 : 8k
   * - ``mf_last``
     - in
     - 1
     - clk_core
     - the beat's sequence is the last of its stream
   * - ``ec_valid``
     - out
     - 1
     - clk_core
     - a record is offered
   * - ``ec_ready``
     - in
     - 1
     - clk_core
     - the entropy coder takes the record
   * - ``ec_data``
     - out
     - 80
     - clk_core
     - parity error [79], partition end [78], stored record [77:0]
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - clk_cfg
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in mode func
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, bypasses the reset synchronizers, 0 in mode func
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs; chains 0 to 6 on clk_core, chain 7 on clk_cfg
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every input lands in a flop behind at most one buffer, and every output comes
straight from a flop, with one exception: ``ec_ready`` drives the output
register enable and the output queue pop directly.

Match-finder link
-----------------

A beat moves on a rising edge of ``clk_core`` at which ``mf_valid`` and
``mf_ready`` are both high. The other inputs are read only on such an edge.
``mf_ready`` may fall while ``mf_valid`` is high, and the beat then waits.

The literal bytes of all beats form one stream in lane order, and lane k
always carries byte k of its beat. A sequence travels on the beat that carries
its last literal byte, or, when it has no literals, on any beat after its
predecessor's. The lanes of that beat after its last literal belong to the
next sequence. ``mf_last`` ends the stream and must come with a sequence, so
trailing literals travel with a last sequence whose match length is 0.

The first beat after a core reset, and the first after a beat with
``mf_last``, starts a stream, even when it carries literals only. The format
in CONTROL at that beat holds for the whole stream. The count of pending
literal bytes is cleared after a beat with ``mf_last``.

In Deflate the repeat code is stored as received and not used. In Zstandard
an offset of 0 with repeat code 0 is legal (offset value 3, code 1).

At full rate the block takes one beat per cycle with a sequence and four
literal bytes, except in the stalls that the specification lists (section
Intake). Across segment and super-block closes no cycle is lost.

Protocol errors
---------------

Each accepted beat with one or more of the following adds one to
PROTOCOL_ERRORS. The beat is processed all the same, as stated. A sequence
with match length 0 has no codes, so of the match-length and offset rules
only the 114,689-byte rule applies to it.

.. list-table::
   :header-rows: 1

   * - Error
     - Processing
   * - ``mf_last`` without ``mf_seq_valid``
     - the flag is ignored and the stream goes on
   * - ``mf_lit_valid`` not contiguous from lane 0
     - each set lane counts its byte; lane order gives the stream order
   * - literal bytes that disagree with the literal length
     - see the specification, section Intake: the beat's lanes go all to
       this sequence or all to the next
   * - a sequence with match length 0 without ``mf_last``
     - no code is counted, the record is written
   * - Zstandard match length of 1 or 2
     - code 0
   * - Zstandard literal length plus match length above 114,689
     - coded as usual
   * - Deflate match length below 3 or above 258
     - code 0 or 28
   * - Deflate offset of 0 or above 32,768
     - code 0 or 29
   * - literal lanes after the last sequence's literals on an ``mf_last``
       beat
     - those bytes are not counted

Entropy-coder link
------------------

A record moves on a rising edge of ``clk_core`` at which ``ec_valid`` and
``ec_ready`` are both high. While ``ec_valid`` is high and ``ec_ready`` low,
``ec_data`` holds. Once ``ec_valid`` is high it stays high until the record
moves, except in a core reset. While ``ec_valid`` is low, ``ec_data`` is undefined. Records leave in the order their sequences arrived. Bit 78
is set on the last record of each partition, so the last record of every
super-block has it. Bit 79 is set when either stored word fails its even
parity. Bits 77:0 are the stored record {word 1, word 0} of the specification
(section Records). With ``ec_ready`` always high the block sends one record
per cycle, from one bank to the next with no gap.

Configuration port
------------------

The port uses a four-phase handshake on ``clk_cfg``.

1. The host raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` valid, and holds them until ``cfg_ack`` rises.
2. The block performs the access in the core domain and raises ``cfg_ack``.
   After a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The next request may rise in the cycle after.

A request that rises while ``cfg_ack`` is still high from the previous one is
not taken until ``cfg_ack`` has fallen. Each access is performed exactly
once, in one core cycle. A write takes effect in that cycle, and a read
returns the register's value in that cycle, before any count made in the same
cycle. Address, write data and read data are held in registers without reset
while they cross, so they stay stable for the whole handshake. An access takes
about 5 clk_cfg cycles plus 4 clk_core cycles from ``cfg_req`` to ``cfg_ack``
(25 to 40 ns with the clocks of the specification).

Registers
---------

Addresses are word addresses. Reads of an address not listed return 0, and
bits not listed read 0 and ignore writes. Writes to an address not listed or
to a read-only register are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - R
     - 0x42535501
     - block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] format, 0 Zstandard and 1 Deflate; [1] counter clear, write 1 to
       zero SEQ_IN to MAX_DECISION_CYCLES, reads 0; [2] parity inject, write
       1 to arm, reads 1 while armed
   * - 0x02
     - MERGE_MARGIN
     - RW
     - 0
     - signed margin in 1/256 bit, added to the unmerged price
   * - 0x03
     - STATUS
     - R
     - 0
     - [0] ready (table clear done); [1] stream open; [2] format of the
       open stream, or of the last one when none is open (0 after reset);
       [3] decision running, from the later of the last drain's end and the
       close to the boundary mask; [4] release running, also while a record
       waits for ``ec_ready``
   * - 0x04
     - SEQ_IN
     - R
     - 0
     - sequences accepted
   * - 0x05
     - SEQ_OUT
     - R
     - 0
     - records sent
   * - 0x06
     - LIT_BYTES
     - R
     - 0
     - literal bytes counted
   * - 0x07
     - SUPER_BLOCKS
     - R
     - 0
     - super-blocks closed
   * - 0x08
     - PARTITIONS
     - R
     - 0
     - records sent with the partition-end bit
   * - 0x09
     - STALL_CYCLES
     - R
     - 0
     - core cycles with ``mf_ready`` low, after the first table clear
   * - 0x0A
     - PARITY_ERRORS
     - R
     - 0
     - records sent with the parity-error bit
   * - 0x0B
     - PROTOCOL_ERRORS
     - R
     - 0
     - accepted beats with a protocol error
   * - 0x0C
     - DECISION_CYCLES
     - R
     - 0
     - decision time of the last super-block, in core cycles
   * - 0x0D
     - MAX_DECISION_CYCLES
     - R
     - 0
     - longest decision time since reset or counter clear

The counters are 32 bits and wrap. The decision time runs from the cycle in
which a super-block closes to the cycle in which its boundary mask is known.
SEQ_IN, LIT_BYTES and PROTOCOL_ERRORS count a beat, and STATUS.stream open
follows it, when the intake processes it, so while the intake stalls, up to
three beats that have moved are not yet counted. A super-block closes, for
SUPER_BLOCKS, the decision time and the MERGE_MARGIN window, when its last
record is written to the sequence buffer, which can come after the stalls of
the specification's section Intake.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CONTROL.format written while a stream is open
     - the open stream keeps its format; the new one holds from the next
       stream's first beat
   * - MERGE_MARGIN written while a decision runs
     - that decision keeps the margin it latched at its start; the next one
       uses the new value
   * - MERGE_MARGIN written between a super-block's close and the start of
       its decision (its last drain, at most about 100 cycles, or longer
       while the decision before it runs)
     - the order is free: the super-block may be decided with either value
   * - a counter read in a cycle in which it counts
     - the value before that cycle's count
   * - counter clear in a cycle in which a counter counts
     - the counter is 0 after that cycle; the count is lost
   * - parity inject armed
     - the first record written in a later core cycle gets p0 inverted, and
       the arm clears in that cycle; armed again before, it stays one inject
   * - the same literal byte on consecutive cycles in one lane
     - each byte counts once, with no stall
   * - the same table word in the last byte of one segment and the first of
       the next
     - each counts in its own segment's table, with no stall
   * - a segment close with the drain of the segment before still running
     - ``mf_ready`` falls until the drain is done

Resets
------

The two resets are independent, and either may be asserted at any time, with
the clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it does
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - drops every super-block in flight, holds ``mf_ready`` and ``ec_valid``
       low, returns the registers and counters to their reset values, then
       clears the literal tables in 64 cycles before ``mf_ready`` rises
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - returns the configuration port to idle with ``cfg_ack`` low and keeps
       the core from starting an access; the core keeps running

A reset pin is asynchronous. Its synchronizer passes a fall on at the first
rising edge of its clock after it and a rise at the third, so the reset
inside the block changes only at a clock edge. A fall therefore takes effect
at the second rising edge after it, or at the third if it comes within a
flop's setup time of the first. A transfer on that edge still completes, and
none completes after it.

The minimum lengths come from the synchronizers and the gates. While a reset
is asserted, each clock gate is held open, which its latch passes at the next
edge, and one more edge clears every flop, since no pipeline needs more than
one reset edge. The configuration reset also has to outlast the handshake.
At the second ``clk_cfg`` edge after the fall it clears the request to the
core, the core's acknowledge falls within 4 ``clk_core`` cycles, which is
less than one ``clk_cfg`` cycle, and two more ``clk_cfg`` edges bring the fall
through the acknowledge synchronizer, which has no reset. Both fit within 4
cycles of each clock and the three edges of the release.

The request to the core and its holds have no reset. The core therefore
takes ``rst_cfg_n`` through a synchronizer of its own in ``clk_core`` and
starts no access while that reset is asserted, so a request raised before a
configuration reset is never performed. At power-up these flops can hold any
value, so ``rst_cfg_n`` must fall no later than ``rst_core_n`` rises.
Asserting both together meets this, at any lengths above the minimums and
released in either order.

A core reset alone leaves the configuration port's handshake as it is. A
request waits without acknowledge until the core is out of reset, and is then
performed on the reset values. An access that the core has already performed
completes normally, with the read data captured at the access. A core reset
never cuts a handshake phase that has started, and after it the first access
returns the reset value of the register it reads.

A configuration reset alone returns the port to idle. A request cut by it is
performed whole or not at all: if the core has already performed the access,
it completes; otherwise it is dropped. The port takes a new request only
after the core's acknowledge of the old one has fallen, so no stale
acknowledge completes the next access.

After a core reset the first clear write comes one edge after the
synchronizer releases, and ``mf_ready`` is high from the 67th rising edge of
``clk_core`` after ``rst_core_n`` rises, so the 68th is the first that can
take a beat (the 65th with ``scan_mode`` high, which bypasses the
synchronizer).

No port accepts a transfer while the logic behind it is in reset:
``mf_ready`` and ``ec_valid`` are low during a core reset and the table clear
after it, and ``cfg_ack`` is low during a configuration reset.
