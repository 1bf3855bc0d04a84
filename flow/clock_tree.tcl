# Clock tree, the SRAMs' clock pins on the register tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] open_scenes.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]

set_wire_rc -clock -layer $clock_wire_layer

# Nets named as instances
# A Verilog netlist can't hold a wire and a cell of one name, which the scan stitch's buffer trees
# have. Such nets take a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# SRAM clock pins off the tree
# Left on clk, the SRAMs were clocked 15 to 18 ps before the flip-flops' mean and the tree grew
# 35 ps longer. They are left out here and get leaves of their own in the register tree afterwards.
set clock_net [$block findNet clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  if {[$pin getNet] ne $clock_net} { error "[$inst getName]: $sram_clock_pin is not on clk" }
  $pin disconnect
  lappend sram_pins $pin
}

if {![run_hook clock_tree_build]} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}

# SRAM clock buffers
# Each SRAM gets a leaf buffer of its own, fed by the branch net that feeds the nearest leaf buffer of
# the ungated register tree. It then sits at the same depth as the flip-flops' leaves, and the SRAM
# loads no flip-flop leaf.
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
puts $report "ungated leaf buffers [llength $leaves]"
lassign $macro_halo halo_x
foreach pin $sram_pins {
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign [centre [[lindex $leaf 0] getBBox]] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap {*}$leaf] }
  }
  lassign $best gap sibling branch

  set sram [$pin getInst]
  set name clkbuf_sram_[lsearch $sram_pins $pin]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block clknet_sram_[lsearch $sram_pins $pin]]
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
  puts $report [format "%s <- %s on %s, beside leaf %s %.1f um away" [$sram getName] $name [$branch getName] \
    [$sibling getName] [expr {double($gap) / $dbu}]]
}
close $report

# Timing against the tree
read_modes
estimate_parasitics -placement
write_summary [file rootname $env(STAGE_REPORT)]_tree.txt $sram_clock_pin

repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the kit's delay cells, which the platform bars with its other small sizes.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
check_placement
estimate_parasitics -placement

write_summary $env(STAGE_REPORT) $sram_clock_pin
run_hook clock_tree
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> [file rootname $env(STAGE_REPORT)]_paths.txt

source [file join [file dirname [info script]] save.tcl]
