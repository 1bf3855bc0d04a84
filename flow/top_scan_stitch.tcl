# The top's own scan chains, stitched by place for each clock, and buffer trees for the static test inputs
#
# The partitions' chains pass through in the netlist already (scan_in[2k+1:2k] and scan_out[2k+1:2k]
# on u_channelk). No chain mixes clk and wrck flops. SDFH has only QN, so each link inverts.

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {inst pin} {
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

# Scan flops by clock
set domains {}
dict for {clock ports} $scan_chain_ports {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend domains $clock $inst
  }
}
set chained [llength [concat {*}[dict values $domains]]]
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr all_scan }
}
if {$chained != $all_scan} {
  error "$all_scan scan flip-flops, but only $chained are clocked by [dict keys $scan_chain_ports]"
}

set band [expr {int($scan_band_height * $dbu)}]
set report [open $env(SCAN_REPORT) w]
dict for {clock ports} $scan_chain_ports {
  # Snake over horizontal bands
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]

  set count [llength $flops]
  set chains [llength $ports]
  set chain 0
  foreach port $ports {
    set members [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]

    # A chain must not end on the first stage of a synchronizer, where the tester would sample a
    # flop that may go metastable. The last plain flop moves to the end instead.
    set end [expr {[llength $members] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set first_stage 0
      foreach pattern $synchronizer_first_stages {
        if {[string match $pattern [[lindex $members $index] getName]]} { set first_stage 1 }
      }
      if {!$first_stage} break
    }
    if {$index < 0} { error "chain on scan_in\[$port\] holds only synchronizer first stages" }
    if {$index != $end} {
      set plain [lindex $members $index]
      set members [concat [lreplace $members $index $index] [list $plain]]
    }

    set input [$block findBTerm "scan_in\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $input connect $net
    }
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [pin_net $flop QN]
    }

    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    if {$tied ne "NULL"} { remove_unread $tied }

    puts $report "chain $port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
  }
}
close $report

# Buffer trees
# The static test inputs reach every scan flop, clock gate and partition. Their loads are split by
# place, alternately across and along, until a buffer drives at most the set fanout, level by level
# up to one buffer at the port.
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  if {[$mterm getIoType] eq "INPUT"} { set buffer_in [$mterm getName] } else { set buffer_out [$mterm getName] }
}

proc load_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  centre $inst
}

proc split_loads {loads across} {
  if {[llength $loads] <= $::scan_enable_fanout} { return [list $loads] }
  set keyed [lmap load $loads { list [lindex [load_centre $load] [expr {$across ? 0 : 1}]] $load }]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] [expr {!$across}]] \
    [split_loads [lrange $sorted $half end] [expr {!$across}]]
}

set tree_cells {}
foreach port $static_test_ports {
  set root [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set level 0
  while {1} {
    set drivers {}
    foreach group [split_loads $loads 1] {
      set name "${port}_tree_${level}_[llength $drivers]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach load $group {
        lassign [load_centre $load] load_x load_y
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
    }
    if {[llength $drivers] == 1} break
    set loads $drivers
    incr level
  }
}

# Placement and repair leave the trees as built.
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_cells]
