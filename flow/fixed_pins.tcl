# Pins from a list written from another layout of the same block (scripts/pin_shapes.py): a line a
# pin with its name, layer, box in database units and placement status

set handle [open $fixed_pins]
set fixed_count 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "$fixed_pins: no port $name" }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  # DEF's FIXED is the database's FIRM
  $bpin setPlacementStatus [string map {FIXED FIRM} $status]
  incr fixed_count
}
close $handle

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin in $fixed_pins" }
}
