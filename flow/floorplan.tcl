# Die, core, rows, tracks and routing layers, sized from the synthesized netlist

source [file join [file dirname [info script]] check_stage.tcl]
source [file join [file dirname [info script]] open.tcl]

# The synthesized netlist against its constraints
check_sdc
check_constrained

# Area to place
# Flip-flops count at the size of their scan twins, which replace them before placement.
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7\w+)$} [$master getName] -> base kind] && [dict exists $scan_twins $base]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins $base]_$kind]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core size
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set width [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {int(ceil($width * $core_aspect / $row_height))}]
set taps_per_row [expr {2 + int(ceil($width / $tap_distance))}]
set core_area [expr {($cell_area + $macro_area + $rows * $taps_per_row * $tap_area) / $core_utilization}]
set width [expr {sqrt($core_area / $core_aspect)}]
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($width * $core_aspect / $row_height))}]
# Another grade of the same block keeps the first one's core, given in sites and rows.
if {[info exists fixed_core]} { lassign $fixed_core sites rows }
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $env(TRACKS_FILE)
set_routing_layers -signal $signal_layers

set report [open $env(STAGE_REPORT) w]
puts $report [format "cells %d\nflip-flops %d\ncell area (scan) %.1f um2\nmacro area %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um, %d rows of %d sites\nutilization %.3f" \
  $core_width $core_height $rows $sites [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

source [file join [file dirname [info script]] save.tcl]
