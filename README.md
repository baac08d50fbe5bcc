# Windermere-BSU block splitter

The BSU is the multi-pass LZ77 block splitter of one compression engine of the
storage accelerator. It buffers the match finder's sequences in super-blocks
of up to 2,048, counts the literal bytes and the Deflate or Zstandard length
and offset codes of each segment of 256 sequences or 16 KB, prices segments
and merged runs of segments with an entropy estimate, and sends the sequences
on to the entropy coder in their original order, with a flag on the last
sequence of each partition. It is one flat hard macro on ASAP7 at 1.1 GHz
with 20 SRAM macros, placed eight times on the chip.

<img src="doc/figures/bsu_placed.png" alt="Placed layout" width="240">

The picture shows run p3 after detailed placement: the six sequence-buffer
strips along the north edge, the eight literal tables in the south-west, the
six segment-store macros along the south edge and the keep-out in the
north-east corner.

## Targets and results

The RTL is that of commit `6ac95b1`. Bench, coverage and mutant figures come
from the sign-off command's runs on that RTL, placed figures from run p5 of
the run table, and routed figures from run r2, which routed an older 8-lane
placement.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Intake sequences per cycle | at least 1.0 | 1.0 | met |
| Intake literal bytes per cycle | at least 4.0 | 4.0 | met |
| Release sequences per cycle | at least 1.0 | 1.0 | met |
| Longest decision | at most 2,048 cycles | 1,238 | met |
| Line and branch coverage | 90% each | 100%, 99.8% | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | met |
| Setup at SS, func, after placement (ideal clocks) | no worse than -45 ps | +18.2 ps | met |
| Hold at SS after placement (ideal clocks) | 0 ps | +10.1 ps | met |
| Utilization at the floorplan | 52% | 51.7% (53.1% placed) | met |
| Outline | 1.3 : 1 | 233.712 x 304.560 um (1.303) | met |
| Placed cells | about 50,000 | 63,881 | missed, see Status |
| SLVT share | at most 32% of cells | 0% placed | met at placement |
| Setup after routing at SS | 0 ps | -149.4 ps (run r2, older netlist) | open |
| Hold after routing at SS and FF | 0 ps | +14.3 ps, -8.2 ps (run r2); removal -99.9 ps in mode shift, on the bypassed reset synchronizers, which the shift SDC now leaves out | open |
| Clock insertion delay at SS | at most 350 ps | 357 to 478 ps (run r2) | open |
| Clock skew at SS | at most 80 ps | 120 ps (run r2) | open |
| Detailed-route violations | 0 | 0 (run r2, after a global route with 393 overflows) | open |
| Rules: block wires on reserved M7 tracks | 0 | 0 (run r2) | met on r2 |
| Rules: padding on listed instances | every one | every one of 14,229 (run r2) | met on r2 |
| Rules: clock wiring above the leaf level off M5 and M6 | 0 | 3,631 pieces (run r2) | open |
| Static IR drop | 2% per rail | VDD 3.9%, VSS 2.5% at the literal tables (run r2) | open |
| Sign-off | SIGNOFF PASS | timing and layout groups on run r2: routing, grid, macros, power and sdc pass; slack, clocks, electrical and ir fail; netlist checks, DRC and LVS not run | open |

## Status

The whole block is written at full size (RTL, testbench, reference model,
constraints and the flow) and is placed on the designed floorplan with
setup and hold met at SS before the clock tree. The RTL, the testbench, the
constraints and the flow through placement are in CI.

What is closed:
- The specification, the interface specification, the design review table
  and the integration notes are in `doc/`.
- The top-level bench passes all eleven runs and meets the four throughput
  and decision figures. Coverage and mutants pass their bars. Seven mutants
  survive; `doc/verification.rst` gives the reason for each.
- The flow meets 909 ps at SS in mode func through detailed placement, with
  scan flops, clock gates and 5% derates, and `signoff run --early` on the
  placed database passes.
- Our own four-state reset check and the scan shift simulation through all
  eight chains pass.

What is open:
- The first routed pass (run r2, on the older 8-lane placement) reached GDS
  and the hand-off views with no detailed-route violation, but missed setup
  at SS by 149 ps and hold at FF by 8 ps, with a clock insertion delay of up
  to 478 ps and 120 ps of skew. Its global route had 393 overflowed GCell
  edges around the literal tables. The tree clocked the gates about 180 ps
  ahead of their flops; the RTL has since taken every gate enable from a flop
  through a few gate levels. The next pass needs wider channels between the
  literal tables, a shallower tree and setup repair after it.
- `make signoff` (rebuild from a clean checkout to GDS, then the sign-off
  command and our own checks) is written but has not run to a verdict. The
  clock-layer rule and the clock targets fail on run r2.
- The placed cell count is 63,881 against the plan's estimate of about
  50,000. Two reductions were made (6 estimator lanes instead of 8, one
  shared tie cell), and no function was cut. The code counts (13,973 cells
  for 121 counters with their drain copy) and the estimator (25,109) are the
  largest units.
- The RTL is not frozen yet.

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
| `make scan-sim` | scan shift through every chain of the placed netlist |
| `make cts`, `make route`, `make final`, `make gds`, `make views` | the back end, from the placed database to GDS and the hand-off views (not in CI) |
| `make rules`, `make clock-report`, `make design-figures` | our own reports on the routed database: reserved tracks, clock layers, padding, insertion and skew, utilization, SLVT share, cell count |
| `make signoff` | the whole chain from a clean checkout, then `signoff run signoff/bsu.toml` and our own checks (hours, outside CI) |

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
