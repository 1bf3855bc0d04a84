tb/cells/ICGx1_ASAP7_75t_L.sv
rtl/common/clock_gate.sv
rtl/top/error_collector.sv
tests/unit/error_collector_tb.sv
