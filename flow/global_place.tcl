source [file dirname [info script]]/session.tcl
source $flow_root/flow/scan.tcl
source $flow_root/flow/spare.tcl
source $flow_root/flow/tree_spacing.tcl
source $flow_root/flow/report.tcl

open_stage 2_scan
read_constraints $flow_root/constraints/bsu_func.sdc

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
set_routing_layers -signal M2-M7 -clock M2-M6
set_global_routing_layer_adjustment M2-M7 0.25

set_cell_padding

# Global placement
global_placement -timing_driven -routability_driven -density 0.62

# Spare clusters
# Centres come from the legalised register places, within 18 um of every
# register to leave room for the flops' spread, the row area outside the
# blockages in 2 um squares, within 23 um of each, and the pins of the block
# and the macros' clock pins, within 20 um, where port and macro clock
# buffers come later (26.7 um from the nearest cluster on run d2). The row
# area stands in for the cells, since repair and tree buffers later take
# places that no cell held here (a trunk buffer 35.1 um from the nearest
# cluster on run r22). On the places of global placement alone,
# legalisation later took a register 21 um from the nearest spare flop.
# Each cluster goes into the free sites around its centre and is held
# there.
detailed_placement
set block [ord::get_db_block]
set points [lmap point [register_points $block] {
  lassign $point x y unit row
  list $x $y 18.0 $row
}]
foreach point [row_points $block 2.0] {
  lassign $point x y row
  lappend points [list $x $y 23.0 $row]
}
foreach point [pin_points $block] {
  lappend points [list {*}$point 20.0 0]
}
set centers [spare_centers $points $spare_clusters 12 6]
place_spare_clusters $block $centers [padded_masters] 10.0
hold_spare_cells
lassign [spare_coverage $block] register_reach cell_reach
puts [format "spare coverage: register to spare flop %.1f um, cell to cluster %.1f um" $register_reach $cell_reach]
if {$register_reach > 20.0 || $cell_reach > 25.0} {
  error "spare coverage above 20 um to a spare flop or 25 um to a cluster"
}

# Scan chains by location
stitch_scan_chains $build_dir/scan_chains.txt 7
require_clean_setup

estimate_parasitics -placement
report_stage global_place
save_stage 3_global_place
