# Timing of a routed level at one corner in one mode, on the extracted wires, in a session of its own.
# With one corner loaded, the SDC's port budgets count from that corner's own mean clock arrival.

read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF_FILES) $env(MACRO_LEF_FILES)] { read_lef $lef }
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] { read_liberty $lib }
read_def $env(DEF_FILE)
read_spef $env(SPEF_FILE)

# Constraints with the built tree
# The port budgets take the arrivals as the SDC is read; the clocks are propagated after it. The SPEF
# is read again for the loads that the SDC sets.
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $env(SPEF_FILE)

# The constraints as applied, with the reference registers of the port budgets
write_sdc -no_timestamp $env(EFFECTIVE_SDC)

set report [open $env(REPORT_FILE) w]
puts $report [format "%s %s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f)" $env(MODE) $env(CORNER) \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $env(REPORT_FILE)
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 >> $env(REPORT_FILE)
