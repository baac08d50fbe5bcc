# Model check, the block's side: the final database with its extracted
# parasitics, timed at one corner with one set of constraints, and the
# worst slack at every data port written to OUT_DIR/block_TAG_CORNER.tsv.
# With TAG own the session also writes the clock insertion delays, the
# wrapper netlist and the wrapper's constraints from the hand-off SDC.
# CORNER: ss or ff. SDC: the constraints. TAG: own or handoff.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/session.tcl
source $root/flow/corners.tcl
source $root/flow/port_timing.tcl

set corner $::env(CORNER)
set tag $::env(TAG)
set out_dir $::env(OUT_DIR)
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $::env(SDC) $build_dir/bsu_func_$corner.sdc] {
  if {![file exists $file]} {
    error "model check: $file is missing"
  }
}
load_corners $corner
read_db $build_dir/6_final.odb
set_wire_models
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $build_dir/6_final.spef

write_rows $out_dir/block_${tag}_$corner.tsv {port direction max_rise max_fall min_rise min_fall} [port_slacks]
if {$tag eq "own"} {
  write_rows $out_dir/clocks_$corner.tsv {clock rise_min rise_max fall_min fall_max} \
    [list [clock_insertion clk_core] [clock_insertion clk_cfg]]
  write_wrapper $out_dir/wrapper.v
  wrapper_constraints $build_dir/bsu_func_$corner.sdc $out_dir/wrapper_$corner.sdc
}
puts "model check: block timed at [string toupper $corner] with $::env(SDC)"
