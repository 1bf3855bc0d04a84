# 1 GHz grade of the pseudo-channel partition: the base's configuration with the grade's limits,
# design file (its clock at 1.0 ns), constraints and layout. The event and error pins keep the
# partition's share of their paths, so their budgets move with the period (doc/grade_1ghz.rst).
include = "signoff/kamnik_channel_1ghz.limits.toml"
design = "designs/kamnik_channel_1ghz.json"

[files]
synth = "build/channel_1ghz/1_synth.v"
def = "build/channel_1ghz/12_final.def"
gds = "build/channel_1ghz/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kamnik_channel_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamnik_channel_1ghz_shift.sdc"]

# Staging SRAM. The platform ships its LEF and a typical Liberty view but no layout, so it has no
# gds here and stays a black box, known by its LEF pins, in the GDS and in the decks.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

# The top's memories, which the top's testbench needs around the partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement"

# Power: each staging SRAM's 6.25 mW comes from the limits. The supply is taken at the partition's M6
# pins, where the top's M6 to M9 via stacks land on every strap.
[power]
workload = "test=workload"

# Port budgets: the top's, less its wire beyond the pin (60 ps) and the cross-level skew (65 ps).
# DRAM and SIMD outputs drive up to 46 fF of the top's M7 wire across the other row, and are sized for 60 fF.
[[timing.port]]
name = ["dram_*"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = ["simd_*"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = ["cmd_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["evt_*"]
output_ns = [0.0, 0.75]
load_ff = 6

[[timing.port]]
name = ["err_*"]
output_ns = [0.0, 0.7]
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
