include = "signoff/bsu.limits.toml"
design = "design.json"

[files]
synth = "build/bsu/1_synth.v"
odb = "build/bsu/6_final.odb"
gds = "build/bsu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsu_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in functional mode carry no data, and the SDC gives them a fifth of their chain's clock period
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.18]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Clock-domain crossings, as the microarchitecture's section "Configuration
# crossing" gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.xreq", "u_regs.xack"]
reason = "four-phase request and acknowledge levels, each through a two-stage bsu_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.xaddr", "u_cfg_port.xwdata", "u_cfg_port.xwrite"]
reason = "held in clk_cfg from before xreq rises until after xack falls; the core loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held in clk_core from before xack rises until after xreq falls; the port loads cfg_rdata only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
modes = ["func"]
reason = "asynchronous core reset, which clears the first two stages of bsu_reset_sync in clk_core at once, and whose third stage passes it to the logic at a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.stage1_n", "u_cfg_reset_sync.stage2_n", "u_port_reset_sync.stage1_n", "u_port_reset_sync.stage2_n"]
modes = ["func"]
reason = "asynchronous configuration reset, which clears the first two stages of a bsu_reset_sync in clk_cfg and of one in clk_core at once, and whose third stages pass it to the logic at a clock edge"

# Hand-off views, committed in views/: the abstract, the pin order, the
# timing models for max and min analysis at SS and FF, the hand-off SDC
# of both modes at both corners, and the spare cell list. The built ones
# come from the final stage and the view sessions that make signoff runs
# first.
[[rebuilt]]
committed = "views/bsu.lef"
built = "build/bsu/bsu.lef"

[[rebuilt]]
committed = "views/bsu_pins.csv"
built = "build/bsu/bsu_pins.csv"

[[rebuilt]]
committed = "views/bsu_*.lib"
built = "build/bsu/bsu_*.lib"

[[rebuilt]]
committed = "views/bsu_*_*.sdc"
built = "build/bsu/bsu_*_*.sdc"

[[rebuilt]]
committed = "views/bsu_spares.csv"
built = "build/bsu/bsu_spares.csv"

# Our own layout checks, each shown failing on a planted fault. The clock
# checks run only with --release, since the clock report and the rules
# report take minutes each.
[[fault]]
name = "block_wire_on_reserved_track"
build = "openroad -no_init -exit tests/cases/faults/reserved_track.tcl"
command = "make rules-tracks"
says = "shapes on reserved M7 tracks"
needs = ["build/bsu/6_final.odb"]

[[fault]]
name = "flop_without_padding"
build = "openroad -no_init -exit tests/cases/faults/padding.tcl"
command = "make rules-padding"
says = "listed instances without padding"
needs = ["build/bsu/6_final.odb"]

[[fault]]
name = "spare_flops_removed"
build = "openroad -no_init -exit tests/cases/faults/spare_cluster.tcl"
command = "make spare-report"
says = "register farther than 20 um from a spare flop"
needs = ["build/bsu/6_final.odb"]

[[fault]]
name = "clock_trunk_on_m3"
build = "openroad -no_init -exit tests/cases/faults/clock_layer.tcl"
command = "make rules-clock-layers"
says = "trunk and branch wiring off M5 and M6"
needs = ["build/bsu/6_final.odb"]
release = true

[[fault]]
name = "late_clock_root"
build = "openroad -no_init -exit tests/cases/faults/clock_delay.tcl"
command = "MODE=func CORNER=ss openroad -no_init -exit scripts/clock_report.tcl"
says = "clk_core insertion"
needs = ["build/bsu/6_final.odb", "build/bsu/6_final.spef"]
release = true

[[fault]]
name = "late_clock_leaf"
build = "FAULT_AT=flop openroad -no_init -exit tests/cases/faults/clock_delay.tcl"
command = "MODE=func CORNER=ss openroad -no_init -exit scripts/clock_report.tcl"
says = "clk_core skew"
needs = ["build/bsu/6_final.odb", "build/bsu/6_final.spef"]
release = true

[[fault]]
name = "pin_on_north_edge"
build = "openroad -no_init -exit tests/cases/faults/pin_side.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "pins off their side"
needs = ["build/bsu/2_floorplan.odb", "build/bsu/3_place.odb"]

[[fault]]
name = "bloated_abstract"
build = "cp tests/cases/abstract/bsu_bloated.lef build/bsu/bsu.lef"
command = "make abstract-check"
says = "reserved M7 tracks closed"

[[fault]]
name = "optimistic_model_arc"
build = "python3 tests/cases/faults/optimistic_arc.py"
command = "make model-check"
says = "more optimistic than the block"
needs = ["build/bsu/6_final.odb", "build/bsu/6_final.spef", "build/bsu/bsu_ss.lib", "build/bsu/bsu_ss_min.lib", "build/bsu/bsu_ff.lib", "build/bsu/bsu_ff_min.lib", "build/bsu/bsu_func_ss.sdc", "build/bsu/bsu_func_ff.sdc"]

[[fault]]
name = "reset_from_async_stage"
build = "python3 tests/cases/faults/reset_at_once.py"
command = "make reset-check"
says = "changes between clock edges and reaches"
needs = ["build/bsu/1_synth.v"]
