# Session set-up of the top from the clock tree on: each corner reads the partition's view of that corner

# The partition's slow view stands among the macro views of the earlier stages. Here it moves into
# the slow corner and the fast view joins the fast one, so no scene sees two models of the partition.
set env(MACRO_LIB_FILES) [lsearch -all -inline -not -exact $env(MACRO_LIB_FILES) $env(PARTITION_SLOW_LIB)]
if {![info exists corner_libs]} {
  set corner_libs [dict create \
    slow [concat $env(LIB_FILES) $env(PARTITION_SLOW_LIB)] \
    fast [concat $env(FAST_LIB_FILES) $env(PARTITION_FAST_LIB)]]
}

source [file join [file dirname [info script]] open_scenes.tcl]
