# Clock tree of the top: clk to the partitions and the top's registers, wrck to its own registers, the
# SRAM clock pins on the register tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] top_open_scenes.tcl]
source [file join [file dirname [info script]] top_summary.tcl]

set_wire_rc -clock -layer $clock_wire_layer

# Nets named as instances
# A Verilog netlist can't hold a wire and a cell of one name, which the scan stitch's buffer trees have.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree with the partitions, clocked well before the
# top's flip-flops. They are left out here and join a leaf of the register tree afterwards. The error
# log's read clock stays on wrck.
set clock_net [$block findNet clk]
set sram_pins {}
foreach {master pin_name} $sram_clock_pins {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne $clock_net} { error "[$inst getName]: $pin_name is not on clk" }
    $pin disconnect
    lappend sram_pins $pin
  }
}
if {[llength $sram_pins] != [llength $sram_clock_pins] / 2} {
  error "found [llength $sram_pins] SRAM clock pins on clk, expected [expr {[llength $sram_clock_pins] / 2}]"
}

# The partitions' clk pins are macro sinks, which the builder balances by the insertion delay that
# their Liberty views give.
if {![run_hook clock_tree_build]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own, fed by the branch net that feeds the nearest leaf buffer of
# the register tree, so it sits at the depth of the flip-flops' leaves.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# {leaf buffer, branch net} pairs below net, through the tree's buffers and inverters alone
proc leaf_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    if {[clocks_registers $out]} { lappend found [list $inst $net] }
    lappend found {*}[leaf_buffers $out]
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves [leaf_buffers $clock_net]
set report [open [file rootname $env(STAGE_REPORT)]_srams.txt w]
puts $report "register leaf buffers [llength $leaves]"
lassign $macro_halo halo_x
set index 0
foreach pin $sram_pins {
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign [centre [[lindex $leaf 0] getBBox]] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap {*}$leaf] }
  }
  if {$best eq ""} { error "no register leaf buffer on clk" }
  lassign $best gap sibling branch

  set sram [$pin getInst]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} { $iterm connect $branch }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $pin connect $net

  # Beside the pin, outside the halo; detailed placement makes it legal.
  set macro_box [$sram getBBox]
  set outside [expr {int(($halo_x + 0.5) * $dbu)}]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set place_x [expr {[$macro_box xMax] + $outside}]
  } else {
    set place_x [expr {[$macro_box xMin] - $outside - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $place_x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%s/%s <- clkbuf_sram_%d on %s, beside leaf %s %.1f um away" [$sram getName] \
    [[$pin getMTerm] getName] $index [$branch getName] [$sibling getName] [expr {double($gap) / $dbu}]]
  incr index
}
close $report

# Top registers behind the partitions
# The DRAM and SIMD inputs of the partitions hang on straight wires that take no hold buffer, and the
# partitions time them from 0 ps at their own register arrival. Balanced to within 13 ps, the
# top's late clock at the launch and the partitions' early clock at the capture left 22 ps of hold
# missing at the fast corner on the routed top. The top's own registers therefore come a set number
# of buffer stages later: each branch of the tree that reaches registers but no partition gets the
# stages at its root.
proc cone {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq $::partition_master} { dict set found partition 1; continue }
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
      dict set found register 1
      continue
    }
    if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
    set out [output_net $inst]
    if {$out ne "NULL"} { set found [dict merge $found [cone $out]] }
  }
  return $found
}

# Nets below net that reach registers and no partition, where their parent reaches a partition
proc register_roots {net} {
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    set reach [cone $out]
    if {[dict exists $reach partition]} {
      lappend roots {*}[register_roots $out]
    } elseif {[dict exists $reach register]} {
      lappend roots $out
    }
  }
  return $roots
}

set roots [register_roots $clock_net]
set delay_report [open [file rootname $env(STAGE_REPORT)]_delay.txt w]
foreach root $roots {
  set name [$root getName]
  for {set stage 0} {$stage < $top_register_delay_stages} {incr stage} {
    insert_buffer -net $name -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name clkdelay_${stage}_$name -net_name clknet_delay_${stage}_$name
  }
  puts $delay_report "$name: $top_register_delay_stages stages"
}
puts $delay_report "register branches [llength $roots]"
close $delay_report

# wrck
# The builder may leave a clock of ten registers or fewer without a tree; such a clock gets one buffer.
set untreed 0
foreach iterm [[$block findNet wrck] getITerms] {
  if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr untreed }
}
if {$untreed > 10} { error "wrck reaches $untreed sinks with no tree" }
if {$untreed} {
  insert_buffer -net wrck -buffer_cell $clock_root_buffer -buffer_name clkbuf_wrck_root -net_name clknet_wrck_root
}

detailed_placement
check_placement

# Timing against the tree
read_modes
estimate_parasitics -placement
write_top_summary [file rootname $env(STAGE_REPORT)]_tree.txt
write_cross_level [file rootname $env(STAGE_REPORT)]_tree_levels.txt

# Partition clock pins
# The builder balances the partitions' clk pins by their views' insertion delay, but keeps back a
# margin of its own, and left the partitions' registers 65 to 102 ps ahead of the top's at SS.
balance_partitions func_slow {estimate_parasitics -placement} [file rootname $env(STAGE_REPORT)]_balance.txt
detailed_placement
check_placement
estimate_parasitics -placement
write_cross_level [file rootname $env(STAGE_REPORT)]_levels.txt

# Static test trees
# The scan stitch built them from the first placement; after the timing-driven pass some branches run
# long (460 ps of slew at u_channel0/scan_en). Both inputs are held by case analysis in every mode,
# so repair may buffer them like any other net.
set test_trees [get_nets -quiet [lmap port $static_test_ports { string cat $port _tree_* }]]
unset_dont_touch $test_trees
unset_dont_touch [get_cells -quiet [lmap port $static_test_ports { string cat $port _tree_* }]]
repair_design

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement
estimate_parasitics -placement

write_top_summary $env(STAGE_REPORT)
set gap [write_cross_level [file rootname $env(STAGE_REPORT)]_levels.txt]
if {$gap > $cross_level_skew} {
  error [format "partition registers lie %.1f ps from the top's, over the %.0f ps allowed" $gap $cross_level_skew]
}
write_slews [file rootname $env(STAGE_REPORT)]_slews.txt
write_misses [file rootname $env(STAGE_REPORT)]_misses.txt
run_hook top_clock_tree
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt

source [file join [file dirname [info script]] save.tcl]
