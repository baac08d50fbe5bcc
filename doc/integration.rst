Integration notes
=================

The BSU is handed to chip integration as one flat hard macro, placed eight
times on the chip. These notes give what the top level needs to place,
route, power, clock and time it. The ports and their behaviour are in the
interface specification, and the reasoning behind the floorplan is in the
specification, section Floorplan. Each figure names the run that made it.
The figures come from run r18, the sign-off run of release 1.0.1, unless
another run is named. Its layout is release 1.0's (run r17): the same DEF and
the same GDS but for the stream's time records. The pins and chain lengths
were the same on runs r4, r7 and r12.

Outline and keep-out
--------------------

The outline is fixed at RTL freeze. Coordinates are in the block's own
frame, from its south-west corner in orientation R0.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 233.712 um x 304.560 um, 71,179.3 um2
   * - Core
     - 229.392 um x 300.240 um, 2.16 um inside the die
   * - Keep-out
     - x 203.712 to 233.712 um, y 274.560 to 304.560 um (the north-east
       30 um x 30 um), free of cells, macros and block shapes on every layer
       for the chip's process and voltage monitor

The abstract has no shape in the keep-out on any layer. Its macro is still a
rectangle, because the ASAP7 technology LEF has no OVERLAP layer, so a
placer treats the keep-out as part of the block. The monitor is therefore
placed by hand and fixed, and routing and DRC then see the corner as free.

Orientation and placement grid
------------------------------

The chip's reserved M7 tracks lie at x = 0.016 + 0.256 k um from the chip's
origin, and its M4 and M5 tracks at 0.012 + 0.048 k um, as the block's own.
A copy may only go where its reserved tracks and its pins land on these.

In R0 a block track at 0.016 + 0.256 j lands on a chip track when the
origin x is a multiple of 0.256 um, and the south pins (M5, at 0.012 +
0.048 i) land when it is a multiple of 0.048 um, so x is a multiple of
0.768 um. Mirrored in x, the block track goes to X + 233.712 - 0.016 -
0.256 j. The width is 912 pitches and 0.240 um, so X + 0.240 - 0.032 must be
a multiple of 0.256, which gives X = 0.048 + 0.256 n. No such X puts the
south pins on the chip's M5 tracks as well, so the chip adds an M5 track
pattern through them over each mirrored copy. The west and east pins (M4,
at 0.012 + 0.048 i) need y on a multiple of 0.048 um, or 0.024 um past one
when the copy is flipped in y, since the height is exactly 6,345 pitches.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Origin x (um)
     - Origin y (um)
     - Keep-out corner
     - Extra M5 tracks
   * - R0
     - 0.768 n
     - 0.048 m
     - north-east
     - none
   * - MX
     - 0.768 n
     - 0.024 + 0.048 m
     - south-east
     - none
   * - MY
     - 0.048 + 0.256 n
     - 0.048 m
     - north-west
     - pitch 0.048 um at offset (X + 233.700) mod 0.048
   * - R180
     - 0.048 + 0.256 n
     - 0.024 + 0.048 m
     - south-west
     - as MY

