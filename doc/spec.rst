Windermere-BSU block splitter
=============================

The block splitter unit (BSU) sits between the match finder and the entropy
coder of one compression engine. It buffers sequences in super-blocks of up to
2,048, counts the symbols that each of a super-block's eight segments would
send, prices single segments and merged runs of segments with an entropy
estimate, and sends the sequences on in their original order with a flag on the
last sequence of each partition. The entropy coder starts a new block, with its
own tables, after each flag. Literal bytes are counted and then dropped,
because the match finder keeps them.

The block is one flat hard macro, closed at 1.1 GHz on ASAP7 and placed eight
times on the chip. The level and the top module are both named ``bsu``. The
port-level behaviour, the registers and every ordering rule are given in the
interface specification (doc/interface.rst). This document covers the
architecture, the arithmetic that the reference model and the RTL share bit for
bit, the floorplan, the clocking and the budgets.

Data flow
---------

A sequence enters at the west edge, is coded by the intake, and is written as
a 78-bit record into the sequence buffer bank that is filling. At the same
time its literal bytes are counted in four byte lanes, and its length and
offset codes in 121 counters. When a segment closes, its counts are drained
into the segment store, 96 words per segment. When a super-block closes, the
estimator and the merge control price the segments from the store and decide
where partitions end. The release then reads the bank in order and sends each
record east with the partition-end flag.

The sequence buffer has three banks that rotate through FILL, DECIDE and
RELEASE, so that a super-block can fill while the one before it is decided and
the one before that is sent. The literal tables and the segment store are
double-buffered in the same way, by segment and by super-block.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
   * - Intake
     - ``bsu_intake``
     - Skid buffer, Deflate and Zstandard codes, parity, segment and
       super-block closing, buffer writes, drain sequencing
     -
   * - Sequence buffer
     - ``bsu_seq_buffer``
     - Three banks of 2,048 records with their metadata and rotation
     - 6 x ``fakeram7_2048x39``
   * - Literal histogram
     - ``bsu_lit_hist``, 4 x ``bsu_lit_lane``
     - Byte counts per lane, double-buffered tables, drain and clear
     - 8 x ``fakeregfile_64x64``
   * - Code counts
     - ``bsu_code_count``
     - 121 saturating counters and their drain copy
     -
   * - Segment store
     - ``bsu_seg_store``
     - Summed counts of eight segments, two banks of three macros
     - 6 x ``fakeram_256x64``
   * - Estimator
     - ``bsu_estimator``, ``ESTIMATOR_LANES`` x ``bsu_est_lane``
     - Symbol prices, per-alphabet sums, histogram price
     -
   * - Merge control
     - ``bsu_merge_ctrl``
     - Pass sequencing, merge test, partition boundaries
     -
   * - Release
     - ``bsu_release``
     - In-order reads, parity check, partition-end flag, output queue
     -
   * - Configuration
     - ``bsu_cfg_port`` (clk_cfg), ``bsu_regs`` (clk_core)
     - Request/acknowledge port, crossing, registers and counters
     -
   * - Wrappers
     - ``bsu_sram_2048x39``, ``bsu_sram_256x64``, ``bsu_regfile_64x64``,
       ``bsu_clock_gate``, ``bsu_sync``, ``bsu_reset_sync``
     - Every macro, clock gate and synchronizer is instantiated through one
       of these
     -

Records
-------

The match finder's sequence ``mf_seq[57:0]`` holds four fields.

.. list-table:: Sequence fields
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - literal length, ``ll``
   * - 33:17
     - match length, ``ml``
   * - 55:34
     - offset
   * - 57:56
     - repeat code

The intake adds the codes and a stream-end bit to make 76 data bits ``d``.

.. list-table:: Record data bits
   :header-rows: 1

   * - Bits of d
     - Field
   * - 57:0
     - the sequence as received
   * - 63:58
     - literal-length code (Zstandard), zero in Deflate
   * - 69:64
     - match-length code (Zstandard), or Deflate length code n for symbol
       257 + n
   * - 74:70
     - offset code (Zstandard), or Deflate distance code
   * - 75
     - stream end, set on the record of the sequence that came with
       ``mf_last``

The record is stored as two 39-bit words, word 0 = {p0, d[37:0]} and word 1 =
{p1, d[75:38]}, each with even parity, so p0 = ^d[37:0] and p1 = ^d[75:38].
The stored record r[77:0] is {word 1, word 0}. The entropy coder receives
``ec_data[79:0]`` = {parity error, partition end, r[77:0]}.

A sequence with ``ml`` = 0 carries trailing literals only. It counts no code in
any alphabet and its record carries zero codes. In Zstandard such a sequence
is not a sequence of the block at all, which is why its literal-length code is
not counted either.

