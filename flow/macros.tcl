# Staging SRAMs in two columns facing a central data path column, then rows cut round them and taps

source [file join [file dirname [info script]] check_stage.tcl]
source [file join [file dirname [info script]] open.tcl]

# Staging SRAMs, found by master
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $staging_ram_master} { lappend rams [list [$inst getName] $inst] }
}
if {[llength $rams] != 4} {
  error "expected four $staging_ram_master instances, found [llength $rams]"
}
set rams [lmap entry [lsort -dictionary -index 0 $rams] { lindex $entry 1 }]

# Placement grid
# An SRAM's pins lie on M4 tracks and its edges on the site grid only at these steps (0.432 um
# across, 2.16 um up), so every position is snapped to them.
set step_x 432
set step_y 2160
proc snap {value step {direction up}} {
  if {$direction eq "up"} { return [expr {int(ceil(double($value) / $step)) * $step}] }
  expr {int(floor(double($value) / $step)) * $step}
}

set core [$block getCoreArea]
set master [[lindex $rams 0] getMaster]
set ram_width [$master getWidth]
set ram_height [$master getHeight]

# Columns
# All SRAM pins are on the macro's west edge, so the west column is mirrored to face east and the
# east column stays R0; both then face the central column.
set west_x [snap [expr {[$core xMin] + $west_strip * $dbu}] $step_x up]
set east_x [snap [expr {[$core xMax] - $ram_width}] $step_x down]
set free_height [expr {[$core dy] - 2 * $ram_height}]
set bottom_y [snap [expr {[$core yMin] + $south_band_share * $free_height}] $step_y down]

# The upper SRAM of a column sits one grid step clear of the lower one. Abutted, the upper one's
# lowest pin lay 48 nm from the lower one's M4 obstruction, where wide metal needs 72 nm.
set upper_y [snap [expr {$bottom_y + $ram_height + 1}] $step_y up]

set slots [list \
  [list $west_x $bottom_y MY] \
  [list $west_x $upper_y MY] \
  [list $east_x $bottom_y R0] \
  [list $east_x $upper_y R0]]

set report [open $env(STAGE_REPORT) w]
foreach inst $rams slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

# Rows round the macros and taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

check_macros

source [file join [file dirname [info script]] save.tcl]
