# Placed timing of the top at the slow corner, with the issue loop's paths by name

source [file join [file dirname [info script]] report_timing.tcl]

# Issue loop
# Paths from the partitions' event pins through the engine to its registers, worst first for each
# event bus of each partition, and the command side, from the issue register into each partition's
# command pins.
set rows {}
foreach inst [get_cells -filter "ref_name == $partition_master" *] {
  foreach bus {evt_slot_free evt_row_done evt_drain_ready evt_fill_ready cmd_} {
    set pattern [get_full_name $inst]/$bus*
    foreach path_end [find_timing_paths -path_delay max -through [get_pins $pattern] -group_path_count 3 -sort_by_slack] {
      set start [$path_end startpoint]
      set depth 0
      set through ""
      foreach pin [[$path_end path] pins] {
        if {[string match $pattern [get_full_name $pin]]} { set through [get_full_name $pin] }
        if {$pin eq $start} break
        if {![$pin is_top_level_port] && [$pin is_driver]} { incr depth }
      }
      lappend rows [list [sta::time_sta_ui [$path_end slack]] $depth $through [get_full_name [$path_end pin]]]
    }
  }
}
set rows [lsort -real -index 0 $rows]

set loop [open [file rootname $env(STAGE_REPORT)]_loop.txt w]
puts $loop "slack  depth  partition pin -> endpoint"
foreach row $rows { puts $loop [format "%6.1f %4d  %s -> %s" {*}$row] }
puts $loop [format "\nworst issue loop slack %.1f ps" [lindex $rows 0 0]]
close $loop

report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == $partition_master" *] -filter "name =~ evt_*"] \
  -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $env(STAGE_REPORT)]_loop_paths.txt
