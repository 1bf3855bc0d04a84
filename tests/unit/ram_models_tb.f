tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_32x46.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/channel/staging_ram.sv
rtl/top/descriptor_ram.sv
rtl/top/error_log_ram.sv
tests/unit/ram_models_tb.sv
