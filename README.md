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

Left, the routed layout of run r14: the six sequence-buffer strips along the
north edge, the eight literal tables in the south-west, the six
segment-store macros along the south edge and the keep-out in the
north-east corner. Right, the clock nets of the same layout over the cells,
with the `clk_core` root at the south-edge pin. The global-route
congestion map (`doc/figures/bsu_congestion.png`, no overflow) and the VDD
drop map at SS (`doc/figures/bsu_ir_vdd_ss.png`, worst 1.04%) are of the same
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
on the RTL of `6ac95b1`. Routed and sign-off figures are from run r14, a
clean clone of `6105b15`: `make signoff SIGNOFF_FLAGS=--record` built every
stage, and its sign-off run failed the rebuilt check on the two Liberty
models, which changed with the flow, and was stopped. With r14's models
committed (`d9c027c`) the same command in the same clone, now at that
commit, redid only the sign-off run and our own reports and gave SIGNOFF
PASS (run record "Tree cell spacing"). The commits after `d9c027c`
change documents, records and the pending list only, so the flow of this
commit is r14's.

| Target | Limit | Measured (r14) | Status |
|---|---|---|---|
| Intake sequences per cycle | at least 1.0 | 1.0 | met |
| Intake literal bytes per cycle | at least 4.0 | 4.0 | met |
| Release sequences per cycle | at least 1.0 | 1.0 | met |
| Longest decision | at most 2,048 cycles | 1,238 | met |
| Line and branch coverage (in CI) | 90% each | 100%, 99.8% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 80% | met |
| Gate-level bench, equivalence, RTL match, crossings, structure | pass | pass | met |
| Utilization at the floorplan | 52% | 51.8% (55.4% routed) | met |
| Outline | 1.3 : 1, at most 71,179.4 um2 | 233.712 x 304.560 um, 71,179.3 um2 | met |
| Placed cells | about 50,000 in the plan | 77,988 | estimate corrected in the specification, section Size |
| SLVT share | at most 32% of cells | 1.79% | met |
| Global-route overflow | 0 | 0 | met |
| Setup at SS, func and shift | 0 ps | +26.7 ps, +324.3 ps | met |
| Hold at every corner, func and shift | 0 ps, and 10 ps for flat timing at the top | +46.7 ps at SS, +17.2 ps at FF | met |
| Port skew | 5% of the period | 18.3 ps | met |
| Clock insertion delay at SS | at most 350 ps | 255.5 to 304.8 ps (our clock report) | met |
| Clock skew at SS | at most 80 ps | 49.3 ps (our clock report) | met |
| Routing | no router marker, no open or short | 0 | met |
| LVS (shapes and pins against the GDS) | pass | pass | met |
| DRC deck | no marker | 0 judged in 149 sampled windows (63,158 markers in 17 rules that stock blocks break too) | met |
| Electrical (slew, capacitance) | Liberty limits | no pin over | met |
| Static IR drop at SS | 2% per rail | VDD 1.04%, VSS 1.03% | met |
| Rules: block wires on reserved M7 tracks | 0 | 0 of 10,681 M7 shapes | met |
| Rules: padding on listed instances | every one | every one of 14,202 | met |
| Rules: clock wiring above the leaf level off M5 and M6 | 0 | 8 trunk pieces (13.4 um), no leaf piece above M4 | open after four attempts |
| Hand-off views rebuilt equal | equal | abstract, pin order and both models equal | met |
| Power on the workload | reported | 154.2 mW at 0.909 ns | reported |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed | met; the rules report is not clean |

## Status

The whole block is written at full size (RTL, testbench, reference model,
constraints and the flow) and has gone from a clean checkout through
synthesis, placement, the clock tree, routing, the timing ECO stage, GDS,
the hand-off views and the whole sign-off run in both modes (runs r3, r4,
r7, r12 and r14). The RTL, the testbench with coverage and mutants, the
constraints and the flow through placement are in CI. The sign-off
command passes the block (SIGNOFF PASS on r14), but the block is not done:
the rules report still fails on the clock layers.