Length and offset codes
-----------------------

Zstandard codes follow the baselines of the Zstandard format (RFC 8878,
section 3.1.1.3.2.1). A code is the largest code whose baseline does not
exceed the value.

.. list-table:: Zstandard literal-length baselines
   :header-rows: 1

   * - Codes
     - Baselines
   * - 0 to 15
     - 0 to 15
   * - 16 to 24
     - 16, 18, 20, 22, 24, 28, 32, 40, 48
   * - 25 to 35
     - 64, 128, 256, 512, 1024, 2048, 4096, 8192, 16384, 32768, 65536

.. list-table:: Zstandard match-length baselines
   :header-rows: 1

   * - Codes
     - Baselines
   * - 0 to 31
     - 3 to 34
   * - 32 to 42
     - 35, 37, 39, 41, 43, 47, 51, 59, 67, 83, 99
   * - 43 to 52
     - 131, 259, 515, 1027, 2051, 4099, 8195, 16387, 32771, 65539

A Zstandard match length of 1 or 2 takes code 0 and is a protocol error. The
offset value is offset + 3 when the repeat code is 0, and the repeat code
itself (1 to 3) otherwise, in which case the offset field is not used. The
offset code is floor(log2(offset value)), so 22-bit offsets give codes 0 to
22 of the 32.

Deflate codes follow RFC 1951, section 3.2.5. For a match length l from 3 to
257, with v = l - 3, the length code n is v when v < 8, and otherwise
4 (h - 1) + ((v >> (h - 2)) & 3) with h = floor(log2 v). Length 258 takes
n = 28. For a distance d from 1 to 32,768, with v = d - 1, the distance code
is v when v < 4, and otherwise 2 h + ((v >> (h - 1)) & 1) with h =
floor(log2 v). The repeat code is not used in Deflate. A length below 3 takes
code 0, a length above 258 takes code 28, a distance of 0 takes code 0 and a
distance above 32,768 takes code 29, and each of these is a protocol error.

Intake
------

A beat moves when ``mf_valid`` and ``mf_ready`` are both high. Every input
lands in a flop, and ``mf_ready`` is a flop output with a two-entry skid
buffer behind it. The literal bytes of all beats form one stream in lane
order. The intake keeps the count of bytes received since the last sequence
(``pending``). On a beat that carries a sequence, the first ``ll`` -
``pending`` valid lanes belong to that sequence, and the lanes after them
belong to the next sequence. When that difference is negative the beat's
lanes all go to the next sequence, and when it exceeds the beat's valid lanes
they all go to this one. Both cases are protocol errors, and ``pending`` then becomes the beat's
valid lanes or zero. ``pending`` saturates at 2^18 - 1. Each lane's byte is
tagged with the literal table of the segment it belongs to, so the byte after
a segment-closing sequence goes to the other table on the same beat.

A segment closes after the sequence that brings it to 256 sequences or to
16,384 bytes of input, where input is the sum of ``ll`` and ``ml``. A
super-block closes after its eighth segment or after the sequence with
``mf_last``, which also closes its segment. Every segment holds at least one
sequence, and a super-block at most 2,048.

The format (CONTROL.format) is sampled at the edge on which the first beat
of each stream moves, that
is the first beat after a core reset or after a beat with ``mf_last``. It is
carried with the bank and decides the codes, the counters and the prices of
the whole stream.

Three cases stall the intake. Each lowers ``mf_ready`` and is counted in
STALL_CYCLES.

.. list-table:: Intake stalls
   :header-rows: 1

   * - Case
     - Bound
   * - A segment closes after n < 96 sequences, while the drain of the
       segment before it is still running
     - 96 - n cycles, plus the drain's own pipeline of at most 8 cycles
   * - A super-block needs its segment-store bank while the decision of the
       super-block two before it is still running
     - the rest of that decision
   * - A super-block starts while no sequence-buffer bank is free, after a
       stream end left a short super-block behind
     - the rest of one decision and one release
   * - A core reset ends
     - 64 cycles of table clear, before ``mf_ready`` first rises

A stall also costs the skid buffer one more low cycle of ``mf_ready`` as it
ends, so a one-sequence segment closed by the 16 KB rule behind a running
drain holds ``mf_ready`` low for 103 cycles. The table clear after reset ends
with ``mf_ready`` rising in the cycle of the last clear write, and its cycles
are not counted as stalls.

The three-bank buffer can't avoid the third case, because a single-port bank
can't fill and release at once. Throughput is therefore measured within a
long stream of full segments.

Literal histogram
-----------------

