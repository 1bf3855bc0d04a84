# Extraction of a routed level from its DEF, for the final timing of each corner

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF_FILES) $env(MACRO_LEF_FILES)] { read_lef $lef }
read_def $env(DEF_FILE)

# Cut resistances
# The technology LEF gives the cuts no resistance, so they take the platform's values (kilohm there,
# ohm here); the top's power cuts V8 and V9 take V8's.
set tech [ord::get_db_tech]
set via_values {}
set handle [open $env(RC_FILE)]
foreach line [split [read $handle] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    dict set via_values $via [expr {$kilohm * 1000.0}]
  }
}
close $handle
if {![dict size $via_values]} { error "no via resistance in $env(RC_FILE)" }
if {![dict exists $via_values V9] && [dict exists $via_values V8]} { dict set via_values V9 [dict get $via_values V8] }
dict for {via ohms} $via_values {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL"} { error "no layer $via" }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RCX_FILE)
write_spef $env(SPEF_FILE)
