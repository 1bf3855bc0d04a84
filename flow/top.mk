# Top (kamnik_dma): the partition's abstract, then the top from synthesis to detailed placement

TOP_LAYOUT ?= build/top_layout
ABSTRACT ?= build/channel_abstract
# The partition's latest saved database, for now its detailed placement
CHANNEL_DB ?= $(CHANNEL)/8_placed.odb

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
TOP_SDC = constraints/kamnik_dma_func.sdc
TOP_SETTINGS = flow/kamnik_dma_settings.tcl

# Partition abstract
# The timing views come from the partition's constraints without the driving cells, which the view
# writer would otherwise count into every arc. Each corner is written in a session of its own with
# only that corner's cells loaded.
ABSTRACT_SDC = $(ABSTRACT)/kamnik_channel_views.sdc
ABSTRACT_LEF = $(ABSTRACT)/kamnik_channel.lef
ABSTRACT_SLOW_LIB = $(ABSTRACT)/kamnik_channel_ss.lib
ABSTRACT_FAST_LIB = $(ABSTRACT)/kamnik_channel_ff.lib

$(ABSTRACT)/%: private DESIGN = kamnik_channel
$(ABSTRACT)/%: private SETTINGS = flow/kamnik_channel_settings.tcl
$(ABSTRACT)/%: private SDC_FILE = $(ABSTRACT_SDC)
# A stage session reads the slow libraries, so the fast view swaps the fast ones in for them.
$(ABSTRACT_FAST_LIB) $(ABSTRACT)/kamnik_channel_ff.stamp: private SLOW_LIB_FILES = $(FAST_LIB_FILES)

