# Netlist and parasitics of a finished level, for flat timing across the hierarchy

set_thread_count $env(NUM_CORES)
read_db $env(STAGE_INPUT)
set base [file rootname $env(STAGE_OUTPUT)]

# Netlist
# Fill, taps and decaps have supply pins only and stay out, so the netlist links from Liberty alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { set signal 1 } }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $env(STAGE_OUTPUT)

# Parasitics
# The platform's extraction rules hold one model, so one file serves the slow and the fast corner.
source $env(RC_FILE)
set hook [file join $env(HOOK_DIR) extract_for_timing.tcl]
if {[file exists $hook]} { source $hook } else { extract_parasitics -ext_model_file $env(RCX_FILE) }
write_spef $base.spef
