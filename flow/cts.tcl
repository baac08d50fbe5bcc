source [file dirname [info script]]/session.tcl
source $flow_root/flow/corners.tcl
source $flow_root/flow/report.tcl

load_corners
open_stage 3_place
read_constraints $flow_root/constraints/bsu_func.sdc

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
set_routing_layers -signal M2-M7 -clock M5-M6
set_cell_padding

# Clock trees
# clk_core gets the tree of flow/clock_tree.tcl. On run r4 the tree
# builder's own tree reached 394.5 ps of insertion and 82.3 ps of skew at
# SS, because it balanced every branch to the estimator's gate of 2,024
# registers under four buffer levels (run record "Clock tree study").
# clk_cfg, 118 registers near the south edge, keeps the builder's tree.
source $flow_root/flow/clock_tree.tcl
build_clock_tree clk_core
detailed_placement
clock_tree_synthesis -clk_nets clk_cfg -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -apply_ndr none
detailed_placement

# Tree cells clear of the straps and apart from the other pins of their
# trunk and branch nets, then held (flow/tree_spacing.tcl)
source $flow_root/flow/clock_guides.tcl
source $flow_root/flow/tree_spacing.tcl
set trunk_nets [clock_trunk_nets [ord::get_db_block]]
set tree_cells [lindex [space_tree_cells [ord::get_db_block] $trunk_nets 3.0 5.0] 0]
detailed_placement
check_tree_spacing [ord::get_db_block] $trunk_nets $tree_cells 3.0

# Scan chains in tree order, so that most links join flops of one leaf
source $flow_root/flow/scan_order.tcl
order_chains_by_tree $build_dir/scan_chains.txt $build_dir/scan_chains_tree.txt 7 clk_core

# Constraints again, now with propagated clocks and the port budgets from
# the tree's arrivals
set ::clock_tree_built 1
read_constraints $flow_root/constraints/bsu_func.sdc
require_clean_setup
estimate_parasitics -placement
balance_clock_tree [[ord::get_db_block] findInst clock_root_1] 50 4
read_constraints $flow_root/constraints/bsu_func.sdc
estimate_parasitics -placement
report_clock_skew -scenes ss
report_corners cts_tree

# Repair at both corners
# Slew and capacitance first, then setup, then hold. Setup repair is bounded
# so that a stall shows as a failed stage and not as a run without end. Hold
# repair may use the HB delay cells, which the stock list bars with the
# other *xp* cells, to avoid long buffer chains on the SRAM inputs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 4000
report_corners cts_setup
unset_dont_use [get_lib_cells */HB*]
# Global route and detailed route each take a few ps of hold at FF off the
# short scan paths (on run r6, 3.6 and 9.3 ps), and 10 ps must be left after
# the route. Hold repair of thousands of endpoints on global-route
# parasitics did not finish in 20 minutes, so the margin is bought here, on
# placement parasitics.
repair_timing -hold -hold_margin 25 -setup_margin 5

detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_corners cts
report_stage cts
save_stage 4_cts
