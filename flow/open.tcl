# Session set-up shared by the layout stages

source $env(SETTINGS)
set design $env(DESIGN)
set build $env(BUILD_DIR)

set_thread_count $env(NUM_CORES)

# Stages run tool-specific additions from a hook folder given by make. A step that the router does
# with its own commands or options runs from a hook, and a stage without it takes OpenROAD's.
proc run_hook {name} {
  set file [file join $::env(HOOK_DIR) $name.tcl]
  if {![file exists $file]} { return 0 }
  puts "hook $name"
  uplevel #0 [list source $file]
  return 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF_FILES) $env(MACRO_LEF_FILES)] { read_lef $lef }
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] { read_liberty $lib }

if {[file extension $env(STAGE_INPUT)] eq ".v"} {
  read_verilog $env(STAGE_INPUT)
  link_design $design
} else {
  read_db $env(STAGE_INPUT)
  set_routing_layers -signal $signal_layers
}

read_sdc $env(SDC_FILE)
source $env(RC_FILE)
set_dont_use $env(PNR_DONT_USE_CELLS)

run_hook session

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