Each of the four lanes counts the byte in its own lane position, in one of its
two tables. Table word w holds the 16-bit counts of bytes 4w to 4w + 3, byte
4w in bits 15:0. A count saturates at 65,535. The lane reads the word in the
cycle after the byte arrives, registers the read data, and in the next cycle
increments the field and writes the word back. A later byte whose word and
table match a write still in flight takes the newer word through a bypass. The
address and table compares are made one stage early from registers, so the
one-cycle loop holds only the bypass mux, the field select, the saturating
increment and the field insert. The regfile returns unknown data when a read
and a write of one word meet in a cycle, so the lane never uses the read data
of such a cycle.

The drain of a table starts after the last write of its segment. For each word
w from 0 to 63 it reads the word from the four lanes' tables, adds the four
counts of each byte with saturation, sends the sums to the segment store, and
writes zero back. After a core reset all eight tables are cleared, in 64
cycles, before ``mf_ready`` first rises.

Code counts and segment store
-----------------------------

The 121 counters hold Zstandard's 36 literal-length codes, 53 match-length
codes and 32 offset codes, in that order as code index i from 0 to 120
(literal length i, match length i - 36, offset i - 89). Deflate uses the
match-length counters 0 to 28 for its length codes and the offset counters 0
to 29 for its distance codes, and counts no literal-length code. Each sequence
adds one to at most one counter of each alphabet, with saturation at 65,535.
At segment close the counts move to the drain copy in one cycle and the
counters restart from zero.

A segment's drain writes 96 words of 64 bits into its slot of the store bank,
one word per cycle, in word order.

.. list-table:: Segment store slot
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 63
     - summed literal counts, four per word, byte 4w in bits 15:0
   * - 64 to 94
     - code counts, four per word, code index 4 (w - 64) + k in bits
       16 k + 15 : 16 k; indices 121 to 123 are zero
   * - 95
     - summary: sequence count in bits 15:0, input bytes (sum of ``ll`` +
       ``ml``) in bits 39:16, literal bytes (sum of ``ll``) in bits 63:40

A store bank is three ``fakeram_256x64`` macros. Word w of slot s lives in
macro w mod 3 at address 32 s + floor(w / 3). Super-block j uses store bank
j mod 2. The drain writes only the bank of the super-block that is filling,
and the estimator reads and writes only the bank that is being decided.

Prices
------

All prices are integers in units of 1/256 bit. The base-2 logarithm of a
positive integer x is approximated as L(x) = 256 e + T[m], where e =
floor(log2 x) and m is the six bits below the leading one of x (zero-filled
when e < 6, that is m = (x << (6 - e)) & 63, and m = (x >> (e - 6)) & 63
otherwise). T[m] = round(256 log2(1 + m / 64)).

.. list-table:: Log table T[m]
   :header-rows: 1

   * - m
     - T[m] for m, m + 1, ... m + 7
   * - 0
     - 0, 6, 11, 17, 22, 28, 33, 38
   * - 8
     - 44, 49, 54, 59, 63, 68, 73, 78
   * - 16
     - 82, 87, 92, 96, 100, 105, 109, 113
   * - 24
     - 118, 122, 126, 130, 134, 138, 142, 146
   * - 32
     - 150, 154, 157, 161, 165, 169, 172, 176
   * - 40
     - 179, 183, 186, 190, 193, 197, 200, 203
   * - 48
     - 207, 210, 213, 216, 220, 223, 226, 229
   * - 56
     - 232, 235, 238, 241, 244, 247, 250, 253

F(x) = x L(x), with F(0) = F(1) = 0. For a histogram h the price is

    P(h) = sum over its alphabets a of
    F(N_a) - sum over i in a of F(h_i) + H0_a + H1_a nz_a

where N_a is the alphabet's total count and nz_a the number of its symbols with
a non-zero count. Extra bits are equal for every partition and are left out.

.. list-table:: Alphabets and header constants (1/256 bit)
   :header-rows: 1

   * - Format
     - Alphabet
     - Symbols
     - H0
     - H1
   * - Zstandard
     - literals
     - store words 0 to 63
     - 16,384 (64 bits)
     - 1,024 (4 bits)
   * - Zstandard
     - literal-length codes
     - code indices 0 to 35
     - 2,048 (8 bits)
     - 1,280 (5 bits)
   * - Zstandard
     - match-length codes
     - code indices 36 to 88
     - 2,048
     - 1,280
   * - Zstandard
     - offset codes
     - code indices 89 to 123
     - 2,048
     - 1,280
   * - Deflate
     - literals, end of block and lengths
     - store words 0 to 63, one end-of-block symbol of count 1, code indices
       0 to 88
     - 18,944 (74 bits)
     - 1,280
   * - Deflate
     - distances
     - code indices 89 to 123
     - 0
     - 1,280

