# 1 GHz grade of the top: the base's configuration with the grade's limits, design file (its clock
# at 1.0 ns), constraints, layout and partition. The grid is the base's, and so are its supply bumps.
# The supply bumps come from the grid stage (flow/top_grid.tcl, copied by make top-sources).
include = ["signoff/kamnik_dma_1ghz.limits.toml", "flow/kamnik_dma_sources.toml"]
design = "designs/kamnik_dma_1ghz.json"

[files]
synth = "build/top_layout_1ghz/1_synth.v"
def = "build/top_layout_1ghz/12_final.def"
gds = "build/top_layout_1ghz/12_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kamnik_dma_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamnik_dma_1ghz_shift.sdc"]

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
lef = "build/channel_1ghz/views/kamnik_channel.lef"
gds = "build/channel_1ghz/12_final.gds"
lib = { slow = "build/channel_1ghz/views/kamnik_channel_ss.lib", typical = "build/channel_1ghz/views/kamnik_channel_tt.lib", fast = "build/channel_1ghz/views/kamnik_channel_ff.lib" }
# The partition's own run is the grade's
report = "build/signoff/kamnik_channel_1ghz/report.json"

# Crossings between clk and wrck, and the two reset pins, each into a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "wrstn"]
modes = ["func"]
reason = "reset pins, sampled as data by u_reset.u_core_sync and u_reset.u_wrck_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset_n", "u_reset.u_wrck_sync.q"]
reason = "each domain's reset into the other, through u_reset.u_core_reset_to_wrck and u_reset.u_wrck_reset_to_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_log.write_gray", "u_log.read_gray"]
gated_by = ["u_reset.core_reset_n", "u_reset.u_wrck_sync.q", "u_reset.u_core_reset_to_wrck.q", "u_reset.u_wrck_reset_to_clk.q"]
reason = "error log pointers, Gray coded, into u_log.u_write_pointer_sync and u_log.u_read_pointer_sync; cleared by the log resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_collector.overflow"]
gated_by = ["u_reset.u_wrck_sync.q", "u_reset.u_core_reset_to_wrck.q"]
reason = "sticky overflow flag, held until cleared, into u_log.u_overflow_sync; cleared by the wrck log reset"

# Descriptor word bits that neither format reads (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]"]
reason = "bits 61:40 of the descriptor port are ignored in a descriptor (61:20) and in a configuration packet (62:40)"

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

# Scan ports: in the functional mode, where scan_en holds every chain still and nothing samples
# scan_out, the clk chains are timed with no external delay (constraints/kamnik_dma_1ghz_func.sdc);
# in shift mode, and on the wrck chain, they are budgeted like the host port
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 6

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
