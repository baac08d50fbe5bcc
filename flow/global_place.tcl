source [file dirname [info script]]/session.tcl
source $flow_root/flow/scan.tcl
source $flow_root/flow/report.tcl

open_stage 2_scan
read_constraints $flow_root/constraints/bsu_func.sdc

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
set_routing_layers -signal M2-M7 -clock M2-M6
set_global_routing_layer_adjustment M2-M7 0.25

set_cell_padding

# Global placement
global_placement -timing_driven -routability_driven -density 0.62

# Scan chains by location
stitch_scan_chains $build_dir/scan_chains.txt 7
require_clean_setup

estimate_parasitics -placement
report_stage global_place
save_stage 3_global_place
