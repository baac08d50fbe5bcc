# Timing ECO on the routed database
#
# The routing is extracted and timed at SS and FF. Where setup or hold
# misses, or a tie cell drives more than one load, the design is repaired on
# the extracted parasitics, with margins, and routed again; otherwise the
# database goes on as it is. Either way the stage gives 5_3_eco for the
# fill and the GDS.
source [file dirname [info script]]/session.tcl
source $flow_root/flow/corners.tcl
source $flow_root/flow/report.tcl

set reports $build_dir/reports

load_corners
open_stage 5_2_route
set ::clock_tree_built 1
read_constraints $flow_root/constraints/bsu_func.sdc

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.15
set_cell_padding

# Extracted parasitics for both corners. ASAP7 has one extraction rule set.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/$name.spef
  write_spef $spef
  foreach scene {ss ff} {
    read_spef -corner $scene $spef
  }
}
read_extracted 5_2_route

# The scan controls are left free, as in the earlier repairs, so that
# shift paths are timed too.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_corners eco_routed
set setup [expr {min([sta::worst_slack -scene ss -max], [sta::worst_slack -scene ff -max])}]
set hold [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]

# Tie cells
# Synthesis maps every constant to one tie cell of each kind, and on run r3
# the high one drove its loads across the die with 14 ns of slew at SS,
# which sign-off's electrical check counts. Each load gets a tie cell of
# its own beside it, 647 of them on that run.
set tie_ports {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
set tie_limit 1
set tie_fanout 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set tie_fanout [expr {max($tie_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
    }
  }
}
puts "eco: largest tie-cell fanout $tie_fanout"

# Extraction drops the router's patch shapes from the database in memory,
# and the GDS then lacks them (run r3: 20 M2 shapes). So a database is never
# saved after extraction: with nothing to repair the routed one is copied.
# The block is placed eight times and timed flat at the top, where hold
# inside a block read 4 to 6 ps worse than alone, so 10 ps of setup and
# hold must be left.
if {$setup >= 10 && $hold >= 10 && $tie_fanout <= $tie_limit} {
  puts "eco: setup and hold at least 10 ps and tie fanout met on the extracted routing, nothing to repair"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
}

# Repair
# A routed database read back has no global routes, which the resizer needs
# for the nets that it changes, and detailed routing around a few changed
# nets with the other wires kept started from about 1.8 million violations.
# So every signal wire is taken off and the design routed globally again;
# the extracted parasitics are then read back over the estimates, and only
# the nets that repair changes are timed from global routes. A second
# detailed route of this block moved setup at SS by up to 19 ps and hold at
# FF by up to 9 ps against the first (run r3), so both are repaired to a
# 15 ps margin.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: wires of $removed nets taken off"
foreach {cell port} $tie_ports {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
global_connect
global_route
estimate_parasitics -global_routing
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/5_2_route.spef
}
report_corners eco_estimate

# Slew and capacitance first: run r4 left 48 pins of the estimator up to
# 25 ps over Liberty's 320 ps at SS after repairing timing alone. Margins
# here did not help (run r8), because the nets are judged on the new global
# route, not on the route that follows.
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 4000
repair_timing -hold -hold_margin 15
report_corners eco_repair
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies

detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

save_stage 5_3_eco

read_extracted 5_3_eco
report_corners eco
report_stage eco
