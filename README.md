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

Left, the routed layout of run r17, which release 1.0.1 (run r18) keeps
unchanged: the six sequence-buffer strips along the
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
on the RTL of `6ac95b1`. Routed and sign-off figures are from run r18, a
clean clone of `e274d0c` in which `make signoff SIGNOFF_FLAGS=--record` built
every stage and ran the sign-off command and our own checks. Its layout is
release 1.0's (run r17): the same cells, routes and DEF, and the same GDS
but for the stream's time records. The commits after `e274d0c` change the
record and documents only, so make redoes nothing for them.

| Target | Limit | Measured (r18) | Status |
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
| Placed cells | about 50,000 in the plan | 77,989 | estimate corrected in the specification, section Size |
| SLVT share | at most 32% of cells | 1.79% | met |
| Global-route overflow | 0 | 0 | met |
| Setup at SS, func and shift | 0 ps | +28.9 ps, +324.6 ps | met |
| Hold at every corner, func and shift | 0 ps, and 10 ps for flat timing at the top | +47.2 ps at SS, +16.4 ps at FF | met |
| Port skew | 5% of the period | 18.9 ps | met |
| Clock insertion delay at SS | at most 350 ps | 255.3 to 304.3 ps (our clock report) | met |
| Clock skew at SS | at most 80 ps | 49.0 ps (our clock report) | met |
| Routing | no router marker, no open or short | 0 | met |
| LVS (shapes and pins against the GDS) | pass | pass | met |
| DRC deck | no marker | 0 judged in 149 sampled windows (63,119 markers in 17 rules that stock blocks break too) | met |
| Electrical (slew, capacitance) | Liberty limits | no pin over (worst 312.7 ps of 320 at FF, 17.1 fF of 23.0) | met |
| Static IR drop at SS | 2% per rail | VDD 1.04%, VSS 1.03% | met |
| Rules: block wires on reserved M7 tracks | 0 | 0 of 10,705 M7 shapes | met |
| Rules: padding on listed instances | every one | every one of 14,202 | met |
| Rules: clock wiring above the leaf level off M5 and M6 | 0 | 0 pieces on 479 trunk and branch nets, 0 above M4 on 989 leaf nets | met |
| Hand-off views rebuilt equal | equal | abstract, pin order, four timing models and four hand-off SDC equal | met |
| Timing models against the block's own timing | none more optimistic | worst +0.05 ps at any port edge, SS and FF, setup and hold (`make model-check`, limit 1 ps) | met |
| GDS rebuilt to the same checksum | equal | equal (`make stream-check`) | met |
| Power on the workload | reported | 154.2 mW at 0.909 ns | reported |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed | met |

## Status

The whole block is written at full size (RTL, testbench, reference model,
constraints and the flow) and has gone from a clean checkout through
synthesis, placement, the clock tree, routing, the timing ECO stage, GDS,
the hand-off views and the whole sign-off run in both modes (runs r3, r4,
r7, r12, r14, r17 and r18). The RTL, the testbench with coverage and mutants,
the constraints and the flow through placement are in CI. The sign-off
command passes the block (SIGNOFF PASS on r18) and the rules report is
clean, so the block meets its hand-back condition, and the release run
passed too (see Release).

What is closed:
- The specification, the interface specification, the design review table
  (with the findings C1 to C8 and H1 to H3 of the first full pass and V1
  to V8 of the review of release 1.0's hand-off) and the integration notes
  are in `doc/`.
- The timing models are fitted to the block's own timing at every port
  edge (`flow/model_fit.py`): a model for max (setup) and one for min
  (hold) analysis at SS and FF, with `pg_pin` supplies, `max_transition`
  on inputs and `max_capacitance` on outputs. `make model-check` finds no
  port edge more optimistic than the block by over 0.05 ps, where
  release 1.0's models read up to 31 ps more slack (244 ps at
  `rst_core_n`). The hand-off SDC of both modes at both corners carry the
  port budgets as numbers and time the block as its own constraints do.
