# Global placement: a first pass orders the top's scan chains, then a timing-driven pass places the stitched netlist

source [file join [file dirname [info script]] open.tcl]

# Port buffers at the die edges
# Every DRAM and SIMD port gets a buffer in the rows between its die edge and the partitions, as close
# to the port as the rows allow, placed before the placer runs and held there. The stub to the port
# stays untouched, and so does the far row's wire to its partition pin, which crosses the other row on
# M7 with no row for a cell on the way. The partition's budgets count that wire unbuffered, and its
# outputs are sized for its load. The near row's wire is short and runs through the same rows, so
# repair may buffer it for hold.
set die [$block getDieArea]
set edge_master [[ord::get_db] findMaster $port_buffer]
set edge_width [$edge_master getWidth]
# Optional: a stronger buffer for the edge ports whose names match the given patterns
# (strong_port_buffer {master {pattern ...}}); the rest take port_buffer.
if {![info exists strong_port_buffer]} { set strong_port_buffer {} }
# Optional, by edge: spread the edge buffers over the rows, each to the row with the fewest buffers
# among those that hold it within the given distance of its closest place (edge_spread {south 2.0});
# an edge not named packs them into the nearest rows.
if {![info exists edge_spread]} { set edge_spread {} }
proc edge_buffer_master {port} {
  lassign $::strong_port_buffer master patterns
  foreach pattern $patterns {
    if {[string match $pattern $port]} { return $master }
  }
  return $::port_buffer
}
set lowest_partition [$die yMax]
set highest_partition [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set lowest_partition [expr {min($lowest_partition, [[$inst getBBox] yMin])}]
  set highest_partition [expr {max($highest_partition, [[$inst getBBox] yMax])}]
}

# Edge rows, nearest the die edge first, with the sites that the taps hold
set edge_rows {south {} north {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lowest_partition} {
    dict lappend edge_rows south [list [$box yMin] $row]
  } elseif {[$box yMin] >= $highest_partition} {
    dict lappend edge_rows north [list [$box yMin] $row]
  }
}
# The outermost row at each edge is left out: the grid's M5 straps stop short of the die edge, so the
# rail there has no via to them, and the port buffers packed into it dropped 2.9% on VSS.
foreach {edge order} {south -increasing north -decreasing} {
  set entries [lsort -integer $order -index 0 [dict get $edge_rows $edge]]
  set outermost [lindex $entries 0 0]
  dict set edge_rows $edge [lmap entry $entries {
    if {[lindex $entry 0] == $outermost} continue
    lindex $entry 1
  }]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first free place at or right of x in row, clear of the taps and of the buffers placed so far
proc edge_place {row x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
  set x [expr {max($x, [dict get $::edge_next $row])}]
  set blocked [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $blocked {
      lassign $span x1 x2
      if {$x < $x2 && $x + $::edge_width > $x1} {
        set x [expr {[$box xMin] + (($x2 - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $::edge_width > [$box xMax]} { return "" }
  return $x
}

set edge_report {}
foreach edge {south north} prefixes [list $pin_south_prefixes $pin_north_prefixes] {
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach prefix $prefixes {
      if {![string match $prefix* [$bterm getName]]} continue
      set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend ports [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm]
    }
  }
  set rows [dict get $edge_rows $edge]
  if {![llength $rows]} { error "no rows between the $edge die edge and the partitions" }
  set edge_next {}
  set edge_count {}
  foreach row $rows {
    dict set edge_next $row [[$row getBBox] xMin]
    dict set edge_count $row 0
  }
  set worst 0
  foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry port_x bterm
    set buffer_master [edge_buffer_master [$bterm getName]]
    set edge_width [[[ord::get_db] findMaster $buffer_master] getWidth]
    set want [expr {$port_x - $edge_width / 2}]
    set best ""
    set candidates {}
    foreach row $rows {
      set x [edge_place $row $want]
      if {$x eq ""} continue
      lappend candidates [list $row $x]
      if {$best eq "" || abs($x - $want) < abs([lindex $best 1] - $want)} { set best [list $row $x] }
    }
    if {$best eq ""} { error "no room for the buffer of port [$bterm getName]" }
    if {[dict exists $edge_spread $edge]} {
      set limit [expr {abs([lindex $best 1] - $want) + round([dict get $edge_spread $edge] * $dbu)}]
      foreach candidate $candidates {
        if {abs([lindex $candidate 1] - $want) > $limit} continue
        if {[dict get $edge_count [lindex $candidate 0]] < [dict get $edge_count [lindex $best 0]]} { set best $candidate }
      }
    }
    lassign $best row x
    dict incr edge_count $row
    dict set edge_next $row [expr {$x + $edge_width}]
    set worst [expr {max($worst, abs($x - $want))}]

    set net [$bterm getNet]
    set y [[$row getBBox] yMin]
    set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set side [$iterm getNet]
      if {$side eq "NULL" || [$side getSigType] ne "SIGNAL"} continue
      set crossing [llength [$side getBTerms]]
      foreach other [$side getITerms] {
        set box [[$other getInst] getBBox]
        if {[[[$other getInst] getMaster] getName] ne $partition_master} continue
        if {$edge eq "south" && [$box yMin] > $lowest_partition} { set crossing 1 }
        if {$edge eq "north" && [$box yMax] < $highest_partition} { set crossing 1 }
      }
      if {$crossing} { $side setDoNotTouch 1 }
    }
  }
  lappend edge_report [format "%s edge: %d port buffers in %d rows, at most %.3f um from their port" \
    $edge [llength $ports] [llength $rows] [expr {double($worst) / $dbu}]]
}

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

# The timing-driven pass takes out a port buffer that drives a single register beside the port
# (wrstn into its synchronizer), so any port that reaches logic straight gets its buffer again here,
# by the port, for detailed placement to make legal. The clock tree stage's repair took that buffer
# out too, so it is kept untouched.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  if {[$bterm getName] in $clock_ports || ![llength [$net getITerms]]} continue
  set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength [lsearch -all -regexp $masters {^BUF}]]} continue
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max([$pin_box xMin], [$die xMin] + $dbu), [$die xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max([$pin_box yMin], [$die yMin] + $dbu), [$die yMax] - $dbu) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  lappend edge_report "buffer added on port [$bterm getName]"
}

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
foreach line $edge_report { puts $report $line }
puts $report "issue loop region [dict size $loop_members] cells, and $joined that placement put there"
puts $report "worst slack [format %.1f [worst_slack -max]]"
close $report

source [file join [file dirname [info script]] save.tcl]
