# GDS stream of a DEF, with fixed time records
#
# KLayout reads the LEF paths of the technology file relative to the DEF's
# folder, and drops the vias with only a warning when they miss, so the
# technology file is made next to the DEF. The macros have no layout of
# their own. The stream writer puts the time of writing into the library
# and structure records, which scripts/gds_fixed_time.py then sets to one
# fixed time, so that a stream's checksum depends on the layout alone.
proc stream_gds {def gds} {
  set layer_file [file rootname $def].lyt
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $::platform_dir/KLayout/asap7.lyt --output $layer_file \
    --lef-files $::tech_lef {*}$::cell_lefs {*}$::macro_lefs --reference-dir [file dirname $def]
  set cell_layouts {}
  foreach tag $::vt_tags {
    lappend cell_layouts $::platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=$::design_top -rd in_def=$def \
    -rd in_files=[join $cell_layouts] -rd seal_file= -rd layer_map= \
    -rd out_file=$gds -rd tech_file=$layer_file \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  exec $::env(PYTHON_EXE) $::flow_root/scripts/gds_fixed_time.py $gds >@ stdout 2>@ stderr
}
