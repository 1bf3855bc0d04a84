# Endpoints that a level's own constraints leave unconstrained, by mode, from its flat-timing netlist

set_thread_count $env(NUM_CORES)

# A partition under the top is timed by its Liberty view here, as in the top's own sign-off.
set libs [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)]
foreach lib $libs { read_liberty $lib }
read_verilog $env(STAGE_INPUT)
link_design $env(DESIGN)

set mode_sdc [dict create func $env(SDC_FILE) shift $env(SHIFT_SDC_FILE)]
set report [open $env(STAGE_OUTPUT) w]
dict for {mode sdc} $mode_sdc {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $libs
  read_sdc -mode $mode $sdc
  set_mode $mode
  set file [file rootname $env(STAGE_OUTPUT)]_$mode.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set handle [open $file]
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
  puts $report "mode $mode unconstrained [llength $pins]"
  foreach pin $pins { puts $report "endpoint $mode $pin" }
}
close $report
