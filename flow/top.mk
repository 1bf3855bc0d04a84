# Top (kamnik_dma): the partition's views, then the top from synthesis to the routed GDS

TOP_LAYOUT ?= build/top_layout$(G)
ABSTRACT ?= build/channel_abstract$(G)
# The partition's latest saved database, for now its detailed placement
CHANNEL_DB ?= $(CHANNEL)/8_placed.odb

TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
TOP_SDC = constraints/$(TOP_LEVEL)_func.sdc
TOP_SETTINGS = flow/$(TOP_LEVEL)_settings.tcl
# The settings files that a top stage reads: the grade's sources the base's
TOP_SETTINGS_FILES = flow/kamnik_dma_settings.tcl $(if $(GRADE),$(TOP_SETTINGS))

# Partition abstract
# The timing views come from the partition's constraints without the driving cells, which the view
# writer would otherwise count into every arc. Each corner is written in a session of its own with
# only that corner's cells loaded.
ABSTRACT_SDC = $(ABSTRACT)/kamnik_channel_views.sdc
ABSTRACT_LEF = $(ABSTRACT)/kamnik_channel.lef
ABSTRACT_SLOW_LIB = $(ABSTRACT)/kamnik_channel_ss.lib
ABSTRACT_FAST_LIB = $(ABSTRACT)/kamnik_channel_ff.lib

$(ABSTRACT)/%: private DESIGN = kamnik_channel
$(ABSTRACT)/%: private SETTINGS = $(CHANNEL_SETTINGS)
$(ABSTRACT)/%: private SDC_FILE = $(ABSTRACT_SDC)
# A stage session reads the slow libraries, so the fast view swaps the fast ones in for them.
$(ABSTRACT_FAST_LIB) $(ABSTRACT)/kamnik_channel_ff.stamp: private SLOW_LIB_FILES = $(FAST_LIB_FILES)

$(ABSTRACT_SDC): $(CHANNEL_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

ABSTRACT_INPUTS = flow/abstract.tcl $(LAYOUT_COMMON) $(CHANNEL_SETTINGS_FILES) $(ABSTRACT_SDC) \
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

# Partition views for the top
# By default the top reads the views and GDS that the partition flow writes from its routed database
# (make channel-views channel-final). They are hashed into the top's stamps but are no make
# prerequisites, so a top run never starts the partition's stages; a missing view stops the first
# stage that reads it.
# PARTITION_VIEWS = abstract lets the top start from the early abstract before the partition is routed.
PARTITION_VIEWS ?= final
ifeq ($(PARTITION_VIEWS),abstract)
PARTITION_LEF = $(ABSTRACT_LEF)
PARTITION_SLOW_LIB = $(ABSTRACT_SLOW_LIB)
PARTITION_FAST_LIB = $(ABSTRACT_FAST_LIB)
PARTITION_GDS =
PARTITION_PREREQUISITES = $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB)
else ifeq ($(PARTITION_VIEWS),final)
PARTITION_LEF = $(VIEWS)/kamnik_channel.lef
PARTITION_SLOW_LIB = $(VIEWS)/kamnik_channel_ss.lib
PARTITION_FAST_LIB = $(VIEWS)/kamnik_channel_ff.lib
PARTITION_GDS = $(CHANNEL)/12_final.gds
PARTITION_PREREQUISITES =
else
$(error PARTITION_VIEWS is final or abstract, not $(PARTITION_VIEWS))
endif

# Top views
# The partition and the top's two SRAMs are black boxes, known by their LEF and slow Liberty.
TOP_SRAM_LEF_FILES = $(KIT_LEF_DIR)/fakeram_256x64.lef $(KIT_LEF_DIR)/fakeregfile_32x46.lef
TOP_SRAM_LIB_FILES = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_32x46.lib
TOP_MACRO_LEF_FILES = $(TOP_SRAM_LEF_FILES) $(PARTITION_LEF)
TOP_MACRO_LIB_FILES = $(TOP_SRAM_LIB_FILES) $(PARTITION_SLOW_LIB)

$(TOP_LAYOUT)/%: private DESIGN = kamnik_dma
$(TOP_LAYOUT)/%: private SETTINGS = $(TOP_SETTINGS)
$(TOP_LAYOUT)/%: private SDC_FILE = $(TOP_SDC)
$(TOP_LAYOUT)/%: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(TOP_LAYOUT)/%: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)