Deflate's literal-length counters are always zero and its unused code indices
too, so the ranges above give each format exactly its own symbols. The
end-of-block symbol adds 1 to N_a and 1 to nz_a, and F(1) = 0 to the sum.

The bounds follow from the widths. A symbol count is at most 65,535, so L(h_i)
is at most 4,095 (12 bits) and F(h_i) fits 28 bits. N_a is below 2^25, L(N_a)
is at most 6,399 and F(N_a) fits 38 bits. A price fits 40 bits, unsigned,
since F(N_a) is never below the sum of the F(h_i).

Merge control
-------------

Merging runs left to right over the super-block's n segments. The open group G
starts as segment 0, priced by a single pass. For each later segment s, a pair
pass reads slot g, which holds the histogram of G, and slot s. It prices the
merged histogram m = G + s (each symbol summed with saturation at 65,535) and
s itself, using half the lanes for each, and writes m back into slot g. The
summary word of m is the field-wise sum of the two summaries. The segments
merge when both

* P(m) < P(G) + P(s) + MERGE_MARGIN, compared as signed numbers, and
* the format is Deflate, or the input bytes of G and s together are at most
  131,072.

On a merge, P(G) becomes P(m). Otherwise a partition ends after segment s - 1,
s opens the next group with g = s, and P(G) becomes P(s). The write into slot
g is harmless either way, because slot g is read again only after a merge. A
partition always ends after the last segment. The result is the boundary mask,
bit s set when a partition ends after segment s.

The second rule keeps every Zstandard partition within the format's block
limit of 128 KB. A segment alone stays within it as long as one Zstandard
sequence covers at most 114,689 bytes (16,383 + 114,689 = 131,072), so a
longer sequence is a protocol error.

A pair pass reads g[w] in word slot w and s[w] in slot w + 1, and writes g[w]
in slot w + 2 + L, with L a multiple of 3. The three accesses of each slot fall
in three different macros. With 8 lanes a pair pass moves one word per cycle
and a single pass two words per cycle, from macros (2 t) mod 3 and (2 t + 1)
mod 3. With 6 lanes a pair pass has an idle cycle in four, and then all three
streams pause together, so the rotation holds in every active cycle. No store
macro is ever accessed twice in one cycle. The RTL uses L = 3, so the merged
word g[w] is written in slot w + 5, a single pass takes slots 0 to 47 and a
pair pass slots 0 to 100. At 6 lanes the three streams pause after single-pass
slots 2, 5, 8 and so on, and after pair-pass slots 0, 3, 6 and so on. The
single pass always runs, even for a super-block of one segment. The merge test
is made in 43-bit signed arithmetic with the margin sign-extended, and the
merged summary fields add without saturation (they cannot overflow, since a
super-block holds fewer than 2^24 input bytes). ``ESTIMATOR_LANES`` may be 6 or 8, and the block is built with 6. The first
synthesis at 8 lanes counted 66,700 cells before the clock tree and repair,
with the estimator at 28,000, well above the planned 50,000 placed cells, so
the smaller engine is the one nearest the plan. It costs about 2,400 cells
less and takes 1,135 cycles for a full decision from its start instead of
888, which keeps the decision time from super-block close near 1,240 cycles,
within its limit of 2,048.
More lanes add no throughput, since a pair pass is bound by the three store
accesses per word slot and a single pass by the two words a cycle that the
three macros can give.

Release
-------

The release reads the bank in order, one record per cycle, checks both words'
parity, and puts the record into a small output queue. A record's partition
end is set when its address is the last of a segment whose mask bit is set.
``ec_valid`` and ``ec_data`` come straight from the output register.
``ec_ready`` is the only input that drives logic without a flop: it enables
the output register and pops the queue, because a sender with registered
outputs must see the ready of the same cycle to move one record per cycle. The
release moves from one bank to the next with no idle cycle.

Super-block pipeline and decision time
--------------------------------------

.. list-table:: Cycle budget of one super-block at full rate
   :header-rows: 1

   * - Step
     - Cycles
   * - Fill of a full super-block
     - 2,048
   * - Segment drain into the store
     - 96 (a full-rate segment lasts 256)
   * - Single pass, 8 lanes
     - 48 plus the pipeline, about 60
   * - Pair pass, 8 lanes
     - 96 plus the pipeline, about 117
   * - Decision, 8 lanes
     - last drain 96 + single pass 60 + 7 pair passes of 117 = about 975
   * - Decision, 6 lanes
     - last drain 96 + 70 + 7 x 150 = about 1,220
   * - Release of a full super-block
     - 2,048