- The GDS's time records are fixed, so a rebuild gives the same checksum,
  and the ECO stage runs each route attempt in a session of its own.
- The top-level bench passes all eleven runs and meets the four throughput
  and decision figures; coverage and mutants pass their bars, and coverage
  runs in CI. Seven mutants survive; `doc/verification.rst` gives the
  reason for each.
- On the routed block of r18 the sign-off command passed every check:
  setup and hold in both modes at SS, TT and FF, slew and capacitance,
  routing, LVS, the DRC deck, the grid and the static drop, the gate-level
  bench, equivalence, the RTL match, crossings, structure, clocks,
  constraints, power, goals, the rebuilt views and the planted faults of
  our own checks. Hold at FF is +16.4 ps, above the 10 ps that flat
  timing at the top needs.
- The rules report is clean on r18: no block wire on a reserved M7 track,
  no clock wiring off its layers (479 trunk and branch nets on M5 and M6
  only, 989 leaf nets on M2 to M4 only) and padding on every listed
  instance. The clock nets are routed before the others, each kind with
  the other layers filled by obstructions, and a repair route of the
  whole block ends the route (`flow/detail_route.tcl`,
  `flow/clock_route.tcl`, `flow/repair_route.tcl`, specification section
  Clock tree). Four earlier attempts had left 8 to 2,838 pieces.
- `clk_core` has a tree of our own (`flow/clock_tree.tcl`, specification
  section Clock tree), which meets the insertion and skew targets.
- Once the tree is built, the scan chains are reordered along it, which
  took the worst hold paths at FF off the scan links; global route repairs
  to 20 ps of setup and 25 ps of hold and buffers every net longer than
  100 um. On r17 and r18 the ECO stage added one buffer for a slew miss on
  the extracted routing, and its route of the changed nets was clean.
- Clock-gate clones take their test enable from buffers of their own, and
  no pin is over its slew limit.
- The grid was sized from the sign-off command's figures and its stacks
  redrawn (run record "Power grid for the literal tables").
- The abstract leaves every reserved M7 track and the keep-out open, and
  `make abstract-check` shows it in all four orientations.
- Our own reset check, the scan flush through all eight chains, the
  abstract check, the model check, the stream check, the clock report,
  utilization, SLVT share, padding and the reserved M7 tracks pass.

What is open, and known weaknesses:
- The block carries no decap and no spare cells, and its drop was analyzed
  statically only (integration notes, section Open items).
- The timing models are exact at the drive and load the block was closed
  for (a BUFx4 on every input, 5 fF on every output). Outside that, a slew
  above an input's `max_transition` or a load above 5 fF is outside the
  models, and a much faster input slew was not measured.