The origin is the lower-left corner of the placed copy. For example, an MY
copy at x = 76.848 um (n = 300) needs M5 tracks at offset 0.036 um. R0 and
MX need nothing extra and are the ones to prefer. An MY copy on the R0 grid
puts its reserved tracks 48 nm beside the chip's and closes all 913 of them.
``make abstract-check`` shows each orientation on its grid with every
reserved track open and every pin routed (run record "Hand-off views from
run r4").

Pins
----

The west and east pins are on M4 and the south pins on M5, 24 nm wide and
0.24 um deep, each on a track. The north edge has no pins. The pin order
(``views/bsu_pins.csv``) gives every pin with its edge, layer, position and
direction, the west and east edges from south to north and the south edge
from west to east. Positions below are pin centres of runs r4, r7, r12, r14
and r17, which are equal.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Span
   * - West, 98 pins
     - ``mf_valid``, ``mf_ready``, ``mf_seq_valid``, ``mf_last``,
       ``mf_lit_valid[3:0]``, ``mf_lit_data[31:0]``, ``mf_seq[57:0]``, bit 0
       first
     - y 74.172 to 129.900 um
   * - East, 82 pins
     - ``ec_valid``, ``ec_ready``, ``ec_data[79:0]``
     - y 20.988 to 199.020 um, south of the keep-out
   * - South, core test group
     - ``rst_core_n``, ``scan_en``, ``scan_in[6:0]``, ``clk_core``,
       ``scan_mode``, ``scan_out[6:0]``
     - x 100.860 to 132.876 um, ``clk_core`` at 116.844 um
   * - South, configuration group
     - ``clk_cfg``, ``rst_cfg_n``, ``scan_in[7]``, ``scan_out[7]``,
       ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr[5:0]``,
       ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - x 215.916 to 230.700 um

Power
-----

VDD and VSS are pins on M9 straps, 1.6 um wide, 42 of each net, from
y = 2.151 um up to 302.409 um. VSS straps start at x = 5.360 um and VDD
straps at 8.048 um, each net every 5.376 um, so the two nets alternate every
2.688 um. The straps east of the keep-out's west edge stop below it. M8
straps of 1.6 um, one of each net every 5.4 um, lie below them and are
obstructions in the abstract, so the chip reaches the block only through the
M9 pins.

The sign-off command gives the block 154.2 mW at SS on the sign-off
workload (run r18), by group (``scripts/power_split.py`` on the run's power
report):

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Clock tree and clock gates
     - 5.89
   * - Registers
     - 5.17
   * - Combinational logic
     - 2.70
   * - Logic in all
     - 13.76
   * - Macros, their own Liberty power: 8 ``fakeregfile_64x64`` at 6.04,
       6 ``fakeram_256x64`` at 3.10, 6 ``fakeram7_2048x39`` at 3.09
     - 85.46
   * - Macros, the specification's SRAM power: 8 at 2.0, 6 at 2.5, 6 at 4.0
     - 55.00
   * - Total, the command's (logic, both macro figures)
     - 154.22

Leakage is 3.75 mW of this, 2.58 mW of it in the macros. The command adds
the specification's SRAM power to the macro models' own internal power, so
its total counts the SRAMs twice. With the specification's SRAM figures
alone the block draws about 68.8 mW (13.76 + 55.0), or about 109 mA on each
rail at 0.63 V. That is an estimate: the SRAM views are typical-only
fakerams, and the specification's figures stand for the real memories.

The drop analysis ran at the command's higher total, 154.2 mW (about
245 mA on each rail). The block's own static drop at SS is then 1.04%
(6.55 mV) on VDD and 1.03% (6.52 mV) on VSS, worst at the clock buffer of a
literal table, with ideal supplies at the M9 pins (run r18). The limit of 2%
of 0.63 V (12.6 mV) is shared with the top level, since the drops of the two
levels add, so the top has about 6 mV left on each rail.

Spare cells and decap
---------------------

The block carries 72 clusters of spare cells for metal-only changes after
tape-out, 1,296 cells in all, listed with their places and tie cells in
``views/bsu_spares.csv`` (instance, master, lower-left corner in um in the
block's own coordinates, orientation, and each input pin with its tie
cell). Each cluster holds two inverters and two buffers of two strengths,
NAND2, NOR2, two AND2, OR2, XOR2, XNOR2, AO22, AOI22, OAI22 and four
``SDFHx1`` scan flops, all LVT, and the specification's section "Spare cells
and decoupling" gives the list. On run r24 every register lies within
17.4 um of a spare flop and every cell within 19.7 um of a cluster.

Each spare input is tied low by a ``TIELOx1`` of its own, placed beside it,
and every output is open. A metal-only change uses a spare gate in three
steps:

- cut the tie cell's wire to the input (the tie cell stays, driving
  nothing) and route the new signal to the input;
- route the gate's output to the loads it now drives;
- time the change on the block's own SPEF and constraints, since the new
  wires are not in the models.

The spare flops are scan flops on the core chains, clocked from
``clk_core`` with their data input tied low. A change that uses one keeps
its clock, scan input and output in the chain, cuts the tie on ``D`` and
drives ``D``; a spare AND2 in front of ``D`` gives it a synchronous reset,
since the kit has no scan flop with reset. Repair may have upsized a spare
flop like any register (four, one of them to SDFHx3, on run r24); the list gives each one's
master as built.

Decap fills the free rows, 51,391 ``DECAPx10``, ``DECAPx6`` and
``DECAPx4`` cells (LVT) with 217.2 pF at SS, from the kit's device
models. The logic and clock tree switch about 30.8 pF a cycle on the
sign-off workload (13.46 mW of dynamic power on run r24), so one cycle's charge drawn from the decap alone would
move the supply by about 14%. That is an estimate, which leaves out the
capacitance of idle logic, the macros and the grid. The SRAMs, at the
specification's 55 mW, switch about 126 pF a cycle, which this decap can't
carry, so their own decoupling must be judged with the real memories. Every
10 um bin keeps free sites for the ECO stage, at least 456 sites in the
fullest bin against 28 for four ``BUFx4``.

