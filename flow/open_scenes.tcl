# Session set-up for the stages from the clock tree on: both modes at the slow and the fast corner

source $env(SETTINGS)
set design $env(DESIGN)
set build $env(BUILD_DIR)

set_thread_count $env(NUM_CORES)

proc run_hook {name} {
  set file [file join $::env(HOOK_DIR) $name.tcl]
  if {![file exists $file]} { return 0 }
  puts "hook $name"
  uplevel #0 [list source $file]
  return 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF_FILES) $env(MACRO_LEF_FILES)] { read_lef $lef }

# Libraries by corner
# The SRAMs have a typical view only, which serves every corner under its own derate in the SDC.
# A stage that times one corner or one mode alone sets corner_libs or mode_sdc before it gets here.
if {![info exists corner_libs]} { set corner_libs [dict create slow $env(LIB_FILES) fast $env(FAST_LIB_FILES)] }
dict for {corner libs} $corner_libs {
  foreach lib [concat $libs $env(MACRO_LIB_FILES)] { read_liberty $lib }
}

read_db $env(STAGE_INPUT)
set_routing_layers -signal $signal_layers

# Modes
# Once the tree stands, the port budgets count from the mean clock arrival of this layout.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists mode_sdc]} { set mode_sdc [dict create func $env(SDC_FILE) shift $env(SHIFT_SDC_FILE)] }
dict for {mode sdc} $mode_sdc { read_sdc -mode $mode $sdc }
foreach mode [dict keys $mode_sdc] {
  dict for {corner libs} $corner_libs {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $env(MACRO_LIB_FILES)]
  }
}

source $env(RC_FILE)
run_hook extraction_rules
set_dont_use $env(PNR_DONT_USE_CELLS)

run_hook session

# Parasitics for timing: the router's own extraction from its hook, or else OpenROAD's, whose timer
# takes the extracted wires through a SPEF
proc extract_for_timing {} {
  if {[run_hook extract_for_timing]} return
  extract_parasitics -ext_model_file $::env(RCX_FILE)
  set spef [file rootname $::env(STAGE_OUTPUT)]_extracted.spef
  write_spef $spef
  read_spef $spef
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Reads both SDCs again, for a tree built in this session
proc read_modes {} {
  set ::clock_tree_built 1
  dict for {mode sdc} $::mode_sdc { read_sdc -mode $mode $sdc }
}
