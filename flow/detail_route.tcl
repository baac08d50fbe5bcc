source [file dirname [info script]]/session.tcl

set step $::env(ROUTE_STEP)
set reports $build_dir/reports
open_stage [dict get {trunk 5_1_grt leaf 5_2_trunk signal 5_2_leaf} $step]

# Clock nets first, trunk and branch nets, then leaf nets
source $flow_root/flow/clock_guides.tcl
source $flow_root/flow/clock_route.tcl
set block [ord::get_db_block]
set trunk_nets [clock_trunk_nets $block]
set leaf_nets [clock_leaf_nets $block $trunk_nets]
if {$step eq "trunk"} {
  if {![grt::have_routes]} {
    error "5_1_grt has no global route"
  }
  set lifted [lift_clock_guides $trunk_nets]
  set twins [bypass_strap_guides $block $trunk_nets]
  set lowered [lower_leaf_guides $block $trunk_nets]
  puts "clock guides: $lifted runs below M5 lifted and $twins twins beside straps on [llength $trunk_nets] trunk and branch nets, $lowered leaf guides lowered to M3 and M4"

  set keep [dict create]
  foreach net $trunk_nets {
    dict set keep [$net getName] 1
  }
  set aside [set_aside_nets $block $keep]
  set obstructions [block_below_trunks $block $trunk_nets 200]
  detailed_route -output_drc $reports/trunk_route_drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  bring_back_nets $block $aside
  require_clean_route $trunk_nets $reports/trunk_route_drc.rpt "trunk route"
  save_stage 5_2_trunk
  exit
}

# Each route stage runs in a session of its own, since a second
# detailed_route in one session stopped on DRT-0218 for nets whose guides
# were in order (run k8b).
if {$step eq "leaf"} {
  set held [hold_nets $trunk_nets]
  set keep [dict create]
  foreach net $leaf_nets {
    dict set keep [$net getName] 1
  }
  set aside [set_aside_nets $block $keep]
  set obstructions [die_obstructions $block {M5 M6 M7}]
  detailed_route -output_drc $reports/leaf_route_drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  bring_back_nets $block $aside
  release_nets $held
  require_clean_route $leaf_nets $reports/leaf_route_drc.rpt "leaf route"
  save_stage 5_2_leaf
  exit
}

# Signal nets around the held clock wiring
# The router doesn't check every rule against special wires: run r15's
# route of this kind ended with no marker, and the sign-off route check
# found 113 corner, end-of-line and keep-out misses between signal and
# clock wires. The repair route of flow/repair_route.tcl follows, with
# every net ordinary.
set held [hold_nets [concat $trunk_nets $leaf_nets]]
puts "signal route: [llength $held] clock nets held"
# Markers against the held wiring can't be cleared here, and the router
# would spend its remaining iterations on them (run k16 kept 42 from the
# seventh on), so it stops after the eighth and leaves them to the repair.
detailed_route -output_drc $reports/signal_route_drc.rpt -verbose 1 -droute_end_iter 8
release_nets $held
save_stage 5_2_signal
