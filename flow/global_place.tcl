# Global placement: a first pass orders the scan chains, then a timing-driven pass places the stitched netlist

source [file join [file dirname [info script]] check_stage.tcl]
source [file join [file dirname [info script]] open.tcl]

# Supplies as the earlier stages left them, before new buffers join
check_supplies

# First pass
global_placement -density $place_density

set env(SCAN_REPORT) [file rootname $env(STAGE_OUTPUT)]_scan.txt
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffers at the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Timing-driven pass
run_hook global_place
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

# The stitch step's buffer trees are new instances, whose supply pins the grid's rules connect.
global_connect

# The stitched netlist against its constraints, the macros and the supplies
check_sdc
check_constrained
check_macros
check_supplies

set report [open $env(STAGE_REPORT) w]
puts $report "instances [llength [$block getInsts]]"
puts $report "worst slack [format %.1f [worst_slack -max]]"
close $report

source [file join [file dirname [info script]] save.tcl]
