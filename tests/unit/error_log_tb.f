rtl/macros/fakeregfile_32x46.sv
rtl/common/sync_2ff.sv
rtl/top/error_log_ram.sv
rtl/top/reset_control.sv
rtl/top/error_log.sv
tests/unit/error_log_tb.sv
