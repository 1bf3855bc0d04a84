# Scan chains stitched by place, and buffer trees for the static test inputs
#
# The flops are taken in a snake over horizontal bands and cut into balanced chains. SDFH has only
# QN, so each link inverts; the shift simulation accounts for that.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the cells that drove a net which nothing reads any more, back to the tie cells.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
  odb::dbNet_destroy $net
}

proc first_synchronizer_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Chain order
set band [expr {int($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  set row [expr {$y / $band}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

# Chains
set count [llength $flops]
set report [open $env(SCAN_REPORT) w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  # A chain must not end on the first stage of a synchronizer: the tester would then sample a
  # flop that may go metastable. Such a flop moves forward and the nearest plain one ends the chain.
  set end [expr {[llength $members] - 1}]
  for {set index $end} {$index >= 0} {incr index -1} {
    if {![first_synchronizer_stage [lindex $members $index]]} break
  }
  if {$index < 0} { error "chain $chain holds only synchronizer first stages" }
  if {$index != $end} {
    set plain [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $plain
  }

  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output disconnect
  $output connect $net
  if {$tied ne "NULL"} { remove_unread $tied }

  puts $report "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report

# Buffer trees
# The static test inputs reach every scan flop and clock gate. Their loads are split by place,
# alternately across and along, until a buffer drives at most the set fanout, level by level up
# to one buffer at the port.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} { set buffer_in [$mterm getName] } else { set buffer_out [$mterm getName] }
}

proc split_loads {loads across} {
  if {[llength $loads] <= $::scan_enable_fanout} { return [list $loads] }
  set keyed [lmap load $loads { list [lindex [centre [$load getInst]] [expr {$across ? 0 : 1}]] $load }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] [expr {!$across}]] \
    [split_loads [lrange $sorted $half end] [expr {!$across}]]
}

set tree_cells {}
set tree_nets {}
foreach port $static_test_ports {
  set root [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set level 0
  while {1} {
    set groups [split_loads $loads 1]
    set drivers {}
    foreach group $groups {
      set name "${port}_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach load $group {
        lassign [centre [$load getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        $load disconnect
        $load connect $net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $buffer_out] connect $net
      [$buffer findITerm $buffer_in] connect $root
      lappend drivers [$buffer findITerm $buffer_in]
      lappend tree_cells $name
      lappend tree_nets $name
    }
    if {[llength $drivers] == 1} break
    set loads $drivers
    incr level
  }
}

# Placement and repair leave the trees as built.
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
