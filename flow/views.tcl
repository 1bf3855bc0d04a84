# Views of the finished partition for the top: its LEF, or the Liberty view of the one corner loaded

set output $env(STAGE_OUTPUT)
set ::clock_tree_built 1
if {[file extension $output] eq ".lib"} {
  set corner_libs [dict create view $env(LIB_FILES)]
  set mode_sdc [dict create func $env(SDC_FILE)]
}
source [file join [file dirname [info script]] open_scenes.tcl]

if {[file extension $output] eq ".lef"} {
  # Every layer up to M6 is closed over the partition, pins and supply straps aside.
  write_abstract_lef -bloat_occupied_layers $output
} else {
  extract_parasitics -ext_model_file $env(RCX_FILE) -for_timing
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $output
}
