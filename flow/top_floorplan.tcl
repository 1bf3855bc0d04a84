# Die and rows of the top, the four partitions in their slots, and the TSV keep-out

source [file join [file dirname [info script]] open.tcl]

proc to_dbu {microns} { expr {round($microns * $::dbu)} }
proc to_microns {value} { expr {double($value) / $::dbu} }

# Die, rows and tracks
# The top's own logic fills the regions round the slots, so the rows cover the whole die.
initialize_floorplan -site $site_name -die_area $die_area -core_area $die_area
source $env(TRACKS_FILE)
set_routing_layers -signal $signal_layers

# Partitions, found by master
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {(\d+)$} [$inst getName] -> pc]} {
    error "[$inst getName]: no pseudo-channel number in the name"
  }
  dict set partitions $pc $inst
}
if {[dict size $partitions] != [llength $partition_slots]} {
  error "expected [llength $partition_slots] $partition_master instances, found [dict size $partitions]"
}

# A partition's pins lie on M4 tracks and its rows on the site grid only at these steps
# (0.432 um across, 2.16 um up), so its corner is snapped to them.
set step_x 432
set step_y 2160
proc snap {value step direction} {
  if {$direction eq "up"} { return [expr {int(ceil(double($value) / $step)) * $step}] }
  expr {int(floor(double($value) / $step)) * $step}
}

# Each partition keeps to the corner of its slot at the channel and the centre column. Across, it is
# snapped away from the centre column, so it stays clear of the keep-out; upright, it is snapped
# towards the channel, so the channel never widens.
lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
lassign $region_centre centre_x1 centre_y1 centre_x2 centre_y2
set hub_x [expr {($centre_x1 + $centre_x2) / 2}]
set hub_y [expr {($channel_y1 + $channel_y2) / 2}]

set report [open $env(STAGE_REPORT) w]
dict for {pc inst} $partitions {
  lassign [lindex $partition_slots $pc] x1 y1 x2 y2
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  if {$width > [to_dbu [expr {$x2 - $x1}]] || $height > [to_dbu [expr {$y2 - $y1}]]} {
    error [format "%s is %.3f x %.3f um, larger than its slot" [$inst getName] [to_microns $width] [to_microns $height]]
  }
  if {($x1 + $x2) / 2 < $hub_x} {
    set x [snap [expr {[to_dbu $x2] - $width}] $step_x down]
  } else {
    set x [snap [to_dbu $x1] $step_x up]
  }
  if {($y1 + $y2) / 2 < $hub_y} {
    set y [snap [expr {[to_dbu $y2] - $height}] $step_y up]
  } else {
    set y [snap [to_dbu $y1] $step_y down]
  }
  place_macro -macro_name [$inst getName] -orientation R0 -location [list [to_microns $x] [to_microns $y]] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $report [format "%s slot %d %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {$pc + 1}] [$inst getOrient] \
    [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# M6 tracks on the partitions' pins
# The partition's M6 pins lie on its own M6 tracks, 64 nm apart. Its corner steps by 2.16 um, which is
# no multiple of 64 nm, so at 151.2 and 4.32 um those pins fell half a track off the top's M6 grid.
# The top's M6 grid takes the partitions' phase instead, which all four must share.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
set m6_pitch [lindex [$m6_grid getGridY] 1]
set m6_pitch [expr {$m6_pitch - [lindex [$m6_grid getGridY] 0]}]
set pin_phase ""
foreach mterm [[[lindex [dict values $partitions] 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $m6} continue
      set phase [expr {(([$box yMin] + [$box yMax]) / 2) % $m6_pitch}]
      if {$pin_phase ne "" && $phase != $pin_phase} {
        error "partition M6 pins lie on two track phases ($pin_phase and $phase nm)"
      }
      set pin_phase $phase
    }
  }
}
if {$pin_phase ne ""} {
  set phases {}
  dict for {pc inst} $partitions {
    dict set phases [expr {([lindex [$inst getOrigin] 1] + $pin_phase) % $m6_pitch}] [$inst getName]
  }
  if {[dict size $phases] != 1} {
    error "partitions put their M6 pins on different track phases: $phases"
  }
  set m6_offset [lindex [dict keys $phases] 0]
  set m6_x_offset [lindex [$m6_grid getGridX] 0]
  set m6_x_pitch [expr {[lindex [$m6_grid getGridX] 1] - $m6_x_offset}]
  odb::dbTrackGrid_destroy $m6_grid
  make_tracks M6 -x_offset [to_microns $m6_x_offset] -x_pitch [to_microns $m6_x_pitch] \
    -y_offset [to_microns $m6_offset] -y_pitch [to_microns $m6_pitch]
  puts $report [format "M6 tracks from %.3f um, every %.3f um, on the partitions' pins" \
    [to_microns $m6_offset] [to_microns $m6_pitch]]
}

# TSV keep-out
# No cell may stand there and nothing may route below M6, so its rows are cut away (leaving no
# rails either), a placement blockage covers it, and each layer up to M5 gets a routing blockage.
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2
odb::dbBlockage_create $block [to_dbu $keep_x1] [to_dbu $keep_y1] [to_dbu $keep_x2] [to_dbu $keep_y2]
foreach name $keep_out_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] [to_dbu $keep_x1] [to_dbu $keep_y1] [to_dbu $keep_x2] [to_dbu $keep_y2]
}

set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $keep_y2] || [$box yMax] <= [to_dbu $keep_y1]} continue
  if {[$box xMin] >= [to_dbu $keep_x2] || [$box xMax] <= [to_dbu $keep_x1]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set end_x [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {([to_dbu $keep_x1] - $origin_x) / $site_width}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_x [expr {$origin_x + [snap [expr {[to_dbu $keep_x2] - $origin_x}] $site_width up]}]
  set east_sites [expr {($end_x - $east_x) / $site_width}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut_rows
}

set core [$block getCoreArea]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" [to_microns [[$block getDieArea] dx]] \
  [to_microns [[$block getDieArea] dy]] [to_microns [$core dx]] [to_microns [$core dy]]]
puts $report "rows cut at the keep-out $cut_rows"
puts $report "cells [llength [$block getInsts]]"
close $report

source [file join [file dirname [info script]] save.tcl]