$(ABSTRACT_SDC): $(CHANNEL_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

ABSTRACT_INPUTS = flow/abstract.tcl $(LAYOUT_COMMON) flow/kamnik_channel_settings.tcl $(ABSTRACT_SDC) \
  $(wildcard $(PNR_HOOK_DIR)/*.tcl) $(CHANNEL_DB)

$(ABSTRACT)/kamnik_channel_lef.stamp $(ABSTRACT)/kamnik_channel_ss.stamp $(ABSTRACT)/kamnik_channel_ff.stamp: \
  $(ABSTRACT_SDC) $(CHANNEL_DB) FORCE
	$(call stamp,$(ABSTRACT_INPUTS),$(LAYOUT_VALUES))

$(ABSTRACT_LEF): $(ABSTRACT)/kamnik_channel_lef.stamp
	$(call pnr_stage,abstract,$(CHANNEL_DB),$@)
$(ABSTRACT_SLOW_LIB): $(ABSTRACT)/kamnik_channel_ss.stamp
	$(call pnr_stage,abstract,$(CHANNEL_DB),$@)
$(ABSTRACT_FAST_LIB): $(ABSTRACT)/kamnik_channel_ff.stamp
	$(call pnr_stage,abstract,$(CHANNEL_DB),$@)

.PHONY: channel-abstract
channel-abstract: $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB)

# Top views
# The partition and the top's two SRAMs are black boxes, known by their LEF and slow Liberty.
TOP_MACRO_LEF_FILES = $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeregfile_32x46.lef $(ABSTRACT_LEF)
TOP_MACRO_LIB_FILES = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib $(ABSTRACT_SLOW_LIB)

$(TOP_LAYOUT)/%: private DESIGN = kamnik_dma
$(TOP_LAYOUT)/%: private SETTINGS = $(TOP_SETTINGS)
$(TOP_LAYOUT)/%: private SDC_FILE = $(TOP_SDC)
$(TOP_LAYOUT)/%: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(TOP_LAYOUT)/%: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)

TOP_LAYOUT_INPUTS = $(LAYOUT_COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(wildcard $(PNR_HOOK_DIR)/*.tcl) \
  $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES)

# Synthesis
$(TOP_LAYOUT)/1_synth.stamp: $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) FORCE
	$(call stamp,tools/synthesize.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES), \
	  $(SYNTH_VERSION) $(SYNTH_EFFORT) $(NUM_CORES) $(SLOW_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(TOP_RTL))

$(TOP_LAYOUT)/1_synth.v: $(TOP_LAYOUT)/1_synth.stamp
	$(call synthesize,$@,kamnik_dma,$(TOP_RTL),$(TOP_SDC))

# top_stage(stage, script, input odb[, more scripts[, def]]): the stamp and database of one layout stage
define top_stage
$(TOP_LAYOUT)/$(1).stamp: $(3) FORCE
	$$(call stamp,flow/$(2).tcl $(4) $$(TOP_LAYOUT_INPUTS) $(3),$$(LAYOUT_VALUES))
$(TOP_LAYOUT)/$(1).odb: $(TOP_LAYOUT)/$(1).stamp
	$$(call pnr_stage,$(2),$(3),$$@,$(5))
endef

# Floorplan and partitions, SRAMs and taps, pins, power grid, scan flip-flops, global and detailed placement
$(eval $(call top_stage,2_floorplan,top_floorplan,$(TOP_LAYOUT)/1_synth.v))
$(eval $(call top_stage,3_macros,top_macros,$(TOP_LAYOUT)/2_floorplan.odb))
$(eval $(call top_stage,4_pins,top_pins,$(TOP_LAYOUT)/3_macros.odb))
$(eval $(call top_stage,5_grid,top_grid,$(TOP_LAYOUT)/4_pins.odb))
$(eval $(call top_stage,6_scan,scan_replace,$(TOP_LAYOUT)/5_grid.odb))
$(eval $(call top_stage,7_global,top_global_place,$(TOP_LAYOUT)/6_scan.odb,flow/top_scan_stitch.tcl))
$(eval $(call top_stage,8_placed,detail_place,$(TOP_LAYOUT)/7_global.odb,,$(TOP_LAYOUT)/8_placed.def))
$(TOP_LAYOUT)/8_placed.def: $(TOP_LAYOUT)/8_placed.odb

# Placed timing at the slow corner, with the issue loop's paths by name
$(TOP_LAYOUT)/8_placed_timing.stamp: $(TOP_LAYOUT)/8_placed.odb FORCE
	$(call stamp,flow/top_report_timing.tcl flow/report_timing.tcl $(TOP_LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(TOP_LAYOUT)/8_placed_timing.txt: $(TOP_LAYOUT)/8_placed_timing.stamp
	$(call pnr_stage,top_report_timing,$(TOP_LAYOUT)/8_placed.odb,$@)

# Supply bump list for sign-off, written by the grid stage
flow/kamnik_dma_sources.toml: $(TOP_LAYOUT)/5_grid.odb
	cp $(TOP_LAYOUT)/5_grid_sources.toml $@

.PHONY: top-synth top-floorplan top-place top-timing top-check top-sources top-images
top-synth: $(TOP_LAYOUT)/1_synth.v
top-floorplan: $(TOP_LAYOUT)/5_grid.odb
top-place: $(TOP_LAYOUT)/8_placed.def
top-timing: $(TOP_LAYOUT)/8_placed_timing.txt
	@cat $<
top-sources: flow/kamnik_dma_sources.toml

# Floorplan targets on the placed top
top-check: $(TOP_LAYOUT)/8_placed.def
	python3 scripts/check_top_floorplan.py --def $< --settings $(TOP_SETTINGS) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)

# Pictures of the placed top, drawn by OpenROAD from the DEF (its display settings need the GUI, offscreen)
top-images: $(TOP_LAYOUT)/8_placed.def
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_PREFIX=$(TOP_LAYOUT)/8_placed \
	  openroad -gui -no_init flow/top_images.tcl > $(TOP_LAYOUT)/8_placed_images.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/8_placed_images.log; exit 1; }
