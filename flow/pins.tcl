# Partition pins: DRAM side south, SIMD streams north, the top's signals in the northern part of the west edge

source [file join [file dirname [info script]] open.tcl]

# Ports by edge and bus
set edges {}
set buses {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge west
  foreach prefix $pin_south_prefixes { if {[string match $prefix* $name]} { set edge south } }
  foreach prefix $pin_north_prefixes { if {[string match $prefix* $name]} { set edge north } }
  dict lappend edges $edge $name
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit $name]
  }
}

set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set west_low [expr {$west_pins_from * $die_height}]
set west_high [expr {$die_height - 2.0}]

set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $edges north] -region top:*
set_io_pin_constraint -pin_names [dict get $edges west] -region left:$west_low-$west_high

# Bus bits stay together and in order
dict for {bus bits} $buses {
  set names [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
  set_io_pin_constraint -group -order -pin_names $names
}

# A grade of the same block keeps the first one's pins (fixed_pins)
if {[info exists fixed_pins]} {
  source [file join [file dirname [info script]] fixed_pins.tcl]
} else {
  place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers -corner_avoidance 2.0
}

source [file join [file dirname [info script]] save.tcl]
