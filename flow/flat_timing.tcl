# Flat timing of the top with the partitions' netlists under it, at one corner in both modes

source $env(SETTINGS)
source [file join [file dirname [info script]] stage_summary.tcl]
set_thread_count $env(NUM_CORES)
set corner $env(FLAT_CORNER)
set base [file rootname $env(STAGE_OUTPUT)]
foreach suffix {_skew.txt _sinks.tsv _failing.txt _loop_paths.txt _paths.txt} { file delete $base$suffix }

set libs [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)]
foreach lib $libs { read_liberty $lib }

# Netlists
read_verilog $env(STAGE_INPUT)
read_verilog $env(PARTITION_NETLIST)
link_design $env(DESIGN)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $partition_master" *] { get_full_name $cell }]]
if {[llength $partitions] != [llength $partition_slots]} {
  error "[llength $partitions] instances of $partition_master in the top's netlist, [llength $partition_slots] slots"
}

# Modes
# Each mode gets its scene before any parasitics or constraints, so that both reach every scene and
# the port budgets find the clock tree's arrivals.
set mode_sdc [dict create func $env(SDC_FILE) shift $env(SHIFT_SDC_FILE)]
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $libs
}

# Parasitics
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach inst $::partitions { read_spef -path $inst $::env(PARTITION_SPEF) }
}
read_parasitics
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdc { read_sdc -mode $mode $sdc }

set report [open $env(STAGE_OUTPUT) w]
puts $report "corner $corner"
puts $report "partitions [llength $partitions] $partitions"

# Drivers without parasitics
# A driver whose net reaches no other pin or port (an unused adder carry or SRAM output bit) has no
# wire to extract and is counted apart.
report_parasitic_annotation -report_unannotated > ${base}_unannotated.rpt
set handle [open ${base}_unannotated.rpt]
set lines [split [string trim [read $handle]] \n]
close $handle
set counts {}
set loaded {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL" || $net eq ""} continue
    set others [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
    if {$others > 0} { lappend loaded $name }
  } else {
    error "parasitic annotation: unread line '$line'"
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} { error "parasitic annotation: no count of $kind drivers" }
}
puts $report [format "annotation unannotated %d loaded %d partial %d" \
  [dict get $counts unannotated] [llength $loaded] [dict get $counts {partially unannotated}]]
foreach name $loaded { puts $report "unannotated_loaded $name" }

