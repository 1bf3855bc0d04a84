# Constraints of one mode as the finished level applies them, for the hand-off
#
# The budgets in our SDC count from the mean clock arrival of the layout, which a helper of the
# sign-off command works out. The written file holds the result (a reference register for each
# budget), so a user of the block needs neither the helper nor our scripts.

set ::clock_tree_built 1
set corner_libs [dict create slow $env(LIB_FILES)]
set mode [lindex [split [file rootname [file tail $env(STAGE_OUTPUT)]] _] end]
set mode_sdc [dict create $mode [expr {$mode eq "func" ? $env(SDC_FILE) : $env(SHIFT_SDC_FILE)}]]

if {[info exists env(PARTITION_SLOW_LIB)]} {
  dict set corner_libs slow [concat $env(LIB_FILES) $env(PARTITION_SLOW_LIB)]
  source [file join [file dirname [info script]] top_open_scenes.tcl]
} else {
  source [file join [file dirname [info script]] open_scenes.tcl]
}

write_sdc -no_timestamp $env(STAGE_OUTPUT)
