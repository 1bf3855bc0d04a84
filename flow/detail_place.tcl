# Detailed placement of the partition, saved with a DEF for the constraint checks before routing

source [file join [file dirname [info script]] open.tcl]

detailed_placement
improve_placement
check_placement

source [file join [file dirname [info script]] save.tcl]
