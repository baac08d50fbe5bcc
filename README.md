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

Left, the routed layout of run r24, built from the repaired RTL, with its
spare cells and decap: the six sequence-buffer strips along the
north edge, the eight literal tables in the south-west, the six
segment-store macros along the south edge and the keep-out in the
north-east corner. The global-route congestion map
(`doc/figures/bsu_congestion.png`, no overflow) is of r24 too. Right, the
clock nets over the cells of run r17 (release 1.0.1's layout), with the
`clk_core` root at the south-edge pin, and the VDD drop map at SS of the
same run (`doc/figures/bsu_ir_vdd_ss.png`, worst 1.04%); they were not
redrawn since. The pictures are made by the flow, `make figures`,
`scripts/clock_picture.tcl` and `scripts/ir_map.py`.

## RTL

The RTL was frozen at commit `6ac95b1` and has changed once since, at
`d503b0f`, to mend three faults against the interface specification: a
short super-block decided before its close, which hung the block (with the
decision-time queue, which held two closes where three can wait), a stale
configuration request performed after both resets, and a reset that rose
between clock edges into flops that keep their state through it. The run
record "RTL repairs of the decision start and the resets" gives each cause
and fix. The block was laid out again from that RTL, not changed by an
ECO, so no ECO script or metal-change patch belongs to it. The outline that
the 52% utilization rule gives is 233.712 um by 304.560 um (71,179.3 um2;
core 229.392 by 300.240 um), as before.

## Targets and results

Bench, coverage and mutant figures come from the sign-off command on the
RTL and bench of `aee33d3` (`make ci-signoff`). Routed and sign-off figures
are from run r24: a clean clone of `f70a0aa` built to GDS and the views,
with the views committed at `35b6f78` and pulled into the same build, where
the sign-off command ran with `--record` and our own checks beside it (the
two halves of `make signoff SIGNOFF_FLAGS=--record`). Release 1.0.1's figures (run r18) are in
its README at `c38a1ae`.

| Target | Limit | Measured (r24) | Status |
|---|---|---|---|
| Intake sequences per cycle | at least 1.0 | 1.0 | met |
| Intake literal bytes per cycle | at least 4.0 | 4.0 | met |
| Release sequences per cycle | at least 1.0 | 1.0 | met |
| Longest decision | at most 2,048 cycles | 1,238 | met |
| Line and branch coverage (in CI) | 90% each | 100%, 99.8% | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 90%, 80% | met |
| Gate-level bench, equivalence, RTL match, crossings, structure | pass | pass | met |
| Utilization at the floorplan | 52% | 51.8% (55.9% routed) | met |
| Outline | 1.3 : 1, at most 71,179.4 um2 | 233.712 x 304.560 um, 71,179.3 um2 | met |
| Placed cells | about 50,000 in the plan | 82,176 (1,296 spare and 2,448 tie cells among them) | estimate corrected in the specification, section Size |
| SLVT share | at most 32% of cells | 1.39% | met |
| Global-route overflow | 0 | 0 | met |
| Setup at SS, func and shift | 0 ps, and 10 ps for flat timing at the top | +20.6 ps, +364.9 ps | met |
| Hold at every corner, func and shift | 0 ps, and 10 ps at FF for flat timing at the top | +44.2 ps at SS, +15.0 ps at FF | met |
| Port skew | 5% of the period | 22.2 ps | met |
| Clock insertion delay at SS | at most 350 ps | 262.8 to 323.0 ps (our clock report) | met |
| Clock skew at SS | at most 80 ps | 60.2 ps (our clock report) | met |
| Routing | no router marker, no open or short | 0 | met |
| LVS (shapes and pins against the GDS) | pass | pass | met |
| DRC deck | no marker | 0 judged | met |
| Electrical (slew, capacitance) | Liberty limits | no pin over | met |
| Static IR drop at SS | 2% per rail | 1.04% worst | met |
| Rules: block wires on reserved M7 tracks | 0 | 0 of 10,648 M7 shapes | met |
| Rules: padding on listed instances | every one | every one of 14,536 | met |
| Rules: clock wiring above the leaf level off M5 and M6 | 0 | 0 pieces on 529 trunk and branch nets, 0 above M4 on 1,116 leaf nets | met |
| Spare coverage | a spare flop within 20 um of every register, a cluster within 25 um of every cell | 17.4 um, 19.7 um (`make spare-report`) | met |
| Free sites for the ECO stage | four BUFx4 (28 sites) in every 10 um bin | 456 sites in the fullest bin | met |
| Decap | stated | 217.2 pF in 51,391 cells, about a 14% step for one cycle's charge (estimate) | reported |
| Input slew the models cover | 90 ps at SS, or the largest that holds | 90 ps on every input at SS and FF | met |
| Hand-off views rebuilt equal | equal; abstract and pin order equal to 1.0.1's | abstract and pin order equal to 1.0.1's; models, hand-off SDC and spare list committed from r24 | met |
| Timing models against the block's own timing | none more optimistic than 1 ps | +0.05 ps on the table entries, +0.94 ps at worst between them; up to 3.4 ps pessimistic (`make model-check`, 14 slew points per corner) | met |
| GDS rebuilt to the same checksum | equal | equal (`make stream-check`; 120,760,964 bytes, SHA-256 `3d665c8c45fa89f7e9c2d6e88667571eb0e9c4c6aa9b58d1f6002b70a323d30a`) | met |
| Power on the workload | reported | 155.0 mW at 0.909 ns (14.59 mW logic) | reported |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 passed (faults 7 of 7, rebuilt 11 of 11) | met |
| Release run | SIGNOFF PASS | not run on r24 | open |

## Status

The whole block is written at full size (RTL, testbench, reference model,
constraints and the flow) and has gone from a clean checkout through
synthesis, placement, the clock tree, routing, the timing ECO stage, GDS,
the hand-off views and the whole sign-off run in both modes (runs r3, r4,
r7, r12, r14, r17, r18, r21 and r24). The RTL, the testbench with coverage
and mutants, the constraints, the flow through placement and the reset
check are in CI. Release 1.0.1 (run r18, `c38a1ae`) is signed off and
released. Release 1.1 adds spare cells, decap and models over input slew,
and now the RTL repairs; its layout is run r24 (see Release).

What is closed:
- The RTL repairs of `d503b0f`: a super-block is decided only after its
  close, the close-time queue holds three, the core takes `rst_cfg_n`
  through a synchronizer of its own and starts no access during it, and
  every reset synchronizer passes the reset on at a clock edge. The bench's
  twelfth run and the xcheck's stale-request rounds fail on the RTL before
  the repairs and pass after, and `make reset-check` shows that nothing
  that changes between edges reaches logic other than the next
  synchronizer stage (run record "RTL repairs of the decision start and
  the resets").
- The specification, the interface specification (with the reset edges,
  the power-up order of the resets, when a beat counts and a super-block
  closes, and the STATUS bits), the design review table (with the findings
  C1 to C8 and H1 to H3 of the first full pass, V1 to V8 of the review of
  release 1.0's hand-off, and D1 to D5 and E1 to E14 of release 1.1's spare
  cells and decap) and the integration notes are in `doc/`.
- Spare cells (72 clusters, 1,296 cells with 2,448 ties) and decap are in
  the layout, with the spare coverage, decap and ECO room checked by
  `make spare-report`; the centre search covers the row area, so the tree
  and repair buffers placed later are in reach too.
- The timing models are fitted to the block's own timing at every port
  edge (`flow/model_fit.py`): a model for max (setup) and one for min
  (hold) analysis at SS and FF, with `pg_pin` supplies, `max_transition`
  on inputs and `max_capacitance` on outputs, over input slews up to 90 ps.
  `rst_cfg_n` has check arcs against both clocks. The hand-off SDC of both
  modes at both corners carry the port budgets as numbers and time the
  block as its own constraints do.
- The GDS's time records are fixed, so a rebuild gives the same checksum,
  and the ECO stage runs each route attempt in a session of its own.
- The top-level bench passes all twelve runs and meets the four throughput
  and decision figures; coverage and mutants pass their bars, and coverage
  runs in CI. Seven mutants survive; `doc/verification.rst` gives the
  reason for each.
- On the routed block of r24 the sign-off command passed every check:
  setup and hold in both modes at SS, TT and FF, slew and capacitance,
  routing, LVS, the DRC deck, the grid and the static drop, the gate-level
  bench, equivalence, the RTL match, crossings, structure, clocks,
  constraints, power, goals, the rebuilt views and the planted faults of
  our own checks. Hold at FF is +15.0 ps, above the 10 ps that flat
  timing at the top needs. Our own checks passed too: the rules report,
  the clock report in both modes at SS and FF, the design figures, the
  abstract check, the model check, the four-state reset check, the stream
  check, the spare report, the scan flush through all eight chains and the
  reset check on the final netlist.
- `clk_core` has a tree of our own (`flow/clock_tree.tcl`, specification
  section Clock tree), which meets the insertion and skew targets. The
  clock nets are routed before the others, each kind with the other layers
  filled by obstructions, and a repair route of the whole block ends the
  route; a leaf net that it lifts above M4 is routed again in a session of
  its own.
- Once the tree is built, the scan chains are reordered along it; global
  route repairs to 20 ps of setup and 25 ps of hold and buffers every net
  longer than 100 um.
- Clock-gate clones take their test enable from buffers of their own, and
  no pin is over its slew limit.
- The abstract leaves every reserved M7 track and the keep-out open, and
  `make abstract-check` shows it in all four orientations.

What is open, and known weaknesses:
- Release 1.1 is not released: its release run (`signoff run --release`,
  with the release faults) has not been made on r24.
- The decap's step estimate (about 14%) counts only the switched charge;
  the drop was analyzed statically only, and the SRAMs' own decoupling is
  not described by their views.
- The spare flops can't be held out of repair (a held load stops the
  buffering of `scan_en`, RSZ-3006), so repair may upsize some; no spare
  flop serves the 117 `clk_cfg` registers. Coverage is measured to a
  cluster's middle.
- `rst_cfg_n`'s two check arcs in the models move together in the fit,
  since the block's timing gives one least slack per port edge; the arc
  that does not bind was not compared with the block on its own.
- The power-up order of the resets (`rst_cfg_n` falls no later than
  `rst_core_n` rises) is stated, not enforced: a core reset that ends
  before the configuration reset is first asserted can still perform a
  request left from power-up.
- The signal route takes about 35 minutes and 32 GB of the machine's 47 GB.
- The timing models hold from the BUFx4's slew up to 90 ps at the inputs
  and at 5 fF on the outputs, and were not measured outside that.
- The ECO stage's routes are not reliable on this block: on r13 one slew
  miss set it off, the incremental route stopped twice on pins without an
  access point (DRT-1231) and the route of the whole block on its kept
  guides left 17 markers. Each attempt now runs in a session of its own,
  and the retry path was tried on forced failures (run record "Hand-off
  views of release 1.0.1"); the flow keeps the ECO small by its margins
  before the route.
- The route check of the sign-off command and the DRC deck, not the
  router, are the judges of the clock routes: the router checks no corner,
  end-of-line or keep-out rule against the held clock wiring, which the
  repair route at the end covers (run r15 failed both checks without it).

## Release

### Release 1.1 (candidate, not released)

Release 1.1 adds spare cells and decap to the layout, widens the input slew
that the models cover and carries the RTL repairs of `d503b0f`. The
constraints as timed in mode func, the outline, the pins and their order,
the macro places, the grid and the clock tree's design are 1.0.1's, and the
abstract and pin order rebuild equal to 1.0.1's (design review D1 to D5 and
E1 to E14, run records "Spare cells and decap of release 1.1" and "RTL
repairs of the decision start and the resets"):
- 72 clusters of 18 spare cells (1,296 cells, 288 of them `SDFHx1` scan
  flops on the core chains), each input tied by a tie cell of its own
  (2,448), placed from the legalised register places, the row area and the
  pins, and held; listed in `views/bsu_spares.csv`.
- Decap in the free rows before the detailed route, 217.2 pF in 51,391 cells at SS from the
  kit's device models (`scripts/decap_cap.py`), about a 14% step for one
  cycle's charge of the logic, as an estimate.
- Models over input slew: every input, the clocks included, has a
  `max_transition` of 90 ps at SS and FF, and `make model-check` times
  models and block at 14 slew points per corner.
- The RTL repairs change what chip integration sees in three ways. A reset
  pin's fall takes effect at the second rising edge after it and its rise
  at the third, so `mf_ready` first takes a beat at the 68th `clk_core`
  edge after `rst_core_n` rises, one edge later than 1.0.1. At power-up
  `rst_cfg_n` must fall no later than `rst_core_n` rises. `rst_cfg_n` has
  timing arcs against `clk_core` as well as `clk_cfg` in the models.
- `make spare-report` (in `make signoff`) gives the spare coverage, the
  decap capacitance and the fewest free sites in a bin, with the fault
  `spare_flops_removed`; `make reset-check` (in CI and `make signoff`) has
  the fault `reset_from_async_stage`.

The candidate is run r24: a clean clone of `f70a0aa`, built to GDS and
the views (141 minutes at 8 threads), whose views were committed at
`35b6f78` and pulled into the same build, where the sign-off command ran
with `--record` and our own checks beside it. The sign-off command gave
`SIGNOFF PASS bsu: 30 passed` (faults 7 of 7, rebuilt 11 of 11) and
renewed `runs/signoff.csv`, and every own check passed. The GDS is
`build/bsu/6_final.gds`, 120,760,964 bytes, SHA-256
`3d665c8c45fa89f7e9c2d6e88667571eb0e9c4c6aa9b58d1f6002b70a323d30a`.

It is not released yet: `signoff run signoff/bsu.toml --release`, which
adds the release faults, has not been run on r24. To rebuild the
candidate, run `make signoff SIGNOFF_FLAGS=--record` in a clean checkout,
commit `runs/signoff.csv` if it changed, and run the release run on the
same build.

To rebuild release 1.0.1, check out `c38a1ae` (tag `v1.0.1`) and follow its
README: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout, then
`signoff run signoff/bsu.toml --release` on the same build.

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
| `make ci` | the test command: model, unit tests, bench with coverage and mutants, the flow through placement, the early sign-off run, the floorplan target check and the reset check |
| `make model` | reference model on the directed cases in `tests/cases/` |
| `make unit` | unit testbenches of the front end, the decision engine and the back end |
| `make bench` | the top-level testbench, by `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in `build/bsu/` and redone only when its inputs change |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, scan chains and routing layers of the placed design |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make xcheck` | four-state reset check on the synthesized netlist (Icarus), from an unknown start and from a stale configuration request |
| `make reset-check` | that no signal changing between clock edges (reset pins, cleared synchronizer stages) reaches logic other than the next synchronizer stage, on the synthesized netlist (`NETLIST=` another) |
| `make scan-sim` | scan shift through every chain of the placed netlist (`SCAN_DB=` another database) |
| `make cts`, `make route`, `make eco`, `make final`, `make gds`, `make views` | the back end, from the placed database through the clock routes, the signal and repair routes and the timing ECO to GDS and the hand-off views: abstract, pin order, netlist, SPEF, the fitted timing models and the hand-off SDC (not in CI) |
| `make rules`, `make clock-report`, `make design-figures`, `make abstract-check` | our own reports on the routed database: reserved tracks, clock layers, padding, insertion and skew, utilization, SLVT share, cell count, and the abstract in a test top |
| `make model-check`, `make stream-check` | the timing models and hand-off SDC against the block's own timing at SS and FF at 14 input slew points, and a second stream of the final DEF against the GDS's checksum |
| `make spare-report` | spare coverage, decap capacitance and the fewest free sites in a 10 um bin on the routed database |
| `python3 scripts/decap_cap.py` | the decap cells' capacitance at SS from the kit's models, written to `flow/decap_cap.tsv` (not in the flow) |
| `make signoff` | the whole chain from a clean checkout, then `signoff run signoff/bsu.toml` and our own checks (about three hours, outside CI); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `views/` | committed hand-off views: abstract, pin order, timing models, hand-off SDC, spare list |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run table and run records |
