# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, parasitics and constraints by mode
#
# Every view comes from the finished database of its level (12_final.odb), one session a view, so no
# Liberty view sees another corner. The netlists and parasitics are the ones that the flat timing
# check reads, and the pin order is read from the finished DEF. `make handoff` gathers them under
# build/handoff/, with a list of their checksums.

HANDOFF ?= build/handoff$(G)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
TOP_VIEWS = $(TOP_LAYOUT)/views
TOP_VIEWS_SDC = $(TOP_VIEWS)/kamnik_dma_views.sdc

# Constraints as applied, one mode a session, for each level
HANDOFF_SDC_DIR = $(HANDOFF)/constraints
$(HANDOFF_SDC_DIR)/kamnik_channel_%: private DESIGN = kamnik_channel
$(HANDOFF_SDC_DIR)/kamnik_channel_%: private SETTINGS = $(CHANNEL_SETTINGS)
$(HANDOFF_SDC_DIR)/kamnik_channel_%: private SDC_FILE = $(CHANNEL_SDC)
$(HANDOFF_SDC_DIR)/kamnik_channel_%: private SHIFT_SDC_FILE = $(CHANNEL_SHIFT_SDC)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private DESIGN = kamnik_dma
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private SETTINGS = $(TOP_SETTINGS)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private SDC_FILE = $(TOP_SDC)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)
$(HANDOFF_SDC_DIR)/kamnik_dma_%: export PARTITION_SLOW_LIB := $(PARTITION_SLOW_LIB)

HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl $(SCENE_COMMON) flow/top_open_scenes.tcl $(wildcard $(PNR_HOOK_DIR)/*.tcl)
.SECONDARY: $(foreach level,kamnik_channel kamnik_dma,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).stamp))
$(HANDOFF_SDC_DIR)/kamnik_channel_%.stamp: $(CHANNEL)/12_final.odb FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS) $(SETTINGS) $(GRADE_BASE_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE) $<,$(SCENE_VALUES))
$(HANDOFF_SDC_DIR)/kamnik_channel_%.sdc: $(HANDOFF_SDC_DIR)/kamnik_channel_%.stamp
	$(call pnr_stage,handoff_sdc,$(CHANNEL)/12_final.odb,$@)
$(HANDOFF_SDC_DIR)/kamnik_dma_%.stamp: $(TOP_LAYOUT)/12_final.odb FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS) $(SETTINGS) $(GRADE_BASE_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE) $(PARTITION_SLOW_LIB) $<,$(SCENE_VALUES))
$(HANDOFF_SDC_DIR)/kamnik_dma_%.sdc: $(HANDOFF_SDC_DIR)/kamnik_dma_%.stamp
	$(call pnr_stage,handoff_sdc,$(TOP_LAYOUT)/12_final.odb,$@)

# Top views for the die
# As for the partition: each Liberty view in a session of its own, from the constraints without the
# driving cells, with the partitions' view of the same corner.
$(TOP_VIEWS)/%: private DESIGN = kamnik_dma
$(TOP_VIEWS)/%: private SETTINGS = $(TOP_SETTINGS)
$(TOP_VIEWS)/%: private SDC_FILE = $(TOP_VIEWS_SDC)
$(TOP_VIEWS)/%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(TOP_VIEWS)/%: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(TOP_VIEWS)/%: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)
$(TOP_VIEWS)/%: export PARTITION_SLOW_LIB := $(PARTITION_SLOW_LIB)
$(TOP_VIEWS)/%: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(TOP_VIEWS)/kamnik_dma_ss.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_ss.lib
$(TOP_VIEWS)/kamnik_dma_tt.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_tt.lib
$(TOP_VIEWS)/kamnik_dma_tt.%: private SLOW_LIB_FILES = $(TYPICAL_LIB_FILES)
$(TOP_VIEWS)/kamnik_dma_ff.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_ff.lib
$(TOP_VIEWS)/kamnik_dma_ff.%: private SLOW_LIB_FILES = $(FAST_LIB_FILES)

$(TOP_VIEWS_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

TOP_VIEW_INPUTS = flow/top_views.tcl $(TOP_SCENE_INPUTS) $(TOP_VIEWS_SDC) $(TOP_LAYOUT)/12_final.odb
.SECONDARY: $(TOP_VIEWS)/kamnik_dma_lef.stamp $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/kamnik_dma_$(corner).stamp)
$(TOP_VIEWS)/kamnik_dma_lef.stamp: $(TOP_VIEWS_SDC) $(TOP_LAYOUT)/12_final.odb FORCE
	$(call stamp,$(TOP_VIEW_INPUTS),$(SCENE_VALUES))
$(TOP_VIEWS)/kamnik_dma_%.stamp: $(TOP_VIEWS_SDC) $(TOP_LAYOUT)/12_final.odb $(VIEWS)/kamnik_channel_%.lib FORCE
	$(call stamp,$(TOP_VIEW_INPUTS) $(PARTITION_VIEW_LIB),$(SCENE_VALUES) $(SLOW_LIB_FILES))
$(TOP_VIEWS)/kamnik_dma.lef: $(TOP_VIEWS)/kamnik_dma_lef.stamp
	$(call pnr_stage,top_views,$(TOP_LAYOUT)/12_final.odb,$@)
$(TOP_VIEWS)/kamnik_dma_%.lib: $(TOP_VIEWS)/kamnik_dma_%.stamp
	$(call pnr_stage,top_views,$(TOP_LAYOUT)/12_final.odb,$@)

# Gathered views
# handoff_level(level, GDS, LEF, Liberty folder, DEF)
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).lef: $(3)
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.lib: $(4)/$(1)_%.lib
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(FLAT)/$(1)/12_final.v
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1).spef: $(FLAT)/$(1)/12_final.spef
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_SDC_DIR)/$(1)_%.sdc
	@mkdir -p $$(dir $$@) && cp $$< $$@
$(HANDOFF)/$(1)/$(1)_pins.csv: $(5) scripts/pin_order.py
	@mkdir -p $$(dir $$@)
	python3 scripts/pin_order.py --def $$< --out $$@
HANDOFF_FILES += $(foreach name,$(1).gds $(1).lef $(1).v $(1).spef $(1)_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc), \
  $(HANDOFF)/$(1)/$(name))
endef

$(eval $(call handoff_level,kamnik_channel,$(CHANNEL)/12_final.gds,$(VIEWS)/kamnik_channel.lef,$(VIEWS),$(CHANNEL)/12_final.def))
$(eval $(call handoff_level,kamnik_dma,$(TOP_LAYOUT)/12_final.gds,$(TOP_VIEWS)/kamnik_dma.lef,$(TOP_VIEWS),$(TOP_LAYOUT)/12_final.def))

.SECONDARY: $(foreach level,kamnik_channel kamnik_dma,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc)) \
  $(TOP_VIEWS)/kamnik_dma.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/kamnik_dma_$(corner).lib)
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS

.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS
	@cat $<
