# Global placement: a first pass orders the top's scan chains, then a timing-driven pass places the stitched netlist

source [file join [file dirname [info script]] open.tcl]

# Straight wires to the partitions
# A DRAM or SIMD port joins its partition pin straight, below it on the pin's own layer or across the
# other row on M7. There is no row for a cell on the way, and the budgets count the wire unbuffered,
# so the net is left as it is.
set straight {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach prefix [concat $pin_south_prefixes $pin_north_prefixes] {
    if {[string match $prefix* $name]} { lappend straight [$net getName] }
  }
}
set_dont_touch [get_nets $straight]

# Issue loop region
# Left free, the placer draws the engine west, towards the descriptor queue and the configuration
# registers that feed it, and away from the event pins of the partitions in slots 2 and 4. The engine's
# registers, found by name, and the logic that feeds them are held at the south end of the centre
# region, between the four partitions, where the floorplan's loop budget counts them. The region is
# inclusive, so other cells may still use its room.
set registers {}
foreach cell [all_registers -cells] { dict set registers [[$block findInst [get_full_name $cell]] getName] 1 }
set loop_members {}
foreach inst [$block getInsts] {
  foreach pattern $issue_loop_instances {
    if {[string match $pattern [$inst getName]] && [dict exists $registers [$inst getName]]} {
      dict set loop_members [$inst getName] $inst
    }
  }
}
set pending [dict values $loop_members]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $loop_members $name] || [dict exists $registers $name] || [[$source getMaster] isBlock]} continue
      dict set loop_members $name $source
      lappend pending $source
    }
  }
}
lassign $issue_loop_region loop_x1 loop_y1 loop_x2 loop_y2
set loop_region [odb::dbRegion_create $block issue_loop]
$loop_region setRegionType INCLUSIVE
odb::dbBox_create $loop_region [expr {round($loop_x1 * $dbu)}] [expr {round($loop_y1 * $dbu)}] \
  [expr {round($loop_x2 * $dbu)}] [expr {round($loop_y2 * $dbu)}]
set loop_group [odb::dbGroup_create $loop_region issue_loop]
dict for {name inst} $loop_members { $loop_group addInst $inst }

# First pass
global_placement -density $place_density -overflow $place_overflow

set env(SCAN_REPORT) [file rootname $env(STAGE_OUTPUT)]_scan.txt
source [file join [file dirname [info script]] top_scan_stitch.tcl]

# Buffers at the other ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Timing-driven pass
run_hook top_global_place
global_placement -timing_driven -density $place_density -overflow $place_overflow

estimate_parasitics -placement
repair_design

# The legalizer keeps cells that are not in the group out of the region, so the buffers that timing
# and repair put inside it join the group.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$x >= round($loop_x1 * $dbu) && $x < round($loop_x2 * $dbu) && $y >= round($loop_y1 * $dbu) && $y < round($loop_y2 * $dbu)} {
    $loop_group addInst $inst
    incr joined
  }
}

set report [open $env(STAGE_REPORT) w]
puts $report "instances [llength [$block getInsts]]"
puts $report "issue loop region [dict size $loop_members] cells, and $joined that placement put there"
puts $report "worst slack [format %.1f [worst_slack -max]]"
close $report

source [file join [file dirname [info script]] save.tcl]
