# gatesyn script for one partition; make passes the design through the environment.

set top $env(DESIGN)
set prefix $env(REPORT_PREFIX)

set_thread_count $env(NUM_CORES)

# Libraries
# The first library sets the units (ps, fF), so the macros' view, in ns and pF, comes last.
foreach lib $env(LIB_FILES) { read_liberty $lib }
foreach lib $env(MACRO_LIB_FILES) { read_liberty $lib }
read_lef $env(TECH_LEF)
foreach lef $env(SC_LEF_FILES) { read_lef $lef }
foreach lef $env(MACRO_LEF_FILES) { read_lef $lef }

# Flip-flops without a scan twin, and the scan flops themselves, which the flow swaps in later
set_dont_use $env(DONT_USE_CELLS)

# Sources
read_rtl -top $top {*}$env(RTL_FILES)
set_reset_inputs $env(RESET_PORT)

# Registers keep their names and polarity so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $env(SDC_DIR) $env(SDC_FILE)

# Inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $env(SYNTH_EFFORT) -stages $env(STAGES_DIR)

report_results > ${prefix}_results.txt
report_cell_usage > ${prefix}_cells.txt
report_estimate > ${prefix}_estimate.txt
report_checks -path_count 20 > ${prefix}_paths.txt
write_register_record ${prefix}_registers.tsv
write_netlist $env(NETLIST)
