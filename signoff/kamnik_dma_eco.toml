# Bank-group exclusion revision: the base top's limits and settings, the ECO's start and its own goals.
# The supply bumps come from the base's grid stage (flow/top_grid.tcl, copied by make top-sources).
include = ["signoff/kamnik_dma.limits.toml", "flow/kamnik_dma_sources.toml"]
name = "kamnik_dma_eco"
design = "designs/kamnik_dma_eco.json"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/12_final.def"
gds = "build/eco/12_final.gds"

# The ECO starts from the base's routed top (flow/eco.tcl). The four exclusion registers are new
# sinks of an existing clock leaf.
[frozen]
start = "build/top_layout/12_final.def"
keep = ["clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_exclusion.excluded*"]
reason = "the revision's four exclusion registers join the clock leaf of a scheduler register, the one that the ECO reports"

# At most 300 cells added or moved in all; make eco-cells adds the two figures
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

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