The decision time runs from the close of a super-block to its boundary mask,
and its limit is 2,048 cycles. Super-block k + 3 fills the bank of super-block
k, which is free once release k has ended. With fill, decision and release each
taking their budget, release k ends at 2,048 + D + 2,048 cycles after the
start of k, and k + 3 wants the bank at 3 x 2,048, so the decision time D plus
the release latency must stay below 2,048.

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 0.909 ns
     - 10 ns
     - 30 ps
     - 10 ps
   * - ``clk_cfg``
     - 5 ns
     - 10 ns
     - 150 ps
     - 10 ps

The two clocks are asynchronous. Mode ``func`` holds ``scan_en`` and
``scan_mode`` at 0, and mode ``shift`` holds both at 1.

Each reset pin is synchronized in its own domain by ``bsu_reset_sync``. The
pin clears the first two stages at once, and a third stage without reset
passes their level to the logic at the next edge, so the reset rises one edge
after the pin falls, falls three edges after it rises, and changes only at a
clock edge. The core also synchronizes ``rst_cfg_n`` in ``clk_core`` and
starts no configuration access while it is asserted. Every other flop resets
synchronously, because ASAP7's scan flops have no asynchronous reset. Each
``bsu_clock_gate`` ORs its domain's synchronized reset into the gate enable,
so every gated flop sees clock edges while its reset is asserted. With
``scan_mode`` high the reset synchronizers pass their pins straight through.

The handshake flops of the configuration crossing and the address, write-data
and read-data holds have no reset. The holds are loaded through an enable mux
and never through a gate that a reset opens, so a reset can't overwrite a
value that the other domain is about to capture. Since both resets reach the
access strobe only at a clock edge, an access loads every bit of the
read-data hold or none of them.

A clock gate drives only leaf buffers, so its clock pin is reached one
leaf stage (about 40 ps at SS) before its flops, and the ICG needs about 56
ps of setup at SS. Every gate enable is still launched at a flop through at
most about eight gate levels (about 300 ps at SS), which was the rule when
each gate sat at the top of its own branch, 220 ps ahead of its flops. Where the exact load
condition is longer, the gate opens on a wider condition known a cycle
ahead, and the flops behind it keep the exact condition in their data-path
mux.

Scan has eight chains. Chains 0 to 6 hold ``clk_core`` flops and chain 7 the
``clk_cfg`` flops, so no chain mixes clocks. ASAP7's SDFH has only QN, so the
chains invert. No chain ends on a synchronizer's first stage. Clock gates are
``ICGx1_ASAP7_75t_R`` cells behind ``bsu_clock_gate``, with SE on
``scan_en``, one for each lane, counter set, table pipeline, output stage and
register group. The clock tree replaces each gate with ``ICGx4_ASAP7_75t_SL``
clones that share its enable, one for each group of up to 160 registers by
location (section Clock tree). Each group of up to eight clones within
30 um takes its test enable from a buffer of its own on the ``scan_en``
net, since the clones stand far from where the gate was placed.

The chains are first stitched at global placement, in bands 10 um tall
across the die. Once the tree is built, each ``clk_core`` chain keeps its
flops and its first and last flop, and the flops between are reordered in
the order in which a walk down the tree reaches them. Most links then join
two flops on one leaf buffer, which takes clock skew off the short
QN-to-SI hold paths. On the placed design the links between leaf nets fell
from about 1,150 to about 170 a chain, for about 10% more length from flop
to flop. ``build/bsu/scan_chains.txt`` lists the chains as placed and
``build/bsu/scan_chains_tree.txt`` as routed.

Clock tree
----------

``clk_core`` has a tree of our own, built on the placed design by
``flow/clock_tree.tcl``. Every sink sees the same stages, so the tree is
balanced by where its cells stand and not by delay cells.

.. list-table:: Stages of the ``clk_core`` tree
   :header-rows: 1

   * - Stage
     - Cell
     - Drives
   * - Root, above the pin and the store macros in front of it
     - ``BUFx24_ASAP7_75t_SL``
     - the top trunk buffer
   * - Trunk, two or three levels
     - ``BUFx24_ASAP7_75t_SL``
     - up to 5 trunk or branch buffers
   * - Branch
     - ``BUFx16f_ASAP7_75t_SL``
     - up to 12 gate-level cells within 40 um
   * - Gate level
     - ``ICGx4_ASAP7_75t_SL`` (a clock gate or its clone), or
       ``BUFx8_ASAP7_75t_SL`` for free registers and macros
     - up to 8 leaf buffers within 30 um (4 for a buffer)
   * - Leaf
     - ``BUFx6f_ASAP7_75t_SL``, or ``BUFx12f_ASAP7_75t_SL`` for a macro
     - up to 20 flops within 15 um, or one macro's clock pins