Routing over the block
----------------------

Block signals use M1 to M7, and M8 and M9 carry power only. In the block's
frame the reserved M7 tracks are x = 0.016 + 0.256 k um, k = 0 to 912. Each
is open over the whole height of the block, the keep-out included, for a
chip wire of the layer's 32 nm width: the abstract leaves 48 nm on each side
of the track, which is the nearest block wire's edge and keeps the M7
spacing of 32 nm. M1 to M6 are closed but for the keep-out, M8 is closed
only over the straps, and M9 only at the supply pins. The abstract carries
no cut-layer obstructions, and the block's V7 and V8 cuts all lie under its
M8 straps.

Clocks
------

``clk_core`` (909 ps) and ``clk_cfg`` (5 ns) are asynchronous to each other.
The top balances its tree to the clock insertion delay that the Liberty
models give as ``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
   * - ``clk_core``
     - 255.3 to 304.3
     - 172.1 to 206.4
     - 49.0
     - 34.3
   * - ``clk_cfg``
     - 68.1 to 72.5
     - 42.2 to 46.6
     - 4.4
     - 4.4

These are the arrivals at every register and macro clock pin in mode func
(``scripts/clock_report.tcl``, run r18), including about 22 ps at SS from the
constraints' driving cell to the root buffer. The sign-off command read a
mean arrival of 261.0 ps for ``clk_core`` at the port registers at SS, and
a port skew of 18.9 ps. The models' ``min_clock_tree_path`` and
``max_clock_tree_path`` are the block's early and late insertion from the
clock pin, with the 5% derates and the driving cell's slew at the pin but
not its delay: for ``clk_core`` 221.96 to 304.26 ps at SS and 149.61 to
206.41 ps at FF, for ``clk_cfg`` 57.39 to 72.50 ps at SS and 36.28 to
46.61 ps at FF (rising clock; run r18).

Timing at the ports
-------------------

The budgets count from the mean clock arrival at the block's port
registers, at the specification's uncertainties. The block was closed with
every input, the clocks included, driven by a ``BUFx4_ASAP7_75t_R`` and
every output loaded with 5 fF, and with 5% derates on cell and net delays
(10% on the macros). The BUFx4 gives 15.2 to 17.4 ps of slew at the data
inputs at SS (6.8 to 8.2 ps at FF), 33.2 ps at ``ec_ready``, 27.5 ps at
``rst_core_n`` and 46.2 ps at ``clk_core`` at SS (16.0, 13.3 and 22.2 ps at
FF), and up to 48.7 ps at the test ports. Each output gets 5 fF as its
``max_capacitance`` in the models.

The chip need not put a driver against every input. The models cover any
input slew from that of the BUFx4 up to each input's ``max_transition``,
which is 90 ps at SS and FF on every input, the clock pins included,
whether the input is driven by that buffer or by a ramp. The block keeps
every port budget at 90 ps (on run r24 the least port slack with every input at 90 ps is +41.4 ps of setup and +50.5 ps of hold at SS, in mode func), and ``clk_core``'s insertion
stays within 350 ps. The models' check arcs, clock-to-output arcs and clock
tree paths are tables over the data pin's and the clock pin's slew, with
entries at the closure slew, midway and at 90 ps, each fitted to the worst
of the block's own timing with the BUFx4 and with a ramp. ``make
model-check`` compares models and block at 14 slew points per corner, the
points between the entries included. They are never more than 1 ps
optimistic (+0.94 ps at worst between entries), and at the closure
slew they are up to about 2 ps pessimistic, with ``clk_core``'s clock tree
path range about 7 ps wider than the block's insertion.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode func, input / output
     - Mode shift, input / output
   * - ``mf_*``
     - ``clk_core``
     - 380 ps / 380 ps
     - 2.0 ns / 2.0 ns
   * - ``ec_ready``, ``ec_valid``, ``ec_data``
     - ``clk_core``
     - 450 ps / 450 ps
     - 2.0 ns / 2.0 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 180 ps / 180 ps
     - 2.0 ns / 2.0 ns
   * - ``cfg_*``
     - ``clk_cfg``
     - 2.25 ns / 2.25 ns
     - 2.0 ns / 2.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 1.0 ns / 1.0 ns
     - 2.0 ns / 2.0 ns
   * - ``rst_core_n``, ``rst_cfg_n``
     - their own, and ``clk_core`` for ``rst_cfg_n`` too, since the core
       synchronizes it as well
     - at most 909 ps to the synchronizers, no hold check
     - 2.0 ns, past the synchronizers; ``rst_cfg_n`` at most 10 ns to
       ``clk_core``, no hold check

