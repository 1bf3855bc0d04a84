# kamnik_channel, 1 GHz grade, scan shift mode (times in ps, capacitance in fF)
# The base's shift constraints, with the grade's functional budgets at the event and error pins.

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls
# Shift mode holds both on: every register loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging SRAMs have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 6 [all_outputs]
# The DRAM and SIMD outputs of a partition in the far row cross the other row on M7 to the die
# edge, up to 46 fF of wire before the top's port buffer, and one view serves all four slots. The
# wire's 150 um of M7 also slows the edge at its far end, so the outputs are sized for 60 fF.
set_load 60 [get_ports {dram_row_* dram_col_* dram_wdata* simd_op_valid simd_op_data* simd_res_ready}]

# Functional ports keep their functional budgets, which the slow shift clock meets with ease.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# DRAM side
set_input_delay {*}$outside -max 565 [get_ports dram_rdata*]
set_input_delay {*}$outside -min 0 [get_ports dram_rdata*]
set_output_delay {*}$outside -max 565 [get_ports {dram_row_* dram_col_* dram_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {dram_row_* dram_col_* dram_wdata*}]

# SIMD streams
set_input_delay {*}$outside -max 685 [get_ports {simd_op_ready simd_res_valid simd_res_data*}]
set_input_delay {*}$outside -min 0 [get_ports {simd_op_ready simd_res_valid simd_res_data*}]
set_output_delay {*}$outside -max 685 [get_ports {simd_op_valid simd_op_data* simd_res_ready}]
set_output_delay {*}$outside -min 0 [get_ports {simd_op_valid simd_op_data* simd_res_ready}]

# Command, configuration and reset from the top
set_input_delay {*}$outside -max 650 [get_ports {cmd_* cfg_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_* cfg_* rst_n}]

# Events and error reports
set_output_delay {*}$outside -max 750 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]
set_output_delay {*}$outside -max 700 [get_ports err_*]
set_output_delay {*}$outside -min 0 [get_ports err_*]

# Scan chains, from and to the top's chain wiring on the west edge
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
