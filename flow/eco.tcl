# Timing ECO on the routed database
#
# The routing is extracted and timed at SS and FF. Where setup or hold
# misses, a pin is over its slew or capacitance limit, or a tie cell drives
# more than one load, the design is repaired on the extracted parasitics,
# with margins. Only the nets that repair changes lose their wires, and the
# detailed router routes them beside the kept routing. Otherwise the
# database goes on as it is. Either way the stage gives 5_3_eco for the
# fill and the GDS.
source [file dirname [info script]]/session.tcl
source $flow_root/flow/corners.tcl
source $flow_root/flow/report.tcl

set reports $build_dir/reports
set eco_script [file normalize [info script]]
set retry $build_dir/5_3_retry.odb
set retry_state $build_dir/5_3_retry.txt

# Detailed route
# The router may find a pin of an untouched net next to a new cell without
# an access point (DRT-1231), or leave markers that its own repair does not
# clear. The wires of the nets named, and of every net on the cells within
# a micron of such a pin, then come off, and the route runs again. On run
# e3, with 2,660 new cells, 108 markers stayed through every attempt, so
# after three attempts every signal wire comes off and the block is routed
# again on its guides. Clock nets keep their wires throughout, since only
# the clock route stages keep them on their layers. Each attempt runs in a
# session of its own, since a second detailed_route in one session can
# stop on DRT-0218 (run k8b): an attempt that fails saves 5_3_retry with
# its count and ends with status 3, and make starts the next session,
# which opens that database and routes.
proc take_off {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc clear_around {block pin} {
  set slash [string last / $pin]
  set center [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] getBBox]
  set reach [$block getDbUnitsPerMicron]
  set cleared 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < [$center xMin] - $reach || [$box xMin] > [$center xMax] + $reach ||
        [$box yMax] < [$center yMin] - $reach || [$box yMin] > [$center yMax] + $reach} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        incr cleared [take_off $block [[$iterm getNet] getName]]
      }
    }
  }
  return $cleared
}

proc route_attempt {attempt} {
  global block reports build_dir platform_dir retry retry_state rerouted
  set drc_report $reports/eco_route_drc.rpt
  file delete $drc_report
  set route_log ""
  set failed [catch {tee -variable route_log \
    [list detailed_route -output_drc $drc_report -verbose 1]} error]
  set markers 0
  set marked {}
  if {!$failed && [file exists $drc_report]} {
    set fh [open $drc_report]
    set text [read $fh]
    close $fh
    set markers [regexp -all -line {^\s*violation type} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      lappend marked $name
    }
  }
  puts "eco: route attempt $attempt, $markers markers[expr {$failed ? ", stopped: $error" : ""}]"
  if {$failed || $markers > 0} {
    if {$attempt > 3} {
      file delete $retry $retry_state
      error "eco: detailed route failed on the whole block: $markers markers[expr {$failed ? ", stopped: $error" : ""}]"
    }
    if {$attempt == 3} {
      set removed 0
      foreach net [$block getNets] {
        incr removed [take_off $block [$net getName]]
      }
      incr rerouted $removed
      puts "eco: wires of all $removed routed signal nets taken off"
    } else {
      foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$error"] {
        set cleared [clear_around $block $pin]
        incr rerouted $cleared
        puts "eco: no access at $pin, wires of $cleared nets around it taken off"
      }
      set cleared 0
      foreach name [lsort -unique $marked] {
        incr cleared [take_off $block $name]
      }
      incr rerouted $cleared
      puts "eco: wires of $cleared nets at markers taken off"
    }
    write_db $retry
    set fh [open $retry_state w]
    puts $fh "[expr {$attempt + 1}] $rerouted"
    close $fh
    puts "eco: attempt [expr {$attempt + 1}] to run in a new session"
    exit 3
  }
  file delete $retry $retry_state

  if {![design_is_routed]} {
    error "nets left unrouted after the ECO"
  }
  puts "eco: $rerouted nets rerouted"

  save_stage 5_3_eco

  # Timing on the new routing
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_eco.spef
  foreach scene {ss ff} {
    read_spef -corner $scene $build_dir/5_3_eco.spef
  }
  report_corners eco
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_electrical.rpt
  report_stage eco
}

# Extraction drops the router's patch shapes from the database in memory,
# and the GDS then lacks them (run r3: 20 M2 shapes). The routed database is
# therefore extracted by a second session of this script, and the session
# that repairs and saves extracts only after it has saved.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $build_dir/$::env(ECO_EXTRACT).odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$::env(ECO_EXTRACT).spef
  exit
}

# A later attempt at the route opens the database that the failed one saved
if {[file exists $retry]} {
  load_corners
  open_stage 5_3_retry
  set ::clock_tree_built 1
  read_constraints $flow_root/constraints/bsu_func.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set block [ord::get_db_block]
  set fh [open $retry_state]
  lassign [read $fh] attempt rerouted
  close $fh
  route_attempt $attempt
  exit
}

exec env ECO_EXTRACT=5_2_route openroad -no_init -exit $eco_script >@ stdout 2>@ stderr

load_corners
open_stage 5_2_route
set ::clock_tree_built 1
read_constraints $flow_root/constraints/bsu_func.sdc

set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4* */ICG*}]
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 0.15
set_cell_padding

# Routing kept
# The global-route guides are in the routed database. Repair opens an
# incremental global route on them, so that only the nets it touches get
# new guides. Repaired nets are timed from placement estimates, because
# guides read back do not always join every pin and estimates from them
# stop repair (RSZ-0074). Every other net keeps its extracted parasitics,
# one SPEF for both corners, since ASAP7 has one extraction rule set.
global_route -start_incremental
estimate_parasitics -placement
foreach scene {ss ff} {
  read_spef -corner $scene $build_dir/5_2_route.spef
}

# The scan controls are left free, as in the earlier repairs, so that
# shift paths are timed too.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_corners eco_routed
set setup [expr {min([sta::worst_slack -scene ss -max], [sta::worst_slack -scene ff -max])}]
set hold [expr {min([sta::worst_slack -scene ss -min], [sta::worst_slack -scene ff -min])}]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/eco_routed_electrical.rpt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance misses on the extracted routing"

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

# The block is placed eight times and timed flat at the top, where hold
# inside a block read 4 to 6 ps worse than alone, so 10 ps of setup and
# hold must be left.
if {$setup >= 10 && $hold >= 10 && $electrical == 0 && $tie_fanout <= $tie_limit} {
  puts "eco: setup and hold at least 10 ps, slew, capacitance and tie fanout met on the extracted routing, nothing to repair"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
}

# Repair
# A fresh global and detailed route of the whole block moved setup at SS by
# up to 19 ps and hold at FF by up to 12 ps (runs r3 and r7), and a detailed
# route of every net on the kept guides still took 7.5 ps of hold at FF
# (run r9). So the routing of untouched nets stays as it is.
set block [ord::get_db_block]
proc placement_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set placed_before [placement_record $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

if {$tie_fanout > $tie_limit} {
  foreach {cell port} $tie_ports {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
  }
}
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_passes 4000
repair_timing -hold -hold_margin 15 -setup_margin 15
report_corners eco_repair

# New and resized cells are legalized, every other cell is locked, so that
# its wires stay on its pins
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} continue
  if {[lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires off the nets that changed
# A net changed when a cell on it is new, resized or moved, or when its
# pins are no longer the same.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  incr rerouted [take_off $block $name]
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, [dict size $changed] nets changed, wires of $rerouted taken off"

global_route -end_incremental -congestion_report_file $reports/eco_global_route.rpt
global_connect
check_supplies

route_attempt 1