# Worst slack and failing endpoints by mode
# Failing endpoints are grouped by the levels that their worst path starts and ends in, so that a miss
# across the partition boundary shows apart from one inside a level.
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> inst] && $inst in $::partitions} { return partition }
  return top
}
set failing [open ${base}_failing.txt w]
foreach mode [dict keys $mode_sdc] {
  set scene ${mode}_$corner
  set_mode $mode
  puts $report [format "period %s clk %.1f ps" $mode [get_property [get_clocks clk] period]]
  puts $report [format "slack %s setup %.1f hold %.1f ps" $mode \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max -0.0001]
    set groups {}
    foreach end $ends {
      set key "[level_of [get_property $end startpoint]] [level_of [get_property $end endpoint]]"
      set slack [get_property $end slack]
      dict lappend groups $key $slack
      puts $failing [format "%s %s %.1f %s -> %s" $mode $check $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $report [format "failing %s %s %d" $mode $check [llength $ends]]
    dict for {key slacks} $groups {
      puts $report [format "failing_group %s %s %s %d worst %.1f ps" $mode $check [join $key " to "] \
        [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
close $failing

# Unconstrained endpoints by mode
foreach mode [dict keys $mode_sdc] {
  set_mode $mode
  check_setup -verbose -unconstrained_endpoints > ${base}_unconstrained_$mode.rpt
  set handle [open ${base}_unconstrained_$mode.rpt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  set pins {}
  foreach line $lines {
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} { lappend pins $pin; continue }
    if {[regexp {^\[INFO [A-Z]+-\d+\]} $line]} { puts $line; continue }
    error "unconstrained endpoints of $mode: unread line '$line'"
  }
  if {$count != [llength $pins]} { error "unconstrained endpoints of $mode: $count counted, [llength $pins] listed" }
  puts $report "unconstrained $mode [llength $pins]"
  # An input port that drives nothing (an unused descriptor bit) has no path to constrain.
  foreach pin $pins {
    set port [get_ports -quiet $pin]
    set unloaded [expr {[llength $port] && [get_property $port direction] eq "input" \
      && [llength [get_fanout -from $port -pin_levels 1]] <= 1}]
    puts $report "endpoint $mode $pin[expr {$unloaded ? " unloaded" : ""}]"
  }
}

# Issue loop
# The top's issue register drives every partition's command pins, and each partition's event
# registers drive the engine's decision, which ends at the issue and flag registers. Both must close
# in one clk cycle. For each partition and direction the worst setup and hold path is listed, with the
# data path's own delay from the launching clock pin.
proc loop_path {kind inst pins side scene} {
  set ends [find_timing_paths -through [get_pins $inst/$pins] -path_delay $side -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no $side path through $inst/$pins at $scene" }
  set worst [lindex $ends 0]
  foreach end $ends { if {[$end slack] < [$worst slack]} { set worst $end } }
  set start [get_property $worst startpoint]
  set arrival [get_property $worst arrival]
  set clock_pin [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
  set launch [clock_arrival $clock_pin $scene]
  if {[llength $launch] != 2} { error "[get_full_name $start]: no clk arrival at its clock pin at $scene" }
  set data [expr {$arrival - ($side eq "max" ? [lindex $launch 1] : [lindex $launch 0])}]
  format "loop %s %s %s %s %s slack %.1f data %.1f from %s to %s" [lindex [split $scene _] 0] $kind $inst $pins \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack] $data \
    [get_full_name $start] [get_full_name [get_property $worst endpoint]]
}
set scene func_$corner
set_mode func
set loop_paths ${base}_loop_paths.txt
foreach inst $partitions {
  foreach side {max min} {
    puts $report [loop_path command $inst cmd_* $side $scene]
    report_checks -through [get_pins $inst/cmd_*] -path_delay $side -scenes $scene -digits 1 \
      -fields {slew cap fanout} >> $loop_paths
  }
  foreach bus {evt_slot_free evt_row_done evt_drain_ready evt_fill_ready} {
    foreach side {max min} {
      puts $report [loop_path event $inst $bus* $side $scene]
      report_checks -through [get_pins $inst/$bus*] -path_delay $side -scenes $scene -digits 1 \
        -fields {slew cap fanout} >> $loop_paths
    }
  }
}
close $report

# Worst paths for the reader
set paths ${base}_paths.txt
foreach mode [dict keys $mode_sdc] {
  foreach side {max min} {
    report_checks -path_delay $side -scenes ${mode}_$corner -group_path_count 5 -digits 1 \
      -fields {slew cap fanout} >> $paths
  }
}

# Clock sinks
# Every pin that a cell's Liberty marks as a clock: register and SRAM clock pins and clock gate
# inputs, in the top and in the partitions. Each sink's arrival is taken midway between early and
# late, as signoff measures skew.
set sinks [get_pins -hierarchical -filter "is_clock == 1" *]
set macro_cells {}
foreach lib [get_libs *] {
  if {[get_property $lib filename] in $env(MACRO_LIB_FILES)} {
    lappend macro_cells {*}[lmap cell [get_lib_cells [get_name $lib]/*] { get_name $cell }]
  }
}
set skew [open ${base}_skew.txt w]
set table [open ${base}_sinks.tsv w]
puts $skew "corner $corner"
puts $table "mode\tsink\tkind\tlevel\tearly_ps\tlate_ps\tmid_ps"
foreach mode [dict keys $mode_sdc] {
  set scene ${mode}_$corner
  set counts [dict create register 0 gate 0 macro 0]
  set other 0
  set unclocked {}
  set groups {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
      if {[regexp {\((\S+) [\^v]\)} $text]} { incr other } else { lappend unclocked $name }
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell ref_name] in $macro_cells} {
      set kind macro
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } else {
      set kind gate
    }
    dict incr counts $kind
    set level [expr {[regexp {^([^/]+)/} $name -> head] && $head in $partitions ? $head : "top"}]
    set mid [expr {($early + $late) / 2}]
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $mode $name $kind $level $early $late $mid]
    foreach group [list all $kind $level] { dict lappend groups $group [list $mid $name] }
  }
  puts $skew [format "sinks %s clk %d register %d gate %d macro %d other %d unclocked %d" $mode \
    [tcl::mathop::+ {*}[dict values $counts]] {*}[dict values $counts] $other [llength $unclocked]]
  foreach name $unclocked { puts $skew "unclocked $mode $name" }
  foreach group [concat all register gate macro top $partitions] {
    if {![dict exists $groups $group]} continue
    set sorted [lsort -real -index 0 [dict get $groups $group]]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap item $sorted { lindex $item 0 }]] / [llength $sorted]}]
    puts $skew [format "arrival %s %s sinks %d mean %.1f min %.1f max %.1f spread %.1f ps min_at %s max_at %s" \
      $mode $group [llength $sorted] $mean $low $high [expr {$high - $low}] $low_pin $high_pin]
  }

  # Worst launch and capture pairs, with uncertainty and CRPR as the timer counts them
  set_mode $mode
  foreach side {setup hold} {
    with_output_to_variable text [list report_clock_skew -$side -clocks clk -scenes $scene -digits 2]
    puts $skew "begin pairs $mode $side"
    puts $skew [string trim $text]
    puts $skew "end pairs $mode $side"
  }
}
close $table
close $skew
