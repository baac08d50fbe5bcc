# Picture of the clk_core and clk_cfg trees on the final layout: clock nets
# over the cells, signal and supply wiring hidden
set root [file normalize [file dirname [info script]]/..]
source $root/flow/setup.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/6_final.odb"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/reports/clock_tree.png"}]
read_db $database
save_image -width 1200 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Clock true} $picture
puts "clock picture: $picture"
