include = "signoff/kamnik_channel.limits.toml"
design = "designs/kamnik_channel.json"

[files]
synth = "build/channel/1_synth.v"
def = "build/channel/8_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/kamnik_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamnik_channel_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement"

# Port budgets: the top's, less its wire beyond the pin (60 ps) and the cross-level skew (65 ps)
[[timing.port]]
name = ["dram_*"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["simd_*"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = ["cmd_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["evt_*"]
output_ns = [0.0, 1.0]
load_ff = 6

[[timing.port]]
name = ["err_*"]
output_ns = [0.0, 0.9]
load_ff = 6

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.65]
load_ff = 6

[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"
