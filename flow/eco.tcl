# Bank-group exclusion revision, as an ECO on the base's routed top
#
# The exclusion registers and their fan-in cones come from the patched netlist, whose register,
# block and port names match the base (gate and net names do not). The mask joins the group enables
# at their loads in the dispatch logic. Only new cells move, and the clock tree keeps its cells.

set ::clock_tree_built 1
source [file join [file dirname [info script]] top_open_scenes.tcl]
source [file join [file dirname [info script]] top_summary.tcl]
source $env(ECO_SETTINGS)
source $env(ECO_CONES)

set db [ord::get_db]
set_routing_layers -clock $clock_layers
unset_dont_use $hold_cells

# The database writes a bracket in an instance name with a backslash before it.
proc db_name {name} { regsub -all {\\?([][])} $name {\\\1} }

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set start_cells [llength [$block getInsts]]
set touched_nets {}
set new_insts {}
global_route -start_incremental

# Scan insertion point and clock leaf
# The new registers go into the top's chain just ahead of the scheduler register nearest the middle
# of the scheduler, on that register's clock leaf and scan enable.
set sinks {}
foreach inst [$block getInsts] {
  if {[string match $eco_clock_sinks [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend sinks $inst
  }
}
if {![llength $sinks]} { error "no scan register matches $eco_clock_sinks" }
set middle_x 0.0
set middle_y 0.0
foreach inst $sinks {
  lassign [centre $inst] x y
  set middle_x [expr {$middle_x + $x / [llength $sinks]}]
  set middle_y [expr {$middle_y + $y / [llength $sinks]}]
}
set successor [lindex [lsort -real -index 0 [lmap inst $sinks {
  lassign [centre $inst] x y
  list [expr {hypot($x - $middle_x, $y - $middle_y)}] $inst
}]] 0 1]
set leaf_net [pin_net $successor CLK]
set enable_net [pin_net $successor SE]
set chain_net [pin_net $successor SI]
foreach net [list $leaf_net $enable_net $chain_net] { dict set touched_nets [$net getName] $net }
puts "scan insertion ahead of [$successor getName], clock leaf [$leaf_net getName]"

# A cone input that the base carries across the die through buffers is taken from the buffer output
# nearest the scheduler, where the new registers go. The walk passes through hold buffers but never
# taps one: a delay cell drives at most about 23 fF, and the new gates and their wire load it past
# that (seen at sign-off's slew and capacitance limits on route 13).
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [centre [$iterm getInst]] x y }
  list $x $y
}

proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_xy $iterm] }
  }
  error "[$net getName] has no driver"
}

proc nearest_tap {net x y} {
  set best $net
  lassign [driver_xy $net] bx by
  set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} continue
      set next [pin_net $inst Y]
      lappend nets $next
      if {[string match HB* $master]} continue
      lassign [pin_xy [$inst findITerm Y]] nx ny
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$distance < $best_distance} {
        set best $next
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cone inputs: base registers, partition pins and ports
# A tapped base net feeds the new gates through a buffer of its own, which goes beside the tap's
# driver, so the base net gains one short load and the new wire has a strong driver. Without it a
# register's QN drove 115 um of new wire at 324 ps of slew on route 13.
set net_map {}
set tap_buffers {}
proc tap_buffer {tap synth_net} {
  global block eco_tap_buffer tap_buffers new_insts touched_nets
  set index [dict size $tap_buffers]
  set buffer [odb::dbInst_create $block [find_master $eco_tap_buffer] eco_tap_$index]
  set net [odb::dbNet_create $block eco_tap_net_$index]
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  dict set tap_buffers [$buffer getName] $tap
  dict set touched_nets [$tap getName] $tap
  lappend new_insts $buffer
  return $net
}
foreach {synth_net source} $eco_boundary {
  lassign $source kind owner pin
  switch $kind {
    register {
      if {[string match $eco_register_pattern [db_name $owner]]} continue
      set net [tap_buffer [nearest_tap [pin_net [find_inst $owner] $pin] $middle_x $middle_y] $synth_net]
    }
    block {
      set net [tap_buffer [nearest_tap [pin_net [find_inst $owner] $pin] $middle_x $middle_y] $synth_net]
    }
    port {
      set bterm [$block findBTerm $owner]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no port $owner" }
      set net [$bterm getNet]
    }
    default { error "cone input $synth_net comes from a $kind, which the ECO does not take" }
  }
  dict set net_map $synth_net $net
  dict set touched_nets [$net getName] $net
}

proc eco_net {synth_net} {
  global net_map block touched_nets
  if {![dict exists $net_map $synth_net]} {
    set net [odb::dbNet_create $block eco$synth_net]
    dict set net_map $synth_net $net
    dict set touched_nets [$net getName] $net
  }
  return [dict get $net_map $synth_net]
}

# New registers, as scan twins under their own names
set registers {}
foreach entry $eco_registers {
  lassign $entry name cell pins
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7\w+)$} $cell -> base kind] || ![dict exists $scan_twins $base]} {
    error "$name: $cell has no scan twin"
  }
  set name [db_name $name]
  if {[$block findInst $name] ne "NULL"} { error "$name exists already" }
  set inst [odb::dbInst_create $block [find_master [dict get $scan_twins $base]_$kind] $name]
  [$inst findITerm D] connect [eco_net [dict get $pins D]]
  [$inst findITerm QN] connect [eco_net [dict get $pins QN]]
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect $enable_net
  lappend registers $inst
  lappend new_insts $inst
}

