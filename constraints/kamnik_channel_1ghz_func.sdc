# kamnik_channel, 1 GHz grade, functional mode (times in ps, capacitance in fF)
# The base's constraints at a 1.0 ns clock. The budgets at the DRAM, SIMD, command and reset pins
# are the same nanoseconds as the base's, being the top's wire, skew and external delays; the
# partition's own share of the event and error paths is kept, so those move with the period
# (doc/grade_1ghz.rst).

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Functional mode holds scan and test off, so shift paths and clock gate bypasses are not timed here.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# The top drives every input from a repeater and reads every output with one, about 30 um away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 6 [all_outputs]
# The DRAM and SIMD outputs of a partition in the far row cross the other row on M7 to the die
# edge, up to 46 fF of wire before the top's port buffer, and one view serves all four slots. The
# wire's 150 um of M7 also slows the edge at its far end, so the outputs are sized for 60 fF.
set_load 60 [get_ports {dram_row_* dram_col_* dram_wdata* simd_op_valid simd_op_data* simd_res_ready}]

# Budgets count from the mean clock arrival at the partition's registers. Each is the top's
# budget made tighter by its wire beyond the partition pin (60 ps) and the cross-level skew (65 ps).
# The hold side is left at the top's 0 ps, since the top's own wire and register delay cover the skew
# and flat timing of the whole block checks it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DRAM side (top 440 ps)
set_input_delay {*}$outside -max 565 [get_ports dram_rdata*]
set_input_delay {*}$outside -min 0 [get_ports dram_rdata*]
set_output_delay {*}$outside -max 565 [get_ports {dram_row_* dram_col_* dram_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {dram_row_* dram_col_* dram_wdata*}]

# SIMD streams (top 560 ps)
set_input_delay {*}$outside -max 685 [get_ports {simd_op_ready simd_res_valid simd_res_data*}]
set_input_delay {*}$outside -min 0 [get_ports {simd_op_ready simd_res_valid simd_res_data*}]
set_output_delay {*}$outside -max 685 [get_ports {simd_op_valid simd_op_data* simd_res_ready}]
set_output_delay {*}$outside -min 0 [get_ports {simd_op_valid simd_op_data* simd_res_ready}]

# Broadcast command and configuration from the top's issue register: its clock to output,
# up to 340 um of buffered wire and the skew
set_input_delay {*}$outside -max 650 [get_ports {cmd_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_* cfg_*}]

# Reset from the top's distribution register
set_input_delay {*}$outside -max 650 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Credit events close the issue loop in the top, which leaves the partition only the event
# register's clock to output and the wire to the pin: 210 ps, as in the base.
set_output_delay {*}$outside -max 750 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Error reports to the collector: 260 ps in the partition, as the event pins keep their 210 ps
set_output_delay {*}$outside -max 700 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# Scan chains, wired to the top like the other west ports. With scan_en at 0 only scan_out
# is timed, from the last register of each chain.
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
