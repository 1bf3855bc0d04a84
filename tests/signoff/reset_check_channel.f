rtl/macros/fakeram7_64x256.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/channel/burst_timer.sv
rtl/channel/command_receiver.sv
rtl/channel/event_registers.sv
rtl/channel/kamnik_channel.sv
rtl/channel/open_row_table.sv
rtl/channel/operand_stream.sv
rtl/channel/read_path.sv
rtl/channel/result_stream.sv
rtl/channel/rs_decoder.sv
rtl/channel/rs_encoder.sv
rtl/channel/shift_fifo.sv
rtl/channel/staging_buffers.sv
rtl/channel/staging_ram.sv
rtl/channel/write_path.sv
rtl/common/clock_gate.sv
tests/signoff/reset_check_channel_tb.sv
