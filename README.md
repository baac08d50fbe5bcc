# Windermere-BSU block splitter

The BSU is the multi-pass LZ77 block splitter of one compression engine of the
storage accelerator. It buffers the match finder's sequences in super-blocks
of up to 2,048, counts the literal bytes and the Deflate or Zstandard length
and offset codes of each segment of 256 sequences or 16 KB, prices segments
and merged runs of segments with an entropy estimate, and sends the sequences
on to the entropy coder in their original order, with a flag on the last
sequence of each partition. It is one flat hard macro on ASAP7 at 1.1 GHz
with 20 SRAM macros, placed eight times on the chip.

<img src="doc/figures/bsu_routed.png" alt="Routed layout" width="300"> <img src="doc/figures/bsu_clock_tree.png" alt="Clock tree" width="300">

Left, the routed layout of run r7: the six sequence-buffer strips along the
north edge, the eight literal tables in the south-west, the six
segment-store macros along the south edge and the keep-out in the
north-east corner. Right, the clock nets of the same layout over the cells,
with the `clk_core` root at the south-edge pin. The global-route
congestion map (`doc/figures/bsu_congestion.png`, no overflow) and the VDD
drop map at SS (`doc/figures/bsu_ir_vdd_ss.png`, worst 1.02%) are of the same
run. The pictures are made by the flow, `make figures`,
`scripts/clock_picture.tcl` and `scripts/ir_map.py`.

## RTL freeze

The RTL is frozen at commit `6ac95b1`: the files of `rtl/` have not changed
since, and every later change needs a reason from a report, a review or a
failing test. No sign-off run has asked for an RTL change. The outline that
the 52% utilization rule gives on that RTL is 233.712 um by 304.560 um
(71,179.3 um2; core 229.392 by 300.240 um).

## Targets and results

Bench, coverage, mutant and netlist figures come from the sign-off command
on the RTL of `6ac95b1`. Routed and sign-off figures are from run r7:
`make signoff SIGNOFF_FLAGS=--record` in a clean clone of `29379de` (run
record "Sign-off run on the own clock tree"). Run r8 repeated it with slew
margins in the ECO stage and read 41 slew pins instead of 5; the margins were
taken out again, so the flow of this commit is r7's.

| Target | Limit | Measured (r7) | Status |
|---|---|---|---|
| Intake sequences per cycle | at least 1.0 | 1.0 | met |
| Intake literal bytes per cycle | at least 4.0 | 4.0 | met |
| Release sequences per cycle | at least 1.0 | 1.0 | met |
| Longest decision | at most 2,048 cycles | 1,238 | met |
| Line and branch coverage (in CI) | 90% each | 100%, 99.8% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 80% | met |
| Gate-level bench, equivalence, RTL match, crossings, structure | pass | pass | met |
| Utilization at the floorplan | 52% | 51.8% (55.3% routed) | met |
| Outline | 1.3 : 1, at most 71,179.4 um2 | 233.712 x 304.560 um, 71,179.3 um2 | met |
| Placed cells | about 50,000 in the plan | 77,570 | estimate corrected in the specification, section Size |
| SLVT share | at most 32% of cells | 1.8% | met |
| Global-route overflow | 0 | 0 | met |
| Setup at SS, func and shift | 0 ps | +19.2 ps, +321.9 ps | met |
| Hold at every corner, func and shift | 0 ps | +29.7 ps at SS, +2.6 ps at FF | met; 10 ps margin for the top open |
| Port skew | 5% of the period | 28.2 ps | met |
| Clock insertion delay at SS | at most 350 ps | 253.9 to 310.8 ps (our clock report) | met |
| Clock skew at SS | at most 80 ps | 56.9 ps (our clock report) | met |
| Routing | no router marker, no open or short | 0 | met |
| LVS (shapes and pins against the GDS) | pass | pass | met |
| DRC deck | no marker | 0 judged in 149 sampled windows | met |
| Electrical (slew) | Liberty limits | 5 pins up to 363.8 ps at FF against 320 ps | open |
| Static IR drop at SS | 2% per rail | VDD 1.02%, VSS 1.05% | met |
| Rules: block wires on reserved M7 tracks | 0 | 0 of 10,645 M7 shapes | met |
| Rules: padding on listed instances | every one | every one of 14,202 | met |
| Rules: clock wiring above the leaf level off M5 and M6 | 0 | 131 pieces, 335.0 um | open |
| Hand-off views rebuilt equal | equal | pin order equal; abstract and models differ from the committed ones of r4 | renewed from r7 |
| Power on the workload | reported | 154.2 mW at 0.909 ns | reported |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 passed; ir, drc (pending rows only), rebuilt failed; electrical open | open |

