rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_32x46.sv
tests/signoff/scan_chain_checker.sv
tests/signoff/scan_shift_dma_tb.sv
