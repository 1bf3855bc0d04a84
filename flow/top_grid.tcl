# Power grid: rails and M5/M6 straps where the top has cells, an M8/M9 mesh over the whole die
# dropped to the partitions' and the top's own M6, and the supply bump list for sign-off

source [file join [file dirname [info script]] open.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps below M8 stop at the partitions and SRAMs, whose obstructions cover those layers, and the
# M5 straps stop at the keep-out's routing blockage. M7 carries no straps: it is the top's only
# signal layer over the partitions, so the mesh reaches M6 through via stacks alone.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9 -max_columns $m6_m9_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions: their M6 supply pins join the M9 straps above them
# The partition's grid carries M8 too, so that the M9 straps over it share their current, centred
# between its pin pairs from the partition's origin, since an M8 strap nearer than about 1 um to a
# pin takes that pin's via stacks away.
set pin_boxes {}
foreach mterm [[[ord::get_db] findMaster $partition_master] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} { lappend pin_boxes [list [$box yMin] [$box yMax]] }
    }
  }
}
set pin_boxes [lsort -integer -index 0 $pin_boxes]
set pair_top [lindex $pin_boxes 1 1]
set next_pair [lindex $pin_boxes 2 0]
set partition_m8_offset [expr {($pair_top + $next_pair) / 2.0 / $dbu}]
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -grid_over_boundary
add_pdn_stripe -grid partition -layer M8 -width [dict get $strap_m8 width] -spacing [dict get $strap_m8 spacing] \
  -pitch [dict get $strap_m8 pitch] -offset $partition_m8_offset
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch $cut_pitch_m6_m9 -max_columns $m6_m9_columns
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMs: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [list $descriptor_ram_master $error_log_ram_master] \
  -orient {R0 MY} -halo [concat $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap_m5_sram width] -spacing [dict get $strap_m5_sram spacing] \
  -pitch [dict get $strap_m5_sram pitch] -offset [dict get $strap_m5_sram offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Nothing below M6 in the keep-out
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2
set keep_box [list [expr {round($keep_x1 * $dbu)}] [expr {round($keep_y1 * $dbu)}] \
  [expr {round($keep_x2 * $dbu)}] [expr {round($keep_y2 * $dbu)}]]
set intruders 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      set low 0
      foreach layer $layers {
        if {[$layer getName] in $keep_out_layers} { set low 1 }
      }
      if {!$low} continue
      lassign $keep_box x1 y1 x2 y2
      if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} { incr intruders }
    }
  }
}
if {$intruders} { error "$intruders supply shapes below M6 lie in the keep-out" }

# M7 under the M9 straps over the partitions
# There the via stacks down to the partitions' M6 pins close M7 every 2.7 um, and the partitions leave
# no horizontal layer to step round them, so the router keeps to the M7 tracks beside the straps.
set m7 [$tech findLayer M7]
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
        if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} continue
        set clearance [expr {round($m7_strap_clearance * $dbu)}]
        odb::dbObstruction_create $block $m7 [expr {max([$sbox xMin] - $clearance, [$box xMin])}] [$box yMin] \
          [expr {min([$sbox xMax] + $clearance, [$box xMax])}] [$box yMax]
        incr closed
      }
    }
  }
}
if {!$closed} { error "no M9 strap crosses a partition" }

# Drops to the partitions
# Every partition must be fed from above, so its M6 pins must carry vias of both nets.
set drops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  foreach name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} { incr count }
      }
    }
    if {$count == 0} { error "[$inst getName] gets no $name via on its M6 pins" }
    lappend drops [format "%s %s M6 vias %d" [$inst getName] $name $count]
  }
}

# Supply bumps
# Each rail gets a bump on its strap of every other M9 pair and every bump pitch upwards. The VSS rows
# lie half a pitch above the VDD rows, so the two bumps on one pair stand half a pitch apart.
set die [$block getDieArea]
set bumps {VDD {} VSS {}}
set points {VDD {} VSS {}}
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
  set straps [lsort -integer -unique $straps]
  set first $bump_strap_parity
  set y_start [expr {$name eq "VDD" ? $bump_first_row : $bump_first_row + $bump_pitch / 2}]
  foreach x [lrange $straps $first end] {
    if {([lsearch $straps $x] - $first) % 2} continue
    for {set y [expr {[$die yMin] + $y_start * $dbu}]} {$y < [$die yMax]} {set y [expr {$y + $bump_pitch * $dbu}]} {
      dict lappend bumps $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      # The bump's pad touches its strap along the pad's width: feed points along that length
      for {set step [expr {-$bump_pad / 2.0}]} {$step <= $bump_pad / 2.0 + 1e-6} {set step [expr {$step + $bump_pad_step}]} {
        set point_y [expr {double($y) / $dbu + $step}]
        if {$point_y <= [$die yMin] / double($dbu) || $point_y >= [$die yMax] / double($dbu)} continue
        dict lappend points $name [list [expr {double($x) / $dbu}] $point_y]
      }
    }
  }
}

set sources [open [file rootname $env(STAGE_OUTPUT)]_sources.toml w]
puts $sources "# Supply bumps of kamnik_dma on its M9 straps, written by flow/top_grid.tcl from the power grid:"
puts $sources "# each bump's pad is $bump_pad um across and feeds its strap at points $bump_pad_step um apart under it"
puts $sources "\[power\]"
foreach name {VDD VSS} {
  set entries [lmap point [dict get $points $name] { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $sources "sources.$name = \[\n  [join $entries ",\n  "],\n\]"
}
close $sources

set report [open $env(STAGE_REPORT) w]
puts $report [join $drops \n]
foreach name {VDD VSS} {
  puts $report "$name bumps [llength [dict get $bumps $name]] feed points [llength [dict get $points $name]]"
}
close $report

source [file join [file dirname [info script]] save.tcl]
