# Windermere-BSU block splitter

The BSU is the multi-pass LZ77 block splitter of one compression engine of the
storage accelerator. It buffers the match finder's sequences in super-blocks
of up to 2,048, counts the literal bytes and the Deflate or Zstandard length
and offset codes of each 256-sequence segment, prices segments and merged runs
of segments with an entropy estimate, and sends the sequences on to the
entropy coder in order, with a flag on the last sequence of each partition.
It is one flat hard macro on ASAP7 at 1.1 GHz with 20 SRAM macros, placed
eight times on the chip.

![Placed layout](doc/figures/bsu_placed.png)

## Targets and results

Figures are from commit `PENDING`, as named in each row.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Intake sequences per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Intake literal bytes per cycle | at least 4.0 | 4.0 | bench `test=workload` |
| Release sequences per cycle | at least 1.0 | 1.0 | bench `test=workload` |
| Longest decision | at most 2,048 cycles | 1,214 | bench `test=workload` |
| Placed cells | about 50,000 | PENDING | |
| Setup WNS at SS, func, after placement | 0 ps (placement target -45 ps) | PENDING | |

## Status

PENDING

## Building

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make model` | reference model on the directed cases in `tests/cases/` |
| `make unit` | unit testbenches of the front end, the decision engine and the back end |
| `make bench` | the top-level testbench, by `signoff run --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in `build/bsu/` |
| `make xcheck` | four-state reset check on the synthesized netlist (Icarus) |
| `make scan-sim` | scan shift through every chain of the placed netlist |
| `make ci` | everything CI runs |

The test command is `make ci`, which `.ci/run` calls. Make `build/` a link to a
folder outside the checkout to keep large databases out of it.