Each group is found by halving the longer side of its members' box at the
median until it is small enough, and its driver stands at the members'
centroid. A clock gate with more than 160 registers is cloned, one clone for
each group, all on the gate's enable, and each group of up to eight clones
takes its test enable from a buffer of its own. A macro clock pin
carries 25 fF, so each macro gets a leaf buffer of its own. After the tree is
placed, gate-level and leaf drivers whose latest sink is more than 50 ps
ahead of the tree's latest are moved to a slower threshold flavour (SLVT to
LVT to RVT), which keeps the footprint and the load, in up to four rounds.
``clk_cfg`` (118 registers) keeps the tree builder's tree.

On the routed block of run r17 the clock report reads 255.3 to 304.3 ps of
insertion and 49.0 ps of skew at SS over all 12,065 register and macro clock
pins, and 172.1 to 206.4 ps and 34.3 ps at FF.

The detailed router takes the guides of the global route, which keep the
trunk and branch nets on M5 and M6 only in part. Before the detailed route
the flow lifts their planar guides below M5 to M5 and M6, adds a twin beside
every M5 or M6 guide that lies over a strap pair filling its gcell row or
column, and lowers leaf guides above M4 (``flow/clock_guides.tcl``).
Before that, once both trees are built, every tree cell with a pin on a
trunk or branch net moves by whole sites and rows, within 5 um, to a free
place where those pins are 0.2 um clear of the M5 and M6 straps and 3 um
from every other pin of the same net, and is held there
(``flow/tree_spacing.tcl``), since the detailed router joins pins of one
net that stand side by side on M2 or M3.

The detailed router has no layer range for a net, and it leaves the guides
wherever that is cheaper, so the guides alone can't hold the rule. The
clock nets are therefore routed before the others, each stage in a session
of its own (``flow/detail_route.tcl``, ``flow/clock_route.tcl``). The
trunk and branch nets go first and alone, with M2 to M4 filled by
obstructions except 0.2 um around each of their pins and M7 filled whole,
so that between two pins they have only M5 and M6. The leaf nets go next,
alone beside the held trunk wiring, with M5 to M7 filled. The signal nets
are then routed around the clock wiring, which is held as fixed special
wires, and a last route with every net ordinary repairs what that leaves,
since the router checks no corner, end-of-line or keep-out rule against
special wires.

The clock wiring estimate uses M5's resistance, 19 ohm/um, where the
platform's default is 51 ohm/um. On run r4 the estimate at the tree read 12 to 13%
more insertion than the extracted routing.

Macro models
------------

The project has its own behavioural model of each macro, with the Liberty's
pin names. A write replaces the word. The kit's Verilog models are not used,
because they OR each write into the word and the regfile's has other ports.
The SRAM models give unknown read data in a write cycle and hold their output
when not enabled. The regfile model gives unknown read data when a read and a
write of the same word meet in one cycle. The regfile's write mask is tied
high, since whole words are written.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as it is wide. Utilization is
cell and macro area over the core area less the keep-out, 52% at the
floorplan on the synthesized netlist. The first synthesis sets the outline and
RTL freeze fixes it.

The RTL is frozen at commit ``6ac95b1``. On that RTL the rule gives a die of
233.712 um by 304.560 um (71,179.3 um2) with a core of 229.392 um by
300.240 um, 2.16 um in from each die edge. A later RTL change needs a reason
from a report, a review or a failing test.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_2048x39``
     - 6
     - 20.33 x 166.60
     - 20,322
   * - ``fakeram_256x64``
     - 6
     - 16.72 x 42.00
     - 4,213
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.00
     - 1,873

Every macro has its pins on its west edge on M4, so it is placed R0 or MY and
never rotated. The six buffer strips stand along the north edge in three
face-to-face pairs, bank 0 in the west and bank 2 in the east, the west macro
of each pair MY and the east one R0. Each pair shares a pin channel of about
12 um, where that bank's address, data and control registers sit, and the
pairs stand back to back about 6 um apart. The strip band ends west of the
keep-out. The 78-bit write bus runs from the intake along the south face of
the strips.

The south band holds, from west to east, the intake and code counts at the
west pins, the eight regfiles beside the literal lanes, the estimator lanes
with the six store macros below them, and the merge control, release and
configuration logic in the south-east. The store macros stand in a row of
three face-to-face pairs along the south edge, pair k holding macro k of both
banks. The regfiles stand in two rows of two lanes at the south-west corner;
the two tables of a lane face each other across a 16 um channel that holds
the lane's registers, and a 12 um band between the rows carries the west
lanes' buses east, since over a regfile only M6 runs east-west. No macro
group in the south band is taller than 84 um, so 2 um halos and a write-bus
channel of at least 5 um remain below the strips.