In mode shift both clocks run at 10 ns. Every input lands in a flop, and
every output comes from one, except ``ec_ready``, which drives the output
register enable and the queue pop directly. The entropy coder must therefore
deliver ``ec_ready`` within its 450 ps budget in the same cycle.

The timing models are fitted to the block's own timing at these budgets,
drive and load (``flow/model_fit.py``, run record "Hand-off views of release
1.0.1"). ``make model-check`` times each corner's two models in a wrapper
with the hand-off SDC's port constraints and the 5% derates on the models'
delay arcs, and the block on its final database with its own constraints,
and compares the worst slack at every port edge, at 14 slew points per
corner: the BUFx4 on every input, a ramp at the closure slew, midway and at
90 ps on the data inputs, the clock pins or both, and a ramp at a quarter
and three quarters of the way, between the table's entries. On run r24:

.. list-table::
   :header-rows: 1

   * - Points
     - SS, most optimistic / most pessimistic
     - FF, most optimistic / most pessimistic
   * - the twelve points on table entries
     - +0.05 / -3.24
     - +0.05 / -3.39
   * - a quarter of the way
     - +0.90 / -1.21
     - +0.94 / -1.12
   * - three quarters of the way
     - +0.51 / -0.53
     - +0.64 / -0.55

Each figure is the model's worst slack less the block's at any port edge,
in ps, so a positive figure is optimism; the check fails above 1 ps.
Release 1.0's models read up to 25.8 ps more setup slack and 31.0 ps more
hold slack at SS (18.0 and 18.7 ps at FF), and 244.2 ps more at
``rst_core_n``.

The chip reads the two models of a corner as a pair: ``bsu_ss.lib`` for max
(setup) analysis and ``bsu_ss_min.lib`` for min (hold) analysis, in OpenSTA
``define_scene ss -liberty_max ... -liberty_min ...`` or ``read_liberty
-max`` and ``read_liberty -min`` (in other tools, the min library of the
corner). Their check arcs are equal; their clock-to-output arcs are fitted
to the latest arrival in the max model and to the earliest in the min
model, since one arc can't hold both: the block's early arrival at an output
lies further below its late one than the 5% derates reach. Read alone, the
max model is exact for setup and for hold at the inputs, and up to about
25 ps optimistic for hold at the outputs. The check arcs carry the block's
derates; the clock-to-output arcs take the chip's 5% cell derates like
every cell, and are exact with them. Apply no ``-cell_check`` derate to the
models.

The fit holds from the closure slew up to 90 ps at the inputs, and at the
closure load. An input slew above the ``max_transition``, one below the
BUFx4's, or a load above 5 fF is outside the models and was not measured.

The hand-off SDC (``bsu_func_ss.sdc`` and the others) are the block's own
constraints with each port delay resolved to a number against the clock's
edge at its port, for that corner: the budget plus the arrival at the
reference register that the sign-off command's helper chose (late for max,
early for min). They time the block's netlist and SPEF as its own
constraints do (within 0.001 ps at every port edge on run r18) and need no
helper. Their port part, without the crossing and the macros' derates, is
what the models were fitted with, so a top that times the models against
other budgets sees the same arcs.

Test
----

Scan has eight chains, each from ``scan_in[k]`` to ``scan_out[k]``, shifted
in mode shift with ``scan_en`` and ``scan_mode`` high and both clocks at
100 MHz. ASAP7's SDFH has only QN, so each stage inverts, and a chain of odd
length returns the pattern inverted. The 288 spare flops are on the core
chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run r24)
   * - 0 to 5
     - ``clk_core``
     - 1,766 each (returns as shifted in)
   * - 6
     - ``clk_core``
     - 1,765 (returns inverted)
   * - 7
     - ``clk_cfg``
     - 117 (returns inverted)

The chains are stitched at placement and reordered along the clock tree
once it is built, so the order of flops in each chain comes from the routed
netlist (``build/bsu/scan_chains_tree.txt``); the ports, lengths and the
first and last flop of each chain stay as placed.

