# Figures of the top from the clock tree on: the partitions' register arrival against the top's own,
# and the output slews of the partitions

source [file join [file dirname [info script]] stage_summary.tcl]

# Insertion delay of a partition view at a clock slew, in ps: the mean of the view's min and max
# clock tree paths for a rising edge, read from its Liberty file and interpolated in the slew
proc view_insertion {lib_file slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} { error "$lib_file: no clk pin" }
  set tables {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0} { error "$lib_file: clk has no $kind" }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)} $text -> template values]} {
      error "$lib_file: $kind has no cell_rise table"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*.\s*variable_1[^\n]*\n\s*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$lib_file: no index for $template"
    }
    lappend tables [interpolate [split $index ,] [split $values ,] $slew]
  }
  expr {([lindex $tables 0] + [lindex $tables 1]) / 2}
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  if {$x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i <= $last} {incr i} {
    if {$x <= [lindex $index $i] || $i == $last} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

proc scene_corner {scene} { lindex [split $scene _] end }

# {partition {pin latency, insertion, register arrival}} at a scene, and the top's own register mean
proc cross_level {scene} {
  set times [register_arrivals $scene]
  set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  set views [dict create slow $::env(PARTITION_SLOW_LIB) fast $::env(PARTITION_FAST_LIB)]
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::partition_master} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin $scene]
    if {[llength $arrival] != 2} { error "[$inst getName]/clk has no clock arrival at $scene" }
    set latency [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
    set slew [get_property $pin slew_max]
    set insertion [view_insertion [dict get $views [scene_corner $scene]] $slew]
    dict set found [$inst getName] [list $latency $insertion [expr {$latency + $insertion}]]
  }
  list $mean $found
}

# Buffer stages on the partitions' clk pins, one at a time to whichever partition lies furthest from
# the target against the top's registers at the scene: a stage is added where the partition is early
# and its last one taken out where it is late, until every partition is within half a stage of the
# target, each partition moving one way only. The target keeps them a little ahead, since their DRAM and SIMD inputs are timed from 0 ps at
# their own register arrival. A partition that is late with no stage left is reported and left.
proc balance_partitions {scene update file} {
  set report [open $file w]
  set half [expr {$::partition_delay_step / 2.0}]
  set moved {}
  for {set round 0} {$round < $::partition_delay_rounds} {incr round} {
    lassign [cross_level $scene] mean partitions
    set furthest ""
    dict for {name figures} $partitions {
      set gap [expr {[lindex $figures 2] - $mean}]
      set off [expr {$gap - $::partition_register_target}]
      puts $report [format "%s %+.1f ps from the top's registers at %s" $name $gap $scene]
      set stages [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] clkdelay_${name}_*]
      if {$off > $half && ![llength $stages]} {
        puts $report "$name: late with no stage to take out"
        continue
      }
      # A partition moves one way only in a call, or a stage a little over the nominal would swing it.
      set way [expr {$off < 0 ? "add" : "remove"}]
      if {[dict exists $moved $name] && [dict get $moved $name] ne $way} continue
      if {abs($off) > $half && ($furthest eq "" || abs($off) > abs([lindex $furthest 1]))} {
        set furthest [list $name $off $stages]
      }
    }
    if {$furthest eq ""} break
    lassign $furthest name off stages
    dict set moved $name [expr {$off < 0 ? "add" : "remove"}]
    set pin [[$::block findInst $name] findITerm clk]
    if {$off < 0} {
      set box [$pin getBBox]
      set x [expr {double([$box xMin]) / $::dbu - 2.0}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell [lindex $::clock_buffers 0] -location [list $x $y] \
        -buffer_name clkdelay_${name}_[llength $stages] -net_name clknet_delay_${name}_[llength $stages]
      puts $report "$name: stage [expr {[llength $stages] + 1}] added"
    } else {
      set last ""
      foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $stages} { set last [[$iterm getInst] getName] }
      }
      if {$last eq ""} { error "$name/clk is not driven by one of its delay stages" }
      remove_buffers [get_cells $last]
      puts $report "$name: stage $last taken out"
    }
    uplevel #0 $update
  }
  close $report
  if {$round == $::partition_delay_rounds} { error "partition clock pins not balanced after $round stages" }
}

