rtl/macros/fakeram7_64x256.sv
tests/signoff/scan_chain_checker.sv
tests/signoff/scan_shift_channel_tb.sv
