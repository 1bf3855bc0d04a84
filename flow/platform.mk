# ASAP7 views for synthesis and layout

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef

# Threshold flavours, LVT first: it gives the flip-flops and the clock buffers.
VT_FLAVOURS ?= LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))

TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF_FILES = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# Liberty by corner
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIB_FILES = $(call corner_libs,SS)
FAST_LIB_FILES = $(call corner_libs,FF)
TYPICAL_LIB_FILES = $(call corner_libs,TT)

# Staging SRAM, a typical view only
MACRO_LEF_FILES = $(KIT_LEF_DIR)/fakeram7_64x256.lef
MACRO_LIB_FILES = $(KIT_LIB_DIR)/fakeram7_64x256.lib

RC_FILE = $(PLATFORM_DIR)/setRC.tcl
TRACKS_FILE = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cells kept out of the netlist: the kit's small and congested sizes, flip-flops without a scan twin,
# and the scan flip-flops, which replace the plain ones after the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
