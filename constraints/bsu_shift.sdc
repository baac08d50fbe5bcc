# Windermere-BSU, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Shift holds scan enable and scan mode high, which also takes the resets
# straight from their pins past the synchronizers.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# Every port, a fifth of the tester period each way
set core_inputs [get_ports {mf_valid mf_seq_valid mf_seq* mf_lit_valid* mf_lit_data* mf_last ec_ready rst_core_n scan_en scan_mode}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {mf_ready ec_valid ec_data*}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* rst_cfg_n scan_in[7]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* scan_out[7]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Reset synchronizers
set synchronizer_resets [get_pins {*u_core_reset_sync.stage*/RESETN *u_cfg_reset_sync.stage*/RESETN}]
# Scan mode selects the reset pins around the synchronizers, so their
# flops drive nothing in this mode and their removal checks have no meaning.
set_false_path -from [get_ports {rst_core_n rst_cfg_n}] -to $synchronizer_resets

# Scan mode takes rst_cfg_n around the synchronizers into the core's access
# logic too, and it clears the core's synchronizer of it, so in this mode it
# is an asynchronous input to clk_core as well, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports rst_cfg_n] -to [get_clocks clk_core]

# Configuration crossing
set request_stage [get_cells *u_req_sync.stage1*]
# The request level enters the core only through the first stage of its
# synchronizer, bounded to one core period of the functional mode.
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
