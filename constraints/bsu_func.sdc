# Windermere-BSU, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have typical views only, so they take 10% both ways
set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Match finder, west edge
set match_finder_inputs [get_ports -filter "direction == input" mf_*]
set_input_delay {*}$core_outside -max 380 $match_finder_inputs
set_input_delay {*}$core_outside -min 0 $match_finder_inputs
set_output_delay {*}$core_outside -max 380 [get_ports mf_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mf_ready]

# Entropy coder, east edge
set_input_delay {*}$core_outside -max 450 [get_ports ec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ec_ready]
set entropy_outputs [get_ports {ec_valid ec_data*}]
set_output_delay {*}$core_outside -max 450 $entropy_outputs
set_output_delay {*}$core_outside -min 0 $entropy_outputs

# Configuration port, south edge
set cfg_inputs [get_ports -filter "direction == input" cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$cfg_outside -max 2250 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2250 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports
# They carry no data in this mode, but the last flop of each chain drives its
# scan_out. A fifth of the period of the chain's clock keeps them timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 180 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 180 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Resets
set reset_pins [get_ports {rst_core_n rst_cfg_n}]
# Both reset pins are asynchronous and reach only the clears of their
# synchronizers' first two stages and, through them, the third stage, whose
# output is the reset that the logic takes at a clock edge. One core period
# bounds them.
set_max_delay 909 -ignore_clock_latency -from $reset_pins
# An asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_pins

# Configuration crossing
set request_stage [get_cells *u_req_sync.stage1*]
# The request level enters the core only through the first stage of its
# synchronizer, bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_cfg] -to $request_stage
# The two clocks are asynchronous, so a hold check on this path means nothing.
set_false_path -hold -from [get_clocks clk_cfg] -to $request_stage

set acknowledge_stage [get_cells *u_ack_sync.stage1*]
# The acknowledge level enters the port through its own synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_stage
# The two clocks are asynchronous, so a hold check on this path means nothing.
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_stage

set request_holds [get_cells {*u_cfg_port.xwrite* *u_cfg_port.xaddr* *u_cfg_port.xwdata*}]
# Write, address and write data are held from before the request rises until
# after the acknowledge falls, and the core reads them two core cycles after
# the request arrives. One core period keeps them ahead of the request.
set_max_delay 909 -ignore_clock_latency -from $request_holds -to [get_clocks clk_core]
# Held data is stable whenever the core samples it.
set_false_path -hold -from $request_holds -to [get_clocks clk_core]

set read_hold [get_cells *u_regs.xrdata*]
# Read data is held by the core from before the acknowledge rises until after
# the request falls, and the port captures it behind the synchronized
# acknowledge. One core period keeps it ahead of the acknowledge.
set_max_delay 909 -ignore_clock_latency -from $read_hold -to [get_clocks clk_cfg]
# Held data is stable whenever the port samples it.
set_false_path -hold -from $read_hold -to [get_clocks clk_cfg]