- The ECO stage's routes are not reliable on this block: on r13 one slew
  miss set it off, the incremental route stopped twice on pins without an
  access point (DRT-1231) and the route of the whole block on its kept
  guides left 17 markers. Each attempt now runs in a session of its own,
  and the retry path was tried on forced failures (run record "Hand-off
  views of release 1.0.1"), but no real ECO has needed it yet. The flow
  keeps the ECO small by its margins before the route; r14 needed none,
  and r17 and r18 one buffer, routed clean at the first attempt.
- The route check of the sign-off command and the DRC deck, not the
  router, are the judges of the clock routes: the router checks no corner,
  end-of-line or keep-out rule against the held clock wiring, which the
  repair route at the end covers (run r15 failed both checks without it).
- The route takes four stages, 59 minutes at 8 threads on r17 (with two
  repair attempts) against about 22 for r14's single route, and the
  signal route peaks at 27.7 GB of memory.

## Release

### Release 1.0.1

Release 1.0.1 keeps release 1.0's layout and changes its hand-off, after a
review of the views and integration notes as chip integration would read
them (design review V1 to V8, run record "Hand-off views of release
1.0.1"):
- The timing models are fitted to the block's own timing at every port
  edge, as a model for max (setup) and one for min (hold) analysis at SS
  and FF (`bsu_ss.lib`, `bsu_ss_min.lib`, `bsu_ff.lib`, `bsu_ff_min.lib`),
  with `pg_pin` supplies, each input's `max_transition` and each output's
  `max_capacitance`. `make model-check` compares them with the block in
  every `make signoff`, and the fault `optimistic_model_arc` shows it
  failing on an arc made 5 ps optimistic.
- The hand-off SDC of both modes at both corners (`bsu_func_ss.sdc` and the
  others) carry the port budgets as numbers and need no helper; they are
  committed in `views/` with the models.
- The GDS's time records are fixed at 2000-01-01 00:00:00, so a rebuild
  gives the same checksum (`make stream-check`).
- The ECO stage runs each route attempt in a session of its own, and its
  retries keep the clock nets' wires.
- The integration notes give the power by group, the drive, slew and load
  the block was closed for, how the hand-off SDC and the models relate, and
  what the block does not carry (decap, spare cells, dynamic drop).

Release 1.0.1 is the build of run r18, a clean clone of `e274d0c`, in which
`make signoff SIGNOFF_FLAGS=--record` built every stage and ran the
sign-off command and our own checks. The commits after `e274d0c` change
documents only. `signoff run signoff/bsu.toml --release` on the same build
then gave:

    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  faults       8 of 8 items passed, 350 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsu: 31 passed; not applicable: frozen, antenna, levels

The record run gave `SIGNOFF PASS bsu: 30 passed` (faults 5 of 5; record,
frozen, antenna and levels not applicable) and left `runs/signoff.csv` as
it was, since every figure but a simulation time equals r17's. Our own
checks passed: the rules report, the clock report in both modes at SS and
FF, the design figures, the abstract check, the model check, the four-state
reset check, the stream check and the scan flush through all eight chains.

The GDS is `build/bsu/6_final.gds`, 151,750,386 bytes, SHA-256
`fe453ea132eb4e3ed9104f641f4e655ba5f032c104e7afcd2cb954f993e896c3`, the
same as release 1.0's GDS with its time records fixed. To rebuild the
release, run `make signoff SIGNOFF_FLAGS=--record` in a clean checkout (the
sign-off command takes `--record` and `--release` only in runs of their
own), commit `runs/signoff.csv` if it changed, and run `signoff run
signoff/bsu.toml --release` on the same build. Every view is rebuilt by
`make views` (`build/bsu/views/`); the abstract, the pin order, the four
models and the four hand-off SDC are committed in `views/`, and every
sign-off run compares them with its own.

### Release 1.0

Release 1.0 was the block of run r17, built in a clean clone and run at
commit `68f33ae`; `signoff run --release` gave SIGNOFF PASS with 31 checks
passed, the release faults (7 of 7) and the record (19 of 19) among them.
Its GDS, with the time of writing in its records, had SHA-256
`643d129d96874bd8857dbdeb4b65ad3ec14c3bfec15e6a127d6292a5b1581aa8`, which
no rebuild can give; with the records fixed it is 1.0.1's.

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
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the back end, from the placed database through the clock routes, the signal and repair routes and the timing ECO to GDS and the hand-off views: abstract, pin order, netlist, SPEF, the fitted timing models and the hand-off SDC (not in CI) |
| `make rules`, `make clock-report`, `make design-figures`, `make abstract-check` | our own reports on the routed database: reserved tracks, clock layers, padding, insertion and skew, utilization, SLVT share, cell count, and the abstract in a test top |
| `make model-check`, `make stream-check` | the timing models and hand-off SDC against the block's own timing at SS and FF, and a second stream of the final DEF against the GDS's checksum |
| `make signoff` | the whole chain from a clean checkout, then `signoff run signoff/bsu.toml` and our own checks (about two and a half hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
