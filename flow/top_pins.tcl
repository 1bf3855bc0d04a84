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

# South and north
# Every DRAM and SIMD port joins one partition pin straight. The port sits on the die edge under that
# pin: on the pin's own layer where nothing lies between them, and on the top's layer above the
# partitions where the other row does. Pins keep the partition's order, two tracks apart at least.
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

set report [open $env(STAGE_REPORT) w]
dict for {key wanted} $requests {
  lassign $key edge layer_name
  set layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  set last -2
  set moved 0.0
  foreach request [lsort -integer -index 0 $wanted] {
    lassign $request x name owner
    set index [expr {int(round(double($x - [lindex $tracks 0]) / ([lindex $tracks 1] - [lindex $tracks 0])))}]
    if {$index < $last + 2} { set index [expr {$last + 2}] }
    set track_x [lindex $tracks $index]
    set box [$owner getBBox]
    if {$track_x eq "" || $track_x > [$box xMax]} {
      error "port $name finds no free $layer_name track under [$owner getName]"
    }
    set moved [expr {max($moved, double($track_x - $x) / $dbu)}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {double($track_x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
    set last $index
  }
  puts $report [format "%s %s: %d pins, at most %.3f um from their partition pin" $edge $layer_name \
    [llength $wanted] $moved]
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

source [file join [file dirname [info script]] save.tcl]
