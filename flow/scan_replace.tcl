# Every flip-flop becomes its scan twin; chains are stitched after the first global placement.
#
# The kit's scan flops share no pin list with the plain ones, so the database cannot swap the
# master in place: each flop is rebuilt under its own name and place with the same nets.

source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set replaced 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7\w+)$} [$master getName] -> base kind]} {
    error "[$inst getName]: unknown flip-flop [$master getName]"
  }
  if {[string match SDF* $base]} continue
  if {![dict exists $scan_twins $base]} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $base]_$kind] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  if {$status ne "NONE"} {
    $twin setOrient $orientation
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr replaced
}
global_connect

# Scan enable
# Every SE pin hangs on the port for now; the stitch step buffers it by place.
set enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} { $pin connect $enable }
}

set report [open $env(STAGE_REPORT) w]
puts $report "replaced $replaced"
close $report

source [file join [file dirname [info script]] save.tcl]
