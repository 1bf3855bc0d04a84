include = "signoff/kamnik_dma.limits.toml"
design = "designs/kamnik_dma.json"

[[mode]]
name = "func"
sdc = ["constraints/kamnik_dma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamnik_dma_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "kamnik_channel"
lef = "build/channel/views/kamnik_channel.lef"
gds = "build/channel/12_final.gds"
lib = { slow = "build/channel/views/kamnik_channel_ss.lib", typical = "build/channel/views/kamnik_channel_tt.lib", fast = "build/channel/views/kamnik_channel_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after the first global placement"

# Drivers and loads: a repeater of the neighbouring block about 30 um away
[[timing.port]]
name = ["host_*", "desc_*", "dram_*", "simd_*", "wsp_*", "rst_n", "wrstn", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["clk", "wrck"]
driver = "BUFx8_ASAP7_75t_L"

# Scan ports: budgeted like the host port in both modes
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.68]
load_ff = 6

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name = ["host_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["dram_*"]
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["simd_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
