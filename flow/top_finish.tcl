# Fill, supply connections, the final database and DEF of the top, then timing on extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] top_open_scenes.tcl]
source [file join [file dirname [info script]] top_summary.tcl]

# Fill
# Plain fillers only: decaps added after routing can come too close to the wires.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Checks on the filled layout
set drc [file rootname $env(STAGE_REPORT)]_drc.rpt
if {![run_hook route_check]} { error "the filled layout is checked by the router's own check, which has no hook here" }
set markers [open $drc]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
set report [open [file rootname $env(STAGE_REPORT)]_checks.txt w]
puts $report "router violations $violations"
puts $report "wiring faults [check_wiring]"
close $report

# Extraction drops the router's patches, so the database and DEF are written first.
source [file join [file dirname [info script]] save.tcl]

extract_for_timing
write_top_summary $env(STAGE_REPORT)
write_cross_level [file rootname $env(STAGE_REPORT)]_levels.txt
write_slews [file rootname $env(STAGE_REPORT)]_slews.txt
write_far_outputs [file rootname $env(STAGE_REPORT)]_far_outputs.txt
write_misses [file rootname $env(STAGE_REPORT)]_misses.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt
run_hook top_finish