# Chain: the successor's scan input, then the new registers in name order, then the successor
set registers [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $registers]
set scan_in $chain_net
foreach inst $registers {
  [$inst findITerm SI] connect $scan_in
  set scan_in [pin_net $inst QN]
}
[$successor findITerm SI] disconnect
[$successor findITerm SI] connect $scan_in

# Chain table of the revision: the base's stitch table with the new registers counted in the chain
# that holds the successor, found by following the chain from it to its last register
proc next_in_chain {inst} {
  set nets [list [pin_net $inst QN]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $load }
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} { lappend nets [pin_net $load Y] }
    }
  }
  return ""
}
set handle [open $env(ECO_BASE_SCAN)]
set chain_lines [split [string trim [read $handle]] \n]
close $handle
set lasts {}
# The table's names keep the database's backslashes, so its lines are split as text, not as lists.
foreach line $chain_lines {
  lassign [regexp -all -inline {\S+} $line] word index clock length first last
  dict set lasts $last $index
}
set chain ""
set inst $successor
for {set step 0} {$step < 5000 && $inst ne ""} {incr step} {
  if {[dict exists $lasts [$inst getName]]} {
    set chain [dict get $lasts [$inst getName]]
    break
  }
  set inst [next_in_chain $inst]
}
if {$chain eq ""} { error "the chain through [$successor getName] ends at no last register of $env(ECO_BASE_SCAN)" }
set handle [open [file rootname $env(STAGE_REPORT)]_scan.txt w]
foreach line $chain_lines {
  lassign [regexp -all -inline {\S+} $line] word index clock length first last
  if {$index == $chain} {
    incr length [llength $registers]
    if {$first eq [$successor getName]} { set first [[lindex $registers 0] getName] }
  }
  puts $handle [join [list $word $index $clock $length $first $last]]
}
close $handle
puts "scan chain $chain takes the new registers"

# Cone gates
set gates 0
foreach entry $eco_gates {
  lassign $entry name cell pins
  set inst [odb::dbInst_create $block [find_master $cell] eco$name]
  dict for {pin synth_net} $pins { [$inst findITerm $pin] connect [eco_net $synth_net] }
  lappend new_insts $inst
  incr gates
}

# Exclusion mask
# A group enable's register holds GROUP_ENABLE, and its QN reaches the dispatch logic, its own hold
# logic and a scan input. The dispatch loads move to QN OR excluded, which is low only for a group
# that is enabled and not excluded.
proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

proc fanin_cone {iterm} {
  set cone {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[sequential $inst] || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  return $cone
}

proc dispatch_loads {net cone} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[sequential $inst] || [dict exists $cone [$inst getName]]} continue
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend loads {*}[dispatch_loads [pin_net $inst Y] $cone]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set mask_cells 0
foreach inst [$block getInsts] {
  if {![regexp $eco_enable_pattern [$inst getName] -> group]} continue
  set excluded ""
  foreach register $registers {
    if {[regexp $eco_register_group [$register getName] -> index] && $index == $group} { set excluded $register }
  }
  if {$excluded eq ""} { error "no exclusion register for group $group" }
  set enable_net [pin_net $inst QN]
  set loads [dispatch_loads $enable_net [fanin_cone [$inst findITerm D]]]
  if {![llength $loads]} { error "[$inst getName]: no dispatch load on [$enable_net getName]" }

  set excluded_net [odb::dbNet_create $block eco_excluded_$group]
  set masked_net [odb::dbNet_create $block eco_enable_masked_$group]
  set inverter [odb::dbInst_create $block [find_master $eco_inverter] eco_excluded_inv_$group]
  [$inverter findITerm A] connect [pin_net $excluded QN]
  [$inverter findITerm Y] connect $excluded_net
  set gate [odb::dbInst_create $block [find_master $eco_or] eco_enable_mask_$group]
  [$gate findITerm A] connect $enable_net
  [$gate findITerm B] connect $excluded_net
  [$gate findITerm Y] connect $masked_net
  foreach iterm $loads {
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect $masked_net
  }
  foreach net [list $enable_net $excluded_net $masked_net [pin_net $excluded QN]] {
    dict set touched_nets [$net getName] $net
  }
  lappend new_insts $inverter $gate
  incr mask_cells 2
  puts "group $group: [llength $loads] dispatch loads of [$enable_net getName] masked"
}
if {$mask_cells != 8} { error "masked [expr {$mask_cells / 2}] group enables, not 4" }
global_connect

