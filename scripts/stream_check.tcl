# Stream check: the final DEF streamed a second time gives a GDS with the
# same SHA-256 as the flow's, so the released checksum can be rebuilt.
# STREAM_REFERENCE names another GDS to compare with.
source [file dirname [info script]]/../flow/setup.tcl
source $flow_root/flow/stream.tcl

set reference $build_dir/6_final.gds
if {[info exists ::env(STREAM_REFERENCE)]} {
  set reference $::env(STREAM_REFERENCE)
}
foreach file [list $build_dir/6_final.def $reference] {
  if {![file exists $file]} {
    puts "stream check: FAIL, $file is missing"
    exit 1
  }
}
set second $build_dir/stream_check.gds
file delete $second
stream_gds $build_dir/6_final.def $second

proc sha256 {file} {
  lindex [exec sha256sum $file] 0
}
set first_sum [sha256 $reference]
set second_sum [sha256 $second]
puts "stream check: $reference [file size $reference] bytes, SHA-256 $first_sum"
puts "stream check: $second [file size $second] bytes, SHA-256 $second_sum"
if {$first_sum ne $second_sum} {
  puts "stream check: FAIL, the second stream differs"
  exit 1
}
file delete $second
puts "stream check: PASS"