proc write_cross_level {file} {
  set report [open $file w]
  set worst 0.0
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {![string match func_* $name]} continue
    lassign [cross_level $name] mean partitions
    puts $report [format "%s top registers mean %.1f ps" $name $mean]
    dict for {inst figures} $partitions {
      lassign $figures latency insertion arrival
      set gap [expr {$arrival - $mean}]
      set worst [expr {max($worst, abs($gap))}]
      puts $report [format "  %s pin %.1f + insertion %.1f = %.1f ps, %+.1f ps from the top's registers" \
        $inst $latency $insertion $arrival $gap]
    }
  }
  puts $report [format "worst cross-level gap %.1f ps (limit %.0f)" $worst $::cross_level_skew]
  close $report
  return $worst
}

# Slew misses on every scene
proc write_slews {file} {
  set report [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text [list report_check_types -max_slew -violators -scene $name]
    puts $report "== $name"
    puts $report $text
  }
  close $report
}

# The stage summary, with each macro's arrival at its clk-side clock pin (the error log's is wclk)
proc write_top_summary {file} {
  set pins [dict create $::partition_master clk]
  foreach {master pin} $::sram_clock_pins { dict set pins $master $pin }

  set report [open $file w]

  # Cells and area
  set counts [dict create cells 0 buffers 0 inverters 0 slvt 0 hold 0 clock 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* $name] || [string match TAPCELL* $name] || [string match DECAP* $name]} continue
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
    if {[string match INV* $name]} { dict incr counts inverters }
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match hold* [$inst getName]]} { dict incr counts hold }
    if {[string match clk* [$inst getName]] || [string match cts* [$inst getName]]} { dict incr counts clock }
  }
  set core [$::block getCoreArea]
  set core_area [um2 [expr {[$core dx] * [$core dy]}]]
  set taps_area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set master [$inst getMaster]
      set taps_area [expr {$taps_area + [um2 [expr {[$master getWidth] * [$master getHeight]}]]}]
    }
  }
  dict for {kind count} $counts { puts $report "$kind $count" }
  puts $report [format "slvt share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
  puts $report [format "cell area %.1f um2\nutilization %.3f" $cell_area \
    [expr {($cell_area + $taps_area + $macro_area) / $core_area}]]

  # Slack by scene
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $report [format "%s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f)" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }

  # Clock arrivals by scene
  if {[$::block findNet clk] ne "NULL" && [get_property [get_clocks clk] is_propagated]} {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set times [register_arrivals $name]
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "%s clock arrival mean %.1f min %.1f max %.1f spread %.1f ps" $name $mean $low $high [expr {$high - $low}]]
      foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $pins $master]} continue
        set arrival [clock_arrival [get_pins [$inst getName]/[dict get $pins $master]] $name]
        if {[llength $arrival] == 2} {
          append line [format ", %s %+.1f" [$inst getName] \
            [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 - $mean}]]
        }
      }
      puts $report $line
    }
  }
  close $report
}

# Failing endpoints of every scene, counted by where they end: a partition pin by its bus, a port by
# its prefix, a register by its module
proc write_misses {file} {
  set report [open $file w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach {side label} {max setup min hold} {
      set groups {}
      foreach path_end [find_timing_paths -path_delay $side -scene $name -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set end [get_full_name $pin]
        regsub {\[\d+\]} $end {} end
        if {![$pin is_top_level_port]} {
          set inst [$pin instance]
          if {[get_property $inst is_macro]} {
            set end "[get_property $inst ref_name]/[get_property $pin lib_pin_name]"
            regsub {\[\d+\]} $end {} end
          } else {
            set end [join [lrange [split [get_full_name $inst] .] 0 1] .]
          }
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $groups $end]} {
          lassign [dict get $groups $end] count worst
          dict set groups $end [list [incr count] [expr {min($worst, $slack)}]]
        } else {
          dict set groups $end [list 1 $slack]
        }
      }
      puts $report "$name $label: [dict size $groups] groups"
      dict for {end figures} $groups { puts $report [format "  %-48s %5d  worst %.1f ps" $end {*}$figures] }
    }
  }
  close $report
}

# The wires of the partition outputs that miss their slew limit, with their loads, at the slow corner
proc write_far_outputs {file} {
  set report [open $file w]
  with_output_to_variable text [list report_check_types -max_slew -violators -scene func_slow]
  foreach {- pin limit slew slack} [regexp -all -inline -line {^(u_channel\d/\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    with_output_to_variable detail [list report_net -scene func_slow -digits 1 [get_full_name $net]]
    puts $report [format "%s slew %.1f ps (limit %.1f)" $pin $slew $limit]
    puts $report $detail
  }
  close $report
}
