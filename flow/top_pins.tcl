# Top pins: DRAM ports south and SIMD ports north, each under the partition pin it joins; the rest west

source [file join [file dirname [info script]] open.tcl]

# Ports by edge
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {side prefixes} [list south $pin_south_prefixes north $pin_north_prefixes west $pin_west_prefixes] {
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} { set edge $side }
    }
  }
  if {$edge eq ""} { error "port $name has no edge" }
  dict lappend edges $edge $bterm
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
}
set die [$block getDieArea]

# A grade of the same block keeps the first one's pins (fixed_pins)
if {[info exists fixed_pins]} {
  source [file join [file dirname [info script]] fixed_pins.tcl]
  set report [open $env(STAGE_REPORT) w]
  puts $report "pins from $fixed_pins: $fixed_count"
  close $report
} else {
  # South and north
  # Every DRAM and SIMD port joins one partition pin straight. The port sits on the die edge under that
  # pin: on the pin's own layer where nothing lies between them, and on the top's layer above the
  # partitions where the other row does. Pins keep the partition's order, two tracks apart on the pin's
  # own layer.
  set requests {}
  foreach edge {south north} {
    foreach bterm [dict get $edges $edge] {
      set net [$bterm getNet]
      set target ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] getName] eq $partition_master} { set target $iterm }
        }
      }
      if {$target eq ""} { error "port [$bterm getName] joins no $partition_master pin" }
      set owner [$target getInst]
      set pin_box [$target getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set layer ""
      foreach mpin [[$target getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] { set layer [[$geometry getTechLayer] getName] }
      }

      set blocked 0
      set owner_box [$owner getBBox]
      foreach other $partitions {
        if {$other eq $owner} continue
        set box [$other getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$edge eq "south" && [$box yMax] <= [$owner_box yMin]} { set blocked 1 }
        if {$edge eq "north" && [$box yMin] >= [$owner_box yMax]} { set blocked 1 }
      }
      if {$blocked} { set layer $top_routing_layer }
      dict lappend requests [list $edge $layer] [list $x [$bterm getName] $owner]
    }
  }

  # A bus that crosses the other row on M7 meets, in the channel, the bus of the other row's partition
  # that goes the other way, and over the partitions M7 is the only layer, so each such wire keeps one
  # M7 column from its partition pin to its port. The M7 ports of both edges therefore share one
  # occupancy of tracks, one track apart at least, and keep clear of the M6 to M9 via stacks under the
  # M9 straps, which close M7 over the partitions. Each group is then centred on its pins, so the jogs
  # in the channel run both ways and stay short.
  proc m9_straps {die_x2} {
    set ranges {}
    set width [dict get $::strap_m9 width]
    set pitch [dict get $::strap_m9 pitch]
    foreach first [list [dict get $::strap_m9 offset] \
        [expr {[dict get $::strap_m9 offset] + $width + [dict get $::strap_m9 spacing]}]] {
      for {set centre $first} {$centre < $die_x2} {set centre [expr {$centre + $pitch}]} {
        lappend ranges [list [expr {$centre - $width / 2 - $::m7_strap_clearance}] \
          [expr {$centre + $width / 2 + $::m7_strap_clearance}]]
      }
    }
    return $ranges
  }

  proc under_strap {x ranges} {
    foreach range $ranges {
      if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} { return 1 }
    }
    return 0
  }

  # Track indices for a group of {x name} requests in pin order, from each pin shifted by offset, from
  # the track at x_min on
  proc assign_tracks {group tracks pitch step offset blocked x_min} {
    set last [expr {int(ceil(double($x_min - [lindex $tracks 0]) / $pitch)) - $step}]
    set indices {}
    foreach request $group {
      set x [expr {[lindex $request 0] - $offset}]
      set index [expr {max(int(round(double($x - [lindex $tracks 0]) / $pitch)), $last + $step)}]
      while {$index < [llength $tracks] && $blocked ne "" &&
          [under_strap [expr {double([lindex $tracks $index]) / $::dbu}] $blocked]} { incr index }
      lappend indices $index
      set last $index
    }
    return $indices
  }

  set report [open $env(STAGE_REPORT) w]
  set m7_blocked [m9_straps [expr {double([$die xMax]) / $dbu}]]
  set columns {}
  dict for {key wanted} $requests {
    lassign $key edge layer_name
    foreach request $wanted {
      lassign $request x name owner
      if {$layer_name eq $top_routing_layer} {
        dict lappend columns [list [[$owner getBBox] xMin] $layer_name] [list $x $name $owner $edge]
      } else {
        dict lappend columns [list $edge $owner $layer_name] [list $x $name $owner $edge]
      }
    }
  }
  set moved {}
  dict for {column group} $columns {
    set layer_name [lindex $column end]
    set crossing [expr {$layer_name eq $top_routing_layer}]
    set tracks [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set group [lsort -integer -index 0 $group]
    set x_min [[[lindex $group 0 2] getBBox] xMin]
    if {$crossing} {
      set first [assign_tracks $group $tracks $pitch 1 0 $m7_blocked $x_min]
      set drift 0.0
      foreach request $group index $first { set drift [expr {$drift + [lindex $tracks $index] - [lindex $request 0]}] }
      set indices [assign_tracks $group $tracks $pitch 1 [expr {$drift / [llength $group]}] $m7_blocked $x_min]
    } else {
      set indices [assign_tracks $group $tracks $pitch 2 0 {} $x_min]
    }
    foreach request $group index $indices {
      lassign $request x name owner edge
      set box [$owner getBBox]
      set track_x [lindex $tracks $index]
      if {$track_x eq "" || $track_x > [$box xMax] || $track_x < [$box xMin]} {
        error "port $name finds no free $layer_name track under [$owner getName]"
      }
      set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {double($track_x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
      set key "$edge $layer_name"
      set distance [expr {abs(double($track_x - $x)) / $dbu}]
      if {![dict exists $moved $key]} { dict set moved $key [list 0 0.0] }
      lassign [dict get $moved $key] count worst
      dict set moved $key [list [incr count] [expr {max($worst, $distance)}]]
    }
  }
  dict for {key figures} $moved {
    puts $report [format "%s: %d pins, at most %.3f um from their partition pin" $key {*}$figures]
  }

  # West
  # Buses stay together and in bit order.
  set west_names [lmap bterm [dict get $edges west] { $bterm getName }]
  lassign $west_pins_span west_low west_high
  set_io_pin_constraint -pin_names $west_names -region left:$west_low-$west_high
  set buses {}
  foreach name $west_names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus [list $bit $name] }
  }
  dict for {bus bits} $buses {
    set_io_pin_constraint -group -order -pin_names [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
  }
  place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -corner_avoidance 2.0
  puts $report "west: [llength $west_names] pins"
  close $report
}

source [file join [file dirname [info script]] save.tcl]
