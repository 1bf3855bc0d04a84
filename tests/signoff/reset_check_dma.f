rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_32x46.sv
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
rtl/common/sync_2ff.sv
rtl/top/bank_timers.sv
rtl/top/command_scheduler.sv
rtl/top/config_registers.sv
rtl/top/countdown_timer.sv
rtl/top/descriptor_queue.sv
rtl/top/descriptor_ram.sv
rtl/top/error_collector.sv
rtl/top/error_log.sv
rtl/top/error_log_ram.sv
rtl/top/group_queue.sv
rtl/top/host_control.sv
rtl/top/job_engine.sv
rtl/top/kamnik_dma.sv
rtl/top/port_booking.sv
rtl/top/reservation_queue.sv
rtl/top/reset_control.sv
rtl/top/slot_tracker.sv
rtl/top/wrapper_1500.sv
tests/signoff/reset_check_dma_tb.sv
