# Global route of the top with its congestion report, timing repair on the routes, and the routes
# brought up to date

set ::clock_tree_built 1
source [file join [file dirname [info script]] top_open_scenes.tcl]
source [file join [file dirname [info script]] top_summary.tcl]

# Signals up to M7; the keep-out's M1 to M5 blockages and the partitions' obstructions stand in the
# database, so the router keeps out of both.
set_routing_layers -clock $clock_layers
set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-$top_routing_layer $routing_adjustment
unset_dont_use $hold_cells

# Global route
# The router writes its congestion report only where overflow is left, and then goes on, so the report
# of an earlier run is removed first and this stage stops on a report it finds. The overflow file tells
# the detailed route what was found.
set congestion [file rootname $env(STAGE_REPORT)]_congestion.rpt
set overflow_file [file rootname $env(STAGE_OUTPUT)]_overflow.txt
file delete -force $congestion $overflow_file
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion -verbose
proc congested_edges {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

estimate_parasitics -global_routing
write_top_summary [file rootname $env(STAGE_REPORT)]_routed.txt
write_slews [file rootname $env(STAGE_REPORT)]_routed_slews.txt

# Repair on the routes
# The routed clock wires to the partitions' pins are longer than the tree's estimate, which left the
# partitions' registers about 20 ps later against the top's, so the balance of the clock tree stage is
# taken up again on the routes.
global_route -start_incremental
balance_partitions func_slow {estimate_parasitics -global_routing} [file rootname $env(STAGE_REPORT)]_balance.txt
repair_design
repair_timing -setup -setup_margin $setup_margin
if {![run_hook hold_repair]} {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement
global_route -end_incremental

# The incremental route writes no report, so the repaired netlist is routed once more in full, and
# that report counts too.
set final_congestion [file rootname $env(STAGE_REPORT)]_final_congestion.rpt
file delete -force $final_congestion
global_route -congestion_iterations $congestion_iterations -congestion_report_file $final_congestion

# Steps over the partitions
# On a few port wires over a partition the router takes a sideways step of one gcell, where only M7
# runs and no layer runs that way, and counts it as a congested edge. Routed again alone, such a net
# took the same step. Detailed routing routes these nets without it, so such steps, up to a few, are
# counted apart and let through; any other congested edge stops the stage. A guide on any layer but
# M7 inside a partition, clear of its pin rows, is such a step.
proc partition_steps {} {
  set steps {}
  set partitions {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} { lappend partitions [$inst getBBox] }
  }
  set inset [expr {round(2.0 * $::dbu)}]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq $::top_routing_layer} continue
      set box [$guide getBox]
      foreach partition $partitions {
        if {[$box xMin] >= [$partition xMin] + $inset && [$box xMax] <= [$partition xMax] - $inset &&
            [$box yMin] >= [$partition yMin] + $inset && [$box yMax] <= [$partition yMax] - $inset} {
          dict set steps [$net getName] 1
        }
      }
    }
  }
  dict keys $steps
}
set stepping [partition_steps]
set congested_nets {}
if {[file exists $final_congestion]} {
  set handle [open $final_congestion]
  set congested_nets [lsort -unique [lmap entry [regexp -all -inline {net:\S+} [read $handle]] { string range $entry 4 end }]]
  close $handle
}
set final_edges [congested_edges $final_congestion]
set steps 0
set overflow 0
if {[llength $congested_nets] && [llength [lmap net $congested_nets { if {$net in $stepping} continue; set net }]] == 0} {
  set steps $final_edges
} else {
  set overflow $final_edges
}
set report [open $overflow_file w]
puts $report "congested gcell edges $overflow"
puts $report "steps over partitions $steps ([join $stepping { }])"
puts $report "congested gcell edges before repair [congested_edges $congestion]"
close $report
if {$steps > $max_partition_steps} { error "global route left $steps steps over the partitions, over $max_partition_steps" }
if {$overflow} { error "global route left $overflow congested gcell edges ($final_congestion)" }

estimate_parasitics -global_routing
write_top_summary $env(STAGE_REPORT)
write_cross_level [file rootname $env(STAGE_REPORT)]_levels.txt
write_slews [file rootname $env(STAGE_REPORT)]_slews.txt
write_misses [file rootname $env(STAGE_REPORT)]_misses.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt
run_hook top_global_route

source [file join [file dirname [info script]] save.tcl]
