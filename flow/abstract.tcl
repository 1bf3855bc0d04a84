# Partition abstract from its saved database: the LEF, or the timing view of the one corner loaded

source [file join [file dirname [info script]] open.tcl]

set output $env(STAGE_OUTPUT)

if {[file extension $output] eq ".lef"} {
  # Every layer up to M6 is closed over the whole partition, pins and supply straps aside.
  write_abstract_lef -bloat_occupied_layers $output
} else {
  estimate_parasitics -placement
  write_timing_model -library_name [file rootname [file tail $output]] -cell_name $design $output
}
