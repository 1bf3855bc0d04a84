# Global route with its congestion report, timing repair on the routes, and the routes brought up to date

set ::clock_tree_built 1
source [file join [file dirname [info script]] open_scenes.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]

set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$top_routing_layer $routing_adjustment
unset_dont_use $hold_cells

# Global route
# Without -allow_congestion a route that ends with overflow stops the stage; the report names the
# crowded places.
set congestion [file rootname $env(STAGE_REPORT)]_congestion.rpt
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion -verbose

estimate_parasitics -global_routing
write_summary [file rootname $env(STAGE_REPORT)]_routed.txt $sram_clock_pin

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![run_hook hold_repair]} {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_summary $env(STAGE_REPORT) $sram_clock_pin
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt
run_hook global_route

source [file join [file dirname [info script]] save.tcl]
