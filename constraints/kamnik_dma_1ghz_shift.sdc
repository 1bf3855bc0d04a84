# kamnik_dma, 1 GHz grade, scan shift mode (times in ps, capacitance in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name wrck -period 20000 [get_ports wrck]
set_clock_uncertainty -setup 40 [get_clocks {clk wrck}]
set_clock_uncertainty -hold 10 [get_clocks {clk wrck}]

# Test controls
# Shift mode holds both on: every register loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The descriptor SRAM and the error log register file have a typical view only, so they carry
# twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

# Drivers and loads
# Every input comes from a repeater of the neighbouring block and every output drives one, about
# 30 um away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk wrck}]
set_load 6 [all_outputs]

# Functional ports keep their functional budgets, which the slow shift clock meets with ease.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_wrck [at_mean_arrival wrck]

# Host mode handshake and descriptor port, PHY at the die edge
set_input_delay {*}$outside -max 680 [get_ports {host_mode_req desc_valid desc_data*}]
set_input_delay {*}$outside -min 0 [get_ports {host_mode_req desc_valid desc_data*}]
set_output_delay {*}$outside -max 680 [get_ports {host_mode_ack desc_ready}]
set_output_delay {*}$outside -min 0 [get_ports {host_mode_ack desc_ready}]

# DRAM side, TSV array adjacent
set_input_delay {*}$outside -max 440 [get_ports dram_rdata*]
set_input_delay {*}$outside -min 0 [get_ports dram_rdata*]
set_output_delay {*}$outside -max 440 [get_ports {dram_row_* dram_col_* dram_wdata*}]
set_output_delay {*}$outside -min 0 [get_ports {dram_row_* dram_col_* dram_wdata*}]

# SIMD operand and result streams
set_input_delay {*}$outside -max 560 [get_ports {simd_op_ready* simd_res_valid* simd_res_data*}]
set_input_delay {*}$outside -min 0 [get_ports {simd_op_ready* simd_res_valid* simd_res_data*}]
set_output_delay {*}$outside -max 560 [get_ports {simd_op_valid* simd_op_data* simd_res_ready*}]
set_output_delay {*}$outside -min 0 [get_ports {simd_op_valid* simd_op_data* simd_res_ready*}]

# IEEE 1500 serial port on wrck
set_input_delay {*}$outside_wrck -max 9000 [get_ports {wsp_select_wir wsp_capture_wr wsp_shift_wr wsp_update_wr wsp_si}]
set_input_delay {*}$outside_wrck -min 0 [get_ports {wsp_select_wir wsp_capture_wr wsp_shift_wr wsp_update_wr wsp_si}]
set_output_delay {*}$outside_wrck -max 9000 [get_ports wsp_so]
set_output_delay {*}$outside_wrck -min 0 [get_ports wsp_so]

# Scan chains: bits 7:0 pass to the partitions, 9:8 are the top's clk chains and 10 its wrck chain.
set_input_delay {*}$outside -max 680 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$outside -max 680 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$outside_wrck -max 9000 [get_ports {scan_in[10]}]
set_input_delay {*}$outside_wrck -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$outside_wrck -max 9000 [get_ports {scan_out[10]}]
set_output_delay {*}$outside_wrck -min 0 [get_ports {scan_out[10]}]

# Asynchronous resets
# Each pin is sampled as data by a two-flop synchronizer and has no clock of its own. The bound,
# the functional clk period in both modes, keeps its wire to the first stage short, and hold
# against a clock that it does not come from means nothing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n wrstn}]
set_false_path -hold -from [get_ports {rst_n wrstn}]

# Crossings between clk and wrck
# The error log's pointers cross as Gray codes and the overflow flag and the resets as single bits,
# each through a two-flop synchronizer. The bound of one functional clk period keeps the bits of a
# pointer within one update of each other. Hold between the asynchronous clocks is not a real check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks wrck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks wrck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks wrck]
set_false_path -hold -from [get_clocks wrck] -to [get_clocks clk]
