# The top's SRAMs in their regions, then rows cut round every macro and taps

source [file join [file dirname [info script]] open.tcl]

# Placement grid, as for the partitions: SRAM pins on M4 tracks and edges on the site grid
set step_x 432
set step_y 2160
proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }

set report [open $env(STAGE_REPORT) w]
foreach {master_name place region} [list \
  $descriptor_ram_master $descriptor_ram_place $region_west \
  $error_log_ram_master $error_log_ram_place $region_centre] {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name instance, found [llength $found]"
  }
  set inst [lindex $found 0]

  lassign $place x y orientation
  if {$orientation ni {R0 MY}} {
    error "$master_name: orientation $orientation would turn its pins off M4"
  }
  set x [snap [expr {$x * $dbu}] $step_x]
  set y [snap [expr {$y * $dbu}] $step_y]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  lassign $region region_x1 region_y1 region_x2 region_y2
  if {[$box xMin] < $region_x1 * $dbu || [$box yMin] < $region_y1 * $dbu
      || [$box xMax] > $region_x2 * $dbu || [$box yMax] > $region_y2 * $dbu} {
    error "[$inst getName] leaves its region"
  }
  puts $report [format "%s %s %s %.3f %.3f %.3f %.3f" [$inst getName] $master_name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Rows round the partitions and SRAMs, and taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} { incr taps }
}
puts $report "rows [llength [$block getRows]]\ntaps $taps"
close $report

source [file join [file dirname [info script]] save.tcl]
