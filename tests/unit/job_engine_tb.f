tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/top/countdown_timer.sv
rtl/top/bank_timers.sv
rtl/top/port_booking.sv
rtl/top/slot_tracker.sv
rtl/top/reservation_queue.sv
rtl/top/group_queue.sv
rtl/top/host_control.sv
rtl/top/command_scheduler.sv
rtl/top/job_engine.sv
tests/unit/job_engine_tb.sv