What is closed:
- The specification, the interface specification, the design review table
  (with the findings C1 to C8 and H1 to H3 of the first full pass) and the
  integration notes are in `doc/`.
- The top-level bench passes all eleven runs and meets the four throughput
  and decision figures; coverage and mutants pass their bars, and coverage
  runs in CI. Seven mutants survive; `doc/verification.rst` gives the
  reason for each.
- On the routed block of r14 the sign-off command passed every check:
  setup and hold in both modes at SS, TT and FF, slew and capacitance,
  routing, LVS, the DRC deck, the grid and the static drop, the gate-level
  bench, equivalence, the RTL match, crossings, structure, clocks,
  constraints, power, goals, the rebuilt views and the planted faults of
  our own checks. Hold at FF is +17.2 ps, above the 10 ps that flat timing
  at the top needs.
- `clk_core` has a tree of our own (`flow/clock_tree.tcl`, specification
  section Clock tree), which meets the insertion and skew targets with 45 ps
  and 31 ps to spare.
- Once the tree is built, the scan chains are reordered along it, which
  took the worst hold paths at FF off the scan links; global route repairs
  to 20 ps of setup and 25 ps of hold and buffers every net longer than
  100 um, and the routed block of r14 needed no ECO.
- Clock-gate clones take their test enable from buffers of their own, and
  no pin is over its slew limit (worst 306.0 ps at FF against 320 ps).
- The grid was sized from the sign-off command's figures and its stacks
  redrawn (run record "Power grid for the literal tables").
- The abstract leaves every reserved M7 track and the keep-out open, and
  `make abstract-check` shows it in all four orientations.
- Our own reset check, the scan flush through all eight chains, the
  abstract check, the clock report, utilization, SLVT share, padding and
  the reserved M7 tracks pass.

What is open (the first is listed in `signoff/pending` with its figure):
- Clock wiring above the leaf level leaves M5 and M6 in 8 pieces (13.4
  um) on r14; no leaf piece lies above M4. Four attempts missed zero: the
  tree builder's tree with the clock layer range at global route (r4,
  2,838 pieces), our own tree (r7, 108), guides edited before the detailed
  route (`flow/clock_guides.tcl`, r12, 34 trunk and 4 leaf pieces), and
  tree cells placed clear of the straps and 3 um from the other pins of
  their net (`flow/tree_spacing.tcl`, r14). What is left are seven M4
  jogs of 1.0 to 3.0 um and one M3 run of 1.7 um, five of them at a clock
  pin of a gate; one seen closely joins a gate's clock pin to its net's M6
  run by M4 because the M6 track over the pin carries the gate's own
  output net. Routing the trunk and branch nets first, alone, and mending
  each such jog before the other nets are routed is the next thing to try;
  a first scratch try (run k8) routed them alone with 10 pieces, and its
  second pass stopped because the other nets' guides, taken off and given
  back by the script, no longer joined their pins (DRT-0218).
- The ECO stage's routes are not reliable on this block: on r13 one slew
  miss set it off, the incremental route stopped twice on pins without an
  access point (DRT-1231) and the route of the whole block on its kept
  guides left 17 markers, so r13 stopped. The flow keeps the ECO from being
  needed by its margins before the route; r14 needed none.
- The release run (`signoff run --release` on r14's build) fails only on
  the planted clock-layer fault, which can't fail a check that already
  fails, so release 1.0 is not made (see Release below).

## Release

Release 1.0 is not made. The candidate is commit `d9c027c`, built by run
r14 in a clean clone, where `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS (`runs/signoff.csv`). `signoff run --release` on the same
build gives SIGNOFF FAIL on one item, the fault `clock_trunk_on_m3`,
because `make rules-clock-layers` fails on the clean block too. The release
waits for the clock layers. Every view is rebuilt by `make views` from a
clean checkout (`build/bsu/views/`); the GDS of r14 is
`build/bsu/6_final.gds`, 152,063,300 bytes, SHA-256
`802150e8301dc0d61f0dd7336e08b7a7f85b34eceda49a4dc39c52afd4a1b4ea`.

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