Pins: the match-finder inputs on the west edge, the entropy-coder port on the
east edge between about 20 um and 200 um from the south edge, and the
configuration port, clocks, resets and scan on the south edge with
``clk_core`` at its middle. The north edge has no pins. The 30 um by 30 um
keep-out at the north-east corner gets a placement blockage and routing
blockages on M1 to M9, and the grid stops short of it.

The grid has M1 rails with ASAP7's M2 rails, M5 and M6 straps, and M8 and M9
straps. Each regfile has M5 straps of its own, one every 0.512 um alternating
between VDD and VSS, on its M4 rails, stacked up to M8. M8 has a strap of each
net every 5.4 um and M9 one every 5.376 um, and the M9 straps are the block's
VDD and VSS pins. Signals use M1 to M7.

Manufacturability rules
-----------------------

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Applied by
     - Reported from the routed database
   * - One M7 track in four is reserved for chip nets
     - M7 tracks only on the other three, and thin M7 blockages on the
       reserved ones, counted from the die's west edge
     - block shapes on reserved tracks, zero
   * - Clock above the leaf level on M5 and M6
     - layer range for non-leaf clock nets, M2 to M4 for leaf nets; tree
       cells placed clear of the straps and apart, guides edited, and the
       clock nets routed first, each kind with the other layers filled by
       obstructions (section Clock tree)
     - clock wiring off those layers, zero
   * - One site of padding on each side of every flop and every cell with
       six or more signal pins
     - placement padding on the masters found by query
     - listed instances without padding, zero

Spare cells and decoupling
--------------------------

Spare cells let a later functional fix be made in metal alone. They enter
the netlist at the scan stage, right after the scan flops are swapped in, so
the floorplan's outline still follows the synthesized area. Each cluster
holds the cells below, all LVT, and each data input has a ``TIELOx1`` of its
own beside it. Every output is open, except that each spare flop's QN
drives the next stage of its scan chain. The kit has no 2:1 mux, so the AO22
serves as one with a spare inverter on the select, and no scan flop with
reset, so a spare AND2 gives a later flop its synchronous reset.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Tie cells
   * - ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 1 each
     - 1 each
   * - ``NAND2x1``, ``NOR2x1``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 2 each
   * - ``AND2x2``
     - 2
     - 2 each
   * - ``AO22x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 4 each
   * - ``SDFHx1`` (the design's scan flop)
     - 4
     - 1 each (D)

The block has 72 clusters, 1,296 spare cells and 2,448 tie cells. The spare
flops are clocked from ``clk_core`` and shift with ``scan_en``. They are
stitched into the core chains like any other register, so the chain checks
and the scan flush count them, and their data input is tied low. They
lengthen the core chains by 288 flops. A fix among the 116 ``clk_cfg``
registers can use the spare gates, but not a spare flop, which is on
``clk_core``. Instances
are named ``spare_cNN_<cell>_<k>`` and their tie cells
``spare_cNN_<cell>_<k>_tie_<pin>``.

Clusters go where the registers are. After global placement the design is
legalised once, and the cluster centres are searched over the register
places, the row area outside the placement blockages and the pins of the
block and the macros' clock pins, where port and macro clock buffers stand
later. The row area stands in for the cells, because the tree's trunk
buffers and the repair buffers of global routing take places that no cell
holds yet. The search asks for 18 um to every register, 23 um to every
2 um square of row area and 20 um to every pin, and keeps the best of six
starts. Each cluster is then packed into
the free sites around its centre with the padding rule and held ``FIRM``.
The spare logic cells, their tie cells and tie nets are marked don't-touch,
so repair, resizing and hold fixing leave them alone. The spare flops can't
be held, because they share ``scan_en`` and the clock with every register,
and a held load stops the buffering of those nets. Repair may resize one
like any register, and the final stage counts those.

The plan's 48 clusters of 25 could not cover the registers. The macros
leave the rows in channels, and the strips' channels are 166 um long, so on
the placement of release 1.0 the best of 48 centres left a register 21.5 um
and a cell 25.8 um from a cluster. We read 20 um and 25 um as hard limits,
since the spare report fails above them, and chose 72 clusters of 18, which
keep about the same number of cells (1,296, 1.5% of the placed cells) at
the cost of fewer cells of each kind in a cluster: one XOR2, one XNOR2 and
two inverters, one of which the AO22 needs when it serves as a mux.

Decap goes into the free rows at the end of global routing, after its last
placement change, so the detailed router sees it. The site on each side of a
padded cell stays plain filler, so the padding rule is unchanged. Every bin
of 185 sites by 37 rows (9.99 um square) keeps a tenth of its free sites,
and at least the width of four ``BUFx4``, for the ECO stage's buffers. Each
stretch that takes decap keeps room for a whole ``BUFx4``, and a spare
flop's room to grow to ``SDFHx4`` stays free. The rest of each stretch
takes the widest ``DECAPx10``, ``DECAPx6`` and ``DECAPx4`` that fit, in LVT
to match most of the cells beside them. A full fill leaks under 2 uW in any
flavour. Narrower cells are left out, since they add little capacitance for
many instances.

.. list-table:: Decap cells at SS (0.63 V, 100 C)
   :header-rows: 1

   * - Cell
     - Width (um)
     - fF
     - fF per um2
   * - ``DECAPx4_ASAP7_75t_L``
     - 0.540
     - 1.933
     - 13.26
   * - ``DECAPx6_ASAP7_75t_L``
     - 0.756
     - 2.861
     - 14.02
   * - ``DECAPx10_ASAP7_75t_L``
     - 1.188
     - 4.715
     - 14.70

The capacitance comes from ngspice on the kit's own cell netlists with its
SS model card, read in place (``scripts/decap_cap.py``, which writes
``flow/decap_cap.tsv``). As a cross-check run by hand once, the same method
gave an ``INVx1`` input 0.574 fF against the Liberty's 0.579 fF.

The logic and clock tree draw 14.59 mW at SS on the sign-off workload (run
r24), 13.46 mW of it dynamic, which is 30.8 pF switched per cycle (P over V
squared times f, at 0.63 V and 1.1 GHz). Keeping the step of one cycle's
charge near 5% would take about 600 pF, which the whitespace can't hold.
The decap placed on r24 holds 217.2 pF (51,391 cells, 14,902 um2), so one
cycle's charge drawn from it alone would move the supply by about 14%. That
is an estimate, and a pessimistic one, since it leaves out the capacitance
of idle logic, of the macros and of the grid. The SRAMs draw 55 mW at the
specification's figures, about 126 pF per cycle, which the block's decap
can't carry (a step of some 71% with the logic's), so they rely on their
own decoupling, which the macro views don't describe.

