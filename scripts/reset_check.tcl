# Signals that change between clock edges, held to their synchronizers in functional mode
set root [file normalize [file dirname [info script]]/..]

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/bsu/1_synth.v"}]

set failures 0
set endpoints 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc verdict {} {
  if {$::failures} {
    puts "reset check: FAIL (failures $::failures, endpoints $::endpoints)"
    exit 1
  }
  puts "reset check: PASS"
  exit 0
}

if {![file isfile $netlist]} {
  fail "no netlist at $netlist"
  verdict
}

# Slow corner, macros, netlist and functional constraints
if {[catch {
  source $root/flow/session.tcl
  read_verilog $netlist
  link_design $design_top
  read_constraints $root/constraints/bsu_func.sdc
} message]} {
  fail "design not loaded: $message"
  verdict
}

# Register pins
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins $pin 1
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {![dict exists $async_pins $pin]} {
    dict set data_pins $pin 1
  }
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Sources: registers with a clear or preset in use, and the ports that reach one
set stages [dict create]
dict for {pin _} $async_pins {
  if {![constant $pin]} {
    dict set stages [$pin instance] 1
  }
}
set sources {}
dict for {inst _} $stages {
  lappend sources {*}[get_pins -of_objects $inst -filter "direction == output"]
}

set reset_ports {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::get_port_pin $port]
  if {[constant $pin]} continue
  foreach load [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $async_pins $load]} {
      lappend reset_ports $pin
      break
    }
  }
}
set sources [concat $reset_ports $sources]
puts "reset check: $netlist, [llength $reset_ports] reset ports, [dict size $stages] registers with a clear or preset"
if {![llength $reset_ports]} {
  fail "no input port reaches a clear or preset"
}
if {![dict size $stages]} {
  fail "no register has a clear or preset in use"
}

# Endpoints of each source
# A constant from case analysis stops the search at the cell it holds, so
# the scan_mode muxes count as blocked. SDFH takes SI only while SE is
# high, so SI is no data pin where functional mode holds SE low.
set examples 10
set synchronizers 0
foreach source $sources {
  set name [get_full_name $source]
  if {[catch {get_fanout -from $source -endpoints_only -flat} loads]} {
    fail "$name: fanout not found: $loads"
    continue
  }
  set clears 0
  set next {}
  set others {}
  foreach load $loads {
    if {[sta::Pin_is_top_level_port $load]} {
      lappend others [list $load "output port"]
      continue
    }
    set inst [$load instance]
    set cell [get_property $inst ref_name]
    if {$cell in $macro_masters} {
      lappend others [list $load "macro input"]
    } elseif {[dict exists $async_pins $load]} {
      incr clears
    } elseif {[dict exists $data_pins $load]} {
      set scan_enable [$inst find_pin SE]
      if {[$load port_name] eq "SI" && $scan_enable ne "NULL" && [sta::pin_sim_logic_value $scan_enable] eq "0"} {
        continue
      }
      lappend next [list $load "register data"]
    } else {
      set held 1
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {![constant $output]} {
          set held 0
        }
      }
      if {$held} continue
      lappend others [list $load [expr {[string match ICG* $cell] ? "clock gate enable" : "$cell input"}]]
    }
  }

  # At most one data pin, the next stage
  if {[llength $next] > 1} {
    set others [concat $next $others]
    set next {}
  }
  if {[llength $others]} {
    fail "$name changes between clock edges and reaches [llength $others] endpoints beyond a clear or a next stage"
    foreach entry [lrange $others 0 [expr {$examples - 1}]] {
      lassign $entry load role
      puts "  [get_full_name $load] ($role)"
    }
    incr endpoints [llength $others]
    continue
  }
  set reached {}
  if {$clears} {
    lappend reached "$clears clears"
  }
  if {[llength $next]} {
    set stage [[lindex $next 0 0] instance]
    lappend reached "next stage [get_full_name [lindex $next 0 0]]"
    if {![dict exists $stages $stage]} {
      incr synchronizers
    }
  }
  puts "$name: [expr {[llength $reached] ? [join $reached ", "] : "no load"}]"
}

if {!$synchronizers && !$endpoints} {
  fail "no synchronizer ends in a stage without a clear or preset"
}
puts "reset check: $synchronizers synchronizers end in a stage without a clear or preset"
verdict