TOP_LAYOUT_INPUTS = $(LAYOUT_COMMON) $(TOP_SETTINGS_FILES) $(TOP_SDC) $(wildcard $(PNR_HOOK_DIR)/*.tcl) \
  $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES)

# Synthesis
$(TOP_LAYOUT)/1_synth.stamp: $(PARTITION_PREREQUISITES) FORCE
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
$(eval $(call top_stage,4_pins,top_pins,$(TOP_LAYOUT)/3_macros.odb,$(GRADE_PIN_FILES)))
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

# From the clock tree on, every stage times both modes at the slow and the fast corner, each corner
# with the partition's own Liberty view.
TOP_SHIFT_SDC = constraints/$(TOP_LEVEL)_shift.sdc
$(TOP_LAYOUT)/%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(TOP_LAYOUT)/%: export PARTITION_SLOW_LIB := $(PARTITION_SLOW_LIB)
$(TOP_LAYOUT)/%: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)

TOP_SCENE_INPUTS = flow/top_open_scenes.tcl flow/top_summary.tcl $(SCENE_COMMON) $(TOP_SETTINGS_FILES) $(TOP_SDC) \
  $(TOP_SHIFT_SDC) $(wildcard $(PNR_HOOK_DIR)/*.tcl) $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES) $(PARTITION_FAST_LIB)

# top_scene_stage(stage, script, input odb[, def]): as top_stage, for the stages that time every scene
define top_scene_stage
$(TOP_LAYOUT)/$(1).stamp: $(3) FORCE
	$$(call stamp,flow/$(2).tcl $$(TOP_SCENE_INPUTS) $(3),$$(SCENE_VALUES))
$(TOP_LAYOUT)/$(1).odb: $(TOP_LAYOUT)/$(1).stamp
	$$(call pnr_stage,$(2),$(3),$$@,$(4))
endef

# Clock tree, global route, detailed route, fill
$(eval $(call top_scene_stage,9_cts,top_clock_tree,$(TOP_LAYOUT)/8_placed.odb))
$(eval $(call top_scene_stage,10_grt,top_global_route,$(TOP_LAYOUT)/9_cts.odb))
$(eval $(call top_scene_stage,11_route,top_detail_route,$(TOP_LAYOUT)/10_grt.odb))
$(eval $(call top_scene_stage,12_final,top_finish,$(TOP_LAYOUT)/11_route.odb,$(TOP_LAYOUT)/12_final.def))
$(TOP_LAYOUT)/12_final.def: $(TOP_LAYOUT)/12_final.odb

# GDS: the routed DEF with the partition's GDS and the cells' layouts merged in. The top's SRAMs
# have no layout in the platform, and neither has the partition's staging SRAM, so those cells stay
# empty and signoff takes them as black boxes by their LEF.
TOP_GDS_CELLS = $(PARTITION_GDS) $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# The partition's SRAM is the platform's macro list, read before the top's stages override it.
CHANNEL_SRAM_LEF_FILES := $(MACRO_LEF_FILES)
TOP_EMPTY_CELLS = $(notdir $(basename $(TOP_SRAM_LEF_FILES) $(CHANNEL_SRAM_LEF_FILES)))
# The DEF has no recipe of its own, so both depend on the database too, which tells make of a new DEF.
$(TOP_LAYOUT)/12_final.gds: $(TOP_LAYOUT)/12_final.def $(TOP_LAYOUT)/12_final.odb flow/merge_gds.py
	env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$< GDS_FILES="$(TOP_GDS_CELLS)" \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" TOP_CELL=kamnik_dma \
	  EMPTY_CELLS="$(TOP_EMPTY_CELLS)" GDS_FILE=$@ \
	  klayout -zz -r flow/merge_gds.py > $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; rm -f $@; exit 1; }

# Pictures of the routed top, drawn by OpenROAD from the DEF
$(TOP_LAYOUT)/12_final_cells.png: $(TOP_LAYOUT)/12_final.def $(TOP_LAYOUT)/12_final.odb flow/top_images.tcl
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_PREFIX=$(TOP_LAYOUT)/12_final \
	  openroad -gui -no_init flow/top_images.tcl > $(TOP_LAYOUT)/12_final_images.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/12_final_images.log; exit 1; }

.PHONY: top-cts top-route top-final
top-cts: $(TOP_LAYOUT)/9_cts.odb
top-route: $(TOP_LAYOUT)/11_route.odb
top-final: $(TOP_LAYOUT)/12_final.def $(TOP_LAYOUT)/12_final.gds $(TOP_LAYOUT)/12_final_cells.png $(TOP_LAYOUT)/12_final_timing.txt

# Pin lists of the base's routed levels, which the grade's pins stages read
.PHONY: pin-lists
pin-lists: $(TOP_LAYOUT)/12_final.def $(CHANNEL)/12_final.def scripts/pin_shapes.py
	@test -z "$(GRADE)" || { echo "pin-lists are written from the base"; exit 1; }
	python3 scripts/pin_shapes.py --def $(CHANNEL)/12_final.def --out flow/kamnik_channel_pins.txt
	python3 scripts/pin_shapes.py --def $(TOP_LAYOUT)/12_final.def --out flow/kamnik_dma_pins.txt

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
	python3 scripts/check_top_floorplan.py --def $< --settings $(TOP_SETTINGS_FILES) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)

# Pictures of the placed top, drawn by OpenROAD from the DEF (its display settings need the GUI, offscreen)
top-images: $(TOP_LAYOUT)/8_placed.def
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_PREFIX=$(TOP_LAYOUT)/8_placed \
	  openroad -gui -no_init flow/top_images.tcl > $(TOP_LAYOUT)/8_placed_images.log 2>&1 \
	  || { tail -20 $(TOP_LAYOUT)/8_placed_images.log; exit 1; }

# The same floorplan check on the routed top, whose wires must keep out of the keep-out below M6
.PHONY: top-check-final
top-check-final: $(TOP_LAYOUT)/12_final.def
	python3 scripts/check_top_floorplan.py --def $< --settings $(TOP_SETTINGS_FILES) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)