# Placement
# Each new cell starts at the mean place of the pins that it shares a net with, in three rounds so
# that cells among new cells follow; fillers near the starts make way, and only new cells move.
foreach inst $new_insts { $inst setPlacementStatus NONE }
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $leaf_net || $net eq $enable_net} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} continue
        lassign [pin_xy $other] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "[$inst getName] has no placed neighbour" }
}
dict for {name tap} $tap_buffers {
  lassign [driver_xy $tap] x y
  [$block findInst $name] setLocation [expr {int($x)}] [expr {int($y)}]
}

# A start inside a partition or an SRAM goes to the nearest point just outside it.
set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set outside [expr {int(0.5 * $dbu)}]
foreach inst $new_insts {
  set location [$inst getLocation]
  lassign $location x y
  foreach box $blocks {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin] + $outside}] [expr {[$box xMin] - $outside}] $y] \
      [list [expr {[$box xMax] - $x + $outside}] [expr {[$box xMax] + $outside}] $y] \
      [list [expr {$y - [$box yMin] + $outside}] $x [expr {[$box yMin] - $outside}]] \
      [list [expr {[$box yMax] - $y + $outside}] $x [expr {[$box yMax] + $outside}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  $inst setLocation $x $y
}

# The legalizer keeps cells that are not in a region's group out of the region (the issue loop's),
# so a new cell that starts inside one joins its group.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  foreach box [$region getBoundaries] {
    foreach inst $new_insts {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] && [$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
}

# Fill does not count as placement, so all of it makes way and comes back after routing.
remove_fillers

set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_insts} continue
  dict set held [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
}
detailed_placement -max_displacement $eco_max_displacement
dict for {name status} $held { [$block findInst $name] setPlacementStatus $status }
check_placement

# Routing of the nets whose pins changed
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc [file rootname $env(STAGE_REPORT)]_drc.rpt
detailed_route -output_drc $drc -verbose 1

# Paths of the change
# Every path through a new cell, at each corner and mode, against the base's own margins; the rest of
# the design kept its cells, places and most of its wires.
extract_for_timing
set eco_pins [get_pins -of_objects [get_cells [lmap inst $new_insts { $inst getName }]]]
proc change_slack {side scene} {
  set paths [find_timing_paths -through $::eco_pins -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no $side path through the new cells at $scene" }
  get_property [lindex $paths 0] slack
}
set change_slacks {}
foreach scene [sta::scenes] {
  set name [$scene name]
  dict set change_slacks $name [list [change_slack max $name] [change_slack min $name]]
}
puts "paths of the change: $change_slacks"

# Repair only where a path of the change misses its margin, as the base's route stage repairs, and
# stop if one still misses.
set short 0
dict for {name slacks} $change_slacks {
  lassign $slacks setup hold
  if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} { set short 1 }
}
set repaired 0
if {$short} {
  set cells_before [llength [$block getInsts]]
  set routed_setup_margin $eco_setup_margin
  set routed_hold_margin $eco_hold_margin
  if {![run_hook routed_repair]} { error "the paths of the change need the router's repair on extracted wires" }
  set repaired [expr {[llength [$block getInsts]] - $cells_before}]
  extract_for_timing
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set change_slacks $name [list [change_slack max $name] [change_slack min $name]]
    if {[lindex [dict get $change_slacks $name] 0] < 0 || [lindex [dict get $change_slacks $name] 1] < 0} {
      error "a path of the change still misses after repair at $name: [dict get $change_slacks $name]"
    }
  }
  puts "repair added $repaired cells; paths of the change: $change_slacks"
}

# Fill and checks
filler_placement $fill_cells
global_connect
check_placement
run_hook route_check
set markers [open $drc]
set violations [regexp -all {violation type:} [read $markers]]
close $markers

set report [open [file rootname $env(STAGE_REPORT)]_eco.txt w]
puts $report "registers added [llength $registers]"
puts $report "cone gates added $gates"
puts $report "mask cells added $mask_cells"
puts $report "logic gates added [expr {$gates + $mask_cells}]"
puts $report "repair cells added $repaired"
puts $report "tap buffers added [dict size $tap_buffers]"
puts $report "scan insertion in chain $chain ahead of [$successor getName]"
puts $report "clock leaf [$leaf_net getName]"
puts $report "nets rerouted [dict size $touched_nets]"
dict for {name slacks} $change_slacks { puts $report [format "change %s setup %.1f ps hold %.1f ps" $name {*}$slacks] }
puts $report "router violations $violations"
puts $report "wiring faults [check_wiring]"
close $report
if {$violations} { error "the ECO's routing left $violations violations ($drc)" }

source [file join [file dirname [info script]] save.tcl]

extract_for_timing
write_top_summary $env(STAGE_REPORT)