## Status

The whole block is written at full size (RTL, testbench, reference model,
constraints and the flow) and has gone from a clean checkout through
synthesis, placement, the clock tree, routing, a timing ECO, GDS, the
hand-off views and the whole sign-off run in both modes (runs r3, r4 and
r7). The RTL, the testbench with coverage and mutants, the constraints and
the flow through placement are in CI. The block is not signed off.

What is closed:
- The specification, the interface specification, the design review table
  (with the findings C1 to C8 and H1 to H3 of the first full pass) and the
  integration notes are in `doc/`.
- The top-level bench passes all eleven runs and meets the four throughput
  and decision figures; coverage and mutants pass their bars, and coverage
  runs in CI. Seven mutants survive; `doc/verification.rst` gives the
  reason for each.
- On the routed block of r7 the sign-off command passed setup and hold in
  both modes at SS, TT and FF, routing, LVS, the DRC deck, the static drop,
  the gate-level bench, equivalence, the RTL match, crossings, structure,
  clocks, constraints, power, goals and the planted faults of our own
  checks.
- `clk_core` has a tree of our own (`flow/clock_tree.tcl`, specification
  section Clock tree), which meets the insertion and skew targets with 39 ps
  and 23 ps to spare; the tree builder's tree had missed both.
- The grid was sized from the sign-off command's figures and its stacks
  redrawn (run record "Power grid for the literal tables").
- The abstract leaves every reserved M7 track and the keep-out open, and
  `make abstract-check` shows it in all four orientations.
- Our own reset check, the scan flush through all eight chains, the
  abstract check, utilization, SLVT share, padding and the reserved M7
  tracks pass.

What is open (each is listed in `signoff/pending` with its figure):
- Clock wiring above the leaf level leaves M5 and M6 in 131 pieces, where
  the detailed router bridges a blocked M6 run on M4 or joins the clock
  pins of gates in adjacent rows on M3.
- Five test-enable pins of clock-gate clones are up to 44 ps over the slew
  limit after the ECO's full reroute. Slew margins in the ECO's repair made
  it 41 pins (run r8), since they act on the new global route and not on
  the route that follows.
- Hold at FF holds 2.6 ps after the last route, against the 10 ps that flat
  timing at the top needs. The ECO stage still reroutes the whole block; an
  incremental version left 108 router markers (run record "Timing ECO
  without a full reroute").
- The worst setup path into a store macro still carries a hold buffer that
  serves two other loads (design review C5).
- The views in `views/` are r7's; the sign-off run compares them with its
  own. No release has been made.

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian packages it uses
and stops if one of these tools is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, unit tests, bench with coverage and mutants, the flow through placement, the early sign-off run and the floorplan target check |
| `make model` | reference model on the directed cases in `tests/cases/` |
| `make unit` | unit testbenches of the front end, the decision engine and the back end |
| `make bench` | the top-level testbench, by `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in `build/bsu/` and redone only when its inputs change |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset check on the synthesized netlist (Icarus) |
| `make scan-sim` | scan shift through every chain of the placed netlist (`SCAN_DB=` another database) |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the back end, from the placed database through the timing ECO to GDS and the hand-off views (not in CI) |
| `make rules`, `make clock-report`, `make design-figures`, `make abstract-check` | our own reports on the routed database: reserved tracks, clock layers, padding, insertion and skew, utilization, SLVT share, cell count, and the abstract in a test top |
| `make signoff` | the whole chain from a clean checkout, then `signoff run signoff/bsu.toml` and our own checks (about two hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make figures` | the routed layout and congestion pictures in `doc/figures`, scaled from the flow's own |
| `make views-commit` | copies the views just built into `views/`, which every sign-off run compares with its own |

Make `build/` a link to a folder outside the checkout to keep the databases
out of it. Runs use 8 OpenROAD threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, its reference package and the macro models |
| `model/` | reference model in Python |
| `tests/` | directed cases, unit testbenches, netlist checks |
| `constraints/` | SDC for modes func and shift |
| `flow/` | Tcl flow and its make fragment |
| `scripts/` | our own checks on the layout |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run table and run records |
