# Views of the finished top for the die: its LEF, or the Liberty view of one corner

set output $env(STAGE_OUTPUT)
set ::clock_tree_built 1

# One corner a session, the partitions timed by their own view of that corner. The view takes its
# units and slew thresholds from the first library read and its nominal voltage and temperature
# from the last, so a library of the cells stands at both ends.
if {[file extension $output] eq ".lib"} {
  set macro_libs [lsearch -all -inline -not -exact $env(MACRO_LIB_FILES) $env(PARTITION_SLOW_LIB)]
  set cell_libs $env(LIB_FILES)
  set corner_libs [dict create view \
    [concat [lrange $cell_libs 0 end-1] $macro_libs $env(PARTITION_VIEW_LIB) [lindex $cell_libs end]]]
  set env(MACRO_LIB_FILES) {}
  set mode_sdc [dict create func $env(SDC_FILE)]
}
source [file join [file dirname [info script]] top_open_scenes.tcl]

if {[file extension $output] eq ".lef"} {
  # Every layer up to M9 is closed over the block, pins and supply pads aside.
  write_abstract_lef -bloat_occupied_layers $output
} else {
  extract_for_timing
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $output
}
