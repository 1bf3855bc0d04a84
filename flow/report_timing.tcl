# Placed timing at the slow corner, cell counts and the worst paths with their logic depth

source [file join [file dirname [info script]] open.tcl]

estimate_parasitics -placement

proc um2 {value} { expr {double($value) / ($::dbu * $::dbu)} }

# Cells
set counts [dict create cells 0 macros 0 taps 0 buffers 0 flops 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match SDF* $name]} { dict incr counts flops }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]

set report [open $env(STAGE_REPORT) w]
puts $report [format "core %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization %.3f (cells %.1f um2, macros %.1f um2)" \
  [expr {($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]
dict for {kind count} $counts { puts $report "$kind $count" }
puts $report [format "slvt share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]

# Slack
set worst [worst_slack -max]
set total [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]
puts $report [format "worst setup slack %.1f ps\ntotal negative slack %.1f ps\nfailing endpoints %d" $worst $total $failing]

# Worst paths
# Depth counts the cells that a path passes between its start and end registers or ports,
# port buffers included.
proc list_paths {report title paths} {
  puts $report "\n$title\nslack  depth  startpoint -> endpoint"
  foreach path_end $paths {
    set start [$path_end startpoint]
    set depth 0
    foreach pin [[$path_end path] pins] {
      if {$pin eq $start} break
      if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
    }
    puts $report [format "%6.1f %4d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] [get_full_name [$path_end pin]]]
  }
}

list_paths $report "all paths" \
  [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack]
list_paths $report "register to register" \
  [find_timing_paths -path_delay max -group_path_count $report_path_count -sort_by_slack \
     -from [all_registers -clock_pins] -to [all_registers -data_pins]]
close $report

run_hook report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > [file rootname $env(STAGE_REPORT)]_paths.txt
