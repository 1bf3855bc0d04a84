tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/macros/fakeram_256x64.sv
rtl/top/descriptor_ram.sv
rtl/top/descriptor_queue.sv
rtl/top/config_registers.sv
tests/unit/descriptor_queue_tb.sv
