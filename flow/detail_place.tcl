# Detailed placement of the partition, saved with a DEF for the constraint checks before routing

source [file join [file dirname [info script]] check_stage.tcl]
source [file join [file dirname [info script]] open.tcl]

detailed_placement
improve_placement
check_placement
check_grid

# Netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $tap_cell] [file rootname $env(STAGE_OUTPUT)].v

source [file join [file dirname [info script]] save.tcl]