Size
----

The first synthesis at 6 lanes, with the estimator in its final carry-save
form, counted 65,000 cells before the clock tree, scan stitching and repair.
Detailed placement then held 63,873 cells, because repair removes more
synthesis buffers than it adds.

.. list-table:: Cells by unit at synthesis
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - Intake
     - 3,000
     - 4,192
   * - Code counts
     - 9,000
     - 13,973
   * - Literal histogram and drain
     - 4,000
     - 7,065
   * - Segment store control
     - 1,500
     - 3,378
   * - Estimator (plan at 8 lanes, built at 6)
     - 20,000
     - 25,109
   * - Merge control
     - 1,500
     - 3,817
   * - Sequence buffer control
     - 1,500
     - 2,355
   * - Release
     - 2,000
     - 1,687
   * - Configuration (port and registers)
     - 2,500
     - 2,847
   * - Top, resets and ties
     -
     - 577

The code counts carry an incrementer per counter (121) and a gate each, and
the store and merge control register every macro output before use, which
explains most of the difference. The clock tree and hold repair add to the
placed count later.

The plan's estimate of about 50,000 placed cells is replaced by the measured
size, about 78,000 cells routed at 6 lanes (73,623 on run r4, 77,798 on
run r12, 77,988 on run r14 and 77,989 on run r17, with the own clock tree).
Synthesis gives 65,000, and the clock tree, the hold buffers of both
corners, the tie cells (one for each constant input, 647) and timing repair
add the rest. The spare cells of release 1.1 and their tie cells add
3,744, so run r24 places 82,176 cells, decap, fillers and taps aside. No
function was cut and nothing was added to reach a size.

The outline follows from the synthesized area. 8,819 um2 of cells and 26,408
um2 of macros at 52% need 67,744 um2 of core less the keep-out, so a core of
229.392 um x 300.240 um (1.309:1 after rounding to the row and track grid)
inside a die of 233.712 um x 304.560 um, with 2.16 um of margin. The south
band below the 166.6 um strips is then about 131 um tall.

Budgets
-------

At SS the core period is 909 ps. Less 30 ps of uncertainty, about 80 ps of
clock-to-output for an LVT scan flop, 25 ps of setup, 5% derate on the data
path and about 15 ps of derate on unshared clock branches, about 725 ps of
logic and wire remain, roughly 24 gate levels. SRAM clock-to-output is 218 ps
and setup 50 ps in their typical-only views, 240 and 55 ps after the 10%
derate, so every macro output is registered before it is used. Match-finder
inputs keep about 500 ps inside the block and entropy-coder outputs about 430
ps. Port registers must be clocked within 30 ps of the mean arrival.
