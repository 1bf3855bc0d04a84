# Figures that each stage from the clock tree on writes into its report

proc um2 {value} { expr {double($value) / ($::dbu * $::dbu)} }

# Early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return [list $early $late] }
  return {}
}

# Spread of the register clock pins' arrivals (midway between early and late), as signoff measures skew
proc register_arrivals {scene} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set arrival [clock_arrival $pin $scene]
    if {[llength $arrival] == 2} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}] }
  }
  return $times
}

proc write_summary {file {sram_pin clk}} {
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
        if {![[$inst getMaster] isBlock]} continue
        set arrival [clock_arrival [get_pins [$inst getName]/$sram_pin] $name]
        if {[llength $arrival] == 2} {
          append line [format ", %s %+.1f" [lindex [split [$inst getName] .] end-1] \
            [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2 - $mean}]]
        }
      }
      puts $report $line
    }
  }
  close $report
}