With ``scan_mode`` high the reset synchronizers pass the reset pins straight
through.

Resets and configuration
------------------------

Each reset is asynchronous, synchronized inside the block in its own
domain, and independent of the other. The interface specification, section
Resets, gives what each does.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First transfer after release
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - ``mf_ready`` is high from the 67th ``clk_core`` edge after the
       release, once the literal tables are cleared, so the 68th can take a
       beat
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - the next request once ``cfg_ack`` is low

At power-up ``rst_cfg_n`` must fall no later than ``rst_core_n`` rises, so
that the core never performs a request level left from power-up. Asserting
both together meets this.

The configuration port is a four-phase handshake on ``clk_cfg``: the host
raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
holds them until ``cfg_ack`` rises, then drops ``cfg_req``, and the block
drops ``cfg_ack``. Read data is valid while ``cfg_ack`` is high. An access
takes 25 to 40 ns. The interface specification, section Configuration
port, gives the rules when requests and resets meet.

Hand-off views
--------------

``make views`` builds ``build/bsu/views/`` from the final database, each
timing view in an OpenROAD session of its own corner. The abstract, the pin
order and both Liberty files are also committed in ``views/``, and every
sign-off run compares them with the ones it has just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``bsu.gds``
     - layout
     - no
   * - ``bsu.lef``
     - abstract, written by ``flow/views.tcl``
     - ``views/bsu.lef``
   * - ``bsu_pins.csv``
     - pin order
     - ``views/bsu_pins.csv``
   * - ``bsu_ss.lib``, ``bsu_ff.lib``
     - timing models for mode func, for max (setup) analysis
     - ``views/``
   * - ``bsu_ss_min.lib``, ``bsu_ff_min.lib``
     - timing models for mode func, for min (hold) analysis
     - ``views/``
   * - ``bsu.v``
     - final netlist without fillers
     - no
   * - ``bsu_ss.spef``, ``bsu_ff.spef``
     - parasitics; ASAP7 has one extraction rule set, so both are one
       extraction
     - no
   * - ``bsu_func_ss.sdc``, ``bsu_func_ff.sdc``, ``bsu_shift_ss.sdc``,
       ``bsu_shift_ff.sdc``
     - constraints of both modes at each corner, port delays resolved to
       numbers
     - ``views/``
   * - ``bsu_spares.csv``
     - spare cells with their places and tie cells, written by the final
       stage
     - ``views/bsu_spares.csv``
   * - ``bsu_rules.rpt``
     - rules report (reserved tracks, clock layers, padding)
     - no

The committed abstract and pin order come from run r11's final database,
and r24 rebuilt them equal; the models, the hand-off SDC and the spare list
come from run r24. The models give ``VDD`` and ``VSS`` as
``pg_pin`` with a voltage map (0.63 V at SS, 0.77 V at FF) and every signal
pin its related supplies. ``make abstract-check`` tests the abstract and the
pin order, ``make model-check`` the models and the hand-off SDC, and ``make
views-commit`` copies the views of a new run into ``views/``. The GDS's time
records are fixed at 2000-01-01 00:00:00, so that a rebuild gives the same
checksum (``make stream-check``).

Open items
----------

Release 1.1 is a candidate (run r24, with the RTL repairs), not a release:
the sign-off command passes it (30 checks, faults 7 of 7), and its
release run has not been made.What the block does not carry or was not analyzed for, for
the chip team to judge:

- The decap's step of about 14% for one cycle's charge is an estimate
  from the switched capacitance alone, and the SRAMs' own decoupling is
  not described by their views.
- The drop was analyzed statically only. No dynamic or vectorless drop
  analysis was run, and no current waveform of the clock edge is given.
- No spare flop serves the 117 ``clk_cfg`` registers, and the distance to
  a cluster is to its middle: a cluster spans up to about 10 um, so the one
  cell of a kind that a fix needs can be farther.
- The models are not measured for an input slew below the BUFx4's or above
  90 ps, or a load above 5 fF.

Known weaknesses of the flow: the router checks no corner, end-of-line or
keep-out rule against held special wires, so the flow's clock routes end
with a repair route of the whole block, and the sign-off route check and
DRC deck are the judges of the result. With the decap the signal route took
32 minutes at 8 threads and peaked at 25.2 GB of the machine's 47 GB (run
r24; 36 minutes and 39.6 GB on r21). Repair may upsize a spare flop that
drives a chain link to another leaf (four on r24), since the flops can't be
held out of repair without stopping the buffering of ``scan_en``.
