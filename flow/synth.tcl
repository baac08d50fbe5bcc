yosys -import
source [file dirname [info script]]/setup.tcl

set synth_out $::env(SYNTH_OUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Mapping libraries, SS corner, LVT
set map_dir $scratch_dir/lib
# ABC's &nf mapper crashes when the inverter and buffer library is the first
# one it reads, so the list goes in sorted order, which puts AO first.
set map_libs [lsort [glob $map_dir/*_LVT_SS_*.lib]]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The clock gate wrapper names the RVT ICG directly
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $map_libs $seq_lib $gate_lib $macro_libs] {
  read_liberty -lib $lib
}

# Elaboration
read_slang --keep-hierarchy --top $design_top {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# Assertions are for simulation only
chformal -remove
select -assert-none t:\$check t:\$print

# Generic synthesis. Kogge-Stone carries and Booth multipliers, because the
# default ripple carries of the 40-bit price sums miss the period by 500 ps.
synth -top $design_top -noabc -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flop names stay those of the RTL registers, for equivalence
splitnets
yosys rename -wire t:\$_*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt -purge

# Delay-driven mapping at the core period
set constraints $scratch_dir/abc.constr
set fh [open $constraints w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.898"
close $fh
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -D 909 -constr $constraints {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge

# Flat netlist for the back end. Mapped cells get public names first, so
# that flattening prefixes each with its instance path.
yosys rename -enumerate -pattern g% c:\$*
flatten
# One tie cell of each kind for the whole block, because the regfiles' write
# masks alone would take 512 of them. Placement repair buffers the tie nets.
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
splitnets
opt_clean -purge

# Cells by unit, from the instance path that each flat cell name keeps
set listing $scratch_dir/synth_cells.list
tee -q -o $listing select -list t:*
set counts [dict create]
set in [open $listing]
while {[gets $in line] >= 0} {
  if {![regexp {^bsu/(.*)$} $line -> name]} continue
  set unit [lindex [split $name .] 0]
  if {[string first . $name] < 0 || [string match {$*} $name]} {
    set unit (top)
  }
  dict incr counts $unit
}
close $in
set out [open $report_dir/synth_units.rpt w]
puts $out [format "%-24s %8s" unit cells]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-24s %8d" $unit [dict get $counts $unit]]
  incr total [dict get $counts $unit]
}
puts $out [format "%-24s %8d" total $total]
close $out

tee -q -o $report_dir/synth_cells.rpt stat {*}$liberty_args -liberty $seq_lib -liberty $gate_lib
write_verilog -noattr -noexpr -nohex -nodec $synth_out
