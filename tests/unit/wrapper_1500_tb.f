rtl/top/wrapper_1500.sv
tests/unit/wrapper_1500_tb.sv
