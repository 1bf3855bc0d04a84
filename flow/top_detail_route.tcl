# Detailed route of the top from a global route without overflow and close to timing, repair on
# extracted wires, and the checks

set ::clock_tree_built 1
source [file join [file dirname [info script]] top_open_scenes.tcl]
source [file join [file dirname [info script]] top_summary.tcl]

set_routing_layers -clock $clock_layers
unset_dont_use $hold_cells

# Start only from a global route without overflow
set overflow_file [file rootname $env(STAGE_INPUT)]_overflow.txt
if {![file exists $overflow_file]} { error "no overflow count at $overflow_file" }
set handle [open $overflow_file]
set text [read $handle]
close $handle
if {![regexp {congested gcell edges (\d+)} $text -> overflow]} { error "$overflow_file: no count" }
if {$overflow} { error "the global route left $overflow congested gcell edges" }

# and close to timing
estimate_parasitics -global_routing
foreach scene [sta::scenes] {
  set name [$scene name]
  set setup [worst_slack -max -scene $name]
  set hold [worst_slack -min -scene $name]
  if {$setup < $route_setup_floor || $hold < $route_hold_floor} {
    error [format "%s: setup %.1f ps, hold %.1f ps on the global routes; route again after repair" $name $setup $hold]
  }
}

set drc [file rootname $env(STAGE_REPORT)]_drc.rpt
detailed_route -output_drc $drc -verbose 1

# Repair on extracted wires
# The router's own repair runs from a hook. Without it the stage ends on the detailed route.
set routed_setup_margin 0
set routed_hold_margin $route_hold_margin
run_hook routed_repair

# Checks
run_hook route_check
set markers [open $drc]
set violations [regexp -all {violation type:} [read $markers]]
close $markers
set report [open [file rootname $env(STAGE_REPORT)]_checks.txt w]
puts $report "router violations $violations"
puts $report "antenna violations [check_antennas -report_file [file rootname $env(STAGE_REPORT)]_antenna.rpt]"
puts $report "wiring faults [check_wiring]"
close $report
if {$violations} { error "detailed routing left $violations violations ($drc)" }

write_top_summary $env(STAGE_REPORT)
write_cross_level [file rootname $env(STAGE_REPORT)]_levels.txt
write_slews [file rootname $env(STAGE_REPORT)]_slews.txt
write_misses [file rootname $env(STAGE_REPORT)]_misses.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt
run_hook top_detail_route

source [file join [file dirname [info script]] save.tcl]
