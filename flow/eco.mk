# Bank-group exclusion revision: the RTL and test patches in eco/ applied to a copy of the sources,
# synthesis of the patched top, and a scripted ECO on the base's routed top database

ECO ?= build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE_SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*/*.sv))

# Patched sources
$(ECO_SRC)/sources.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_BASE_SOURCES),$(ECO_PATCHES) $(ECO_BASE_SOURCES))

$(ECO_SRC)/patched: $(ECO_SRC)/sources.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# Synthesis of the patched top, with the base's script and constraints
# The test patch feeds no synthesis, so a bench change leaves the netlist and the ECO as they are.
ECO_RTL_PATCH = eco/exclusion_rtl.patch
ECO_TOP_RTL = $$(ls $(ECO_SRC)/rtl/top/*.sv $(ECO_SRC)/rtl/common/*.sv)
$(ECO)/1_synth.stamp: $(ECO_SRC)/patched $(PARTITION_PREREQUISITES) FORCE
	$(call stamp,tools/synthesize.tcl $(ECO_RTL_PATCH) $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES), \
	  $(SYNTH_VERSION) $(SYNTH_EFFORT) $(NUM_CORES) $(SLOW_LIB_FILES) $(SYNTH_DONT_USE_CELLS))
$(ECO)/1_synth.v: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(ECO)/1_synth.v: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)
$(ECO)/1_synth.v: $(ECO)/1_synth.stamp
	$(call synthesize,$@,kamnik_dma,$(ECO_TOP_RTL),$(TOP_SDC))

.PHONY: eco-synth
eco-synth: $(ECO)/1_synth.v

# Cones of the new registers, from the patched netlist
$(ECO)/eco_cones.tcl: $(ECO)/1_synth.v scripts/eco_cones.py flow/kamnik_dma_eco_settings.tcl
	python3 scripts/eco_cones.py --netlist $< --registers 'u_exclusion.*' --out $@

# The ECO on the base's routed top, its GDS, pictures and final timing
ECO_SETTINGS = flow/kamnik_dma_eco_settings.tcl
$(ECO)/%: private DESIGN = kamnik_dma
$(ECO)/%: private SETTINGS = $(TOP_SETTINGS)
$(ECO)/%: private SDC_FILE = $(TOP_SDC)
$(ECO)/%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(ECO)/%: private MACRO_LEF_FILES = $(TOP_MACRO_LEF_FILES)
$(ECO)/%: private MACRO_LIB_FILES = $(TOP_MACRO_LIB_FILES)
$(ECO)/%: export PARTITION_SLOW_LIB := $(PARTITION_SLOW_LIB)
$(ECO)/%: export PARTITION_FAST_LIB := $(PARTITION_FAST_LIB)
$(ECO)/%: export ECO_SETTINGS := $(ECO_SETTINGS)
$(ECO)/%: export ECO_CONES := $(ECO)/eco_cones.tcl
$(ECO)/%: export ECO_BASE_SCAN := $(TOP_LAYOUT)/7_global_scan.txt

$(ECO)/12_final.stamp: $(TOP_LAYOUT)/12_final.odb $(ECO)/eco_cones.tcl FORCE
	$(call stamp,flow/eco.tcl $(ECO_SETTINGS) $(ECO)/eco_cones.tcl $(TOP_LAYOUT)/7_global_scan.txt $(TOP_SCENE_INPUTS) $<,$(SCENE_VALUES))
$(ECO)/12_final.odb: $(ECO)/12_final.stamp
	$(call pnr_stage,eco,$(TOP_LAYOUT)/12_final.odb,$@,$(ECO)/12_final.def)
$(ECO)/12_final.def: $(ECO)/12_final.odb

# Final timing of the revision as sign-off reads it
$(eval $(call final_timing,$(ECO),kamnik_dma,$(TOP_MACRO_LEF_FILES),top_final_macro_libs))

# GDS and pictures of the revision, as of the base's top
$(ECO)/12_final.gds: $(ECO)/12_final.def $(ECO)/12_final.odb flow/merge_gds.py
	env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$< GDS_FILES="$(TOP_GDS_CELLS)" \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" TOP_CELL=kamnik_dma \
	  EMPTY_CELLS="$(TOP_EMPTY_CELLS)" GDS_FILE=$@ \
	  klayout -zz -r flow/merge_gds.py > $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; rm -f $@; exit 1; }

$(ECO)/12_final_cells.png: $(ECO)/12_final.def $(ECO)/12_final.odb flow/top_images.tcl
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_PREFIX=$(ECO)/12_final \
	  openroad -gui -no_init flow/top_images.tcl > $(ECO)/12_final_images.log 2>&1 \
	  || { tail -20 $(ECO)/12_final_images.log; exit 1; }

.PHONY: eco-final eco-final-timing
eco-final: $(ECO)/12_final.def $(ECO)/12_final.gds $(ECO)/12_final_cells.png $(ECO)/12_final_eco.png \
  $(ECO)/12_final_timing.txt
eco-final-timing: $(ECO)/12_final_timing.txt
	@cat $<

$(ECO)/12_final_eco.png: $(ECO)/12_final.def $(ECO)/12_final.odb flow/eco_images.tcl
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_FILE=$@ openroad -gui -no_init flow/eco_images.tcl > $(ECO)/12_final_eco_image.log 2>&1 \
	  || { tail -20 $(ECO)/12_final_eco_image.log; exit 1; }

# Own checks of the revision
# The base's own checks on the revision's top (flat timing with the issue loop, skew, scan shift
# through the chain table that the ECO wrote, four-state reset on the patched RTL and the netlist,
# floorplan, SLVT share, summed drop), its pin order against the base's, and the cells added and
# moved in all, from sign-off's [frozen] figures.
ECO_SIGNOFF_REPORT = build/signoff/kamnik_dma_eco/report.json
ECO_OWN_VARS = FLAT=$(ECO)/flat FLAT_TOP_DB=$(ECO)/12_final.odb OWN_TOP_DEF=$(ECO)/12_final.def \
  SCAN_RUN=$(ECO)/scan RESET_RUN=$(ECO)/reset SCAN_TOP_STITCH=$(ECO)/12_final_scan.txt \
  RESET_TOP_LIST=$(ECO)/reset_check_dma.f \
  SIGNOFF_REPORTS="build/signoff/kamnik_channel/report.json $(ECO_SIGNOFF_REPORT)"

$(ECO)/reset_check_dma.f: tests/signoff/reset_check_dma.f $(ECO_SRC)/patched
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $< > $@
	ls $(ECO_SRC)/rtl/top/*.sv | grep -v -F -f $@ >> $@

.PHONY: eco-own-checks eco-pin-order eco-cells
eco-own-checks: $(ECO)/reset_check_dma.f
	status=0; \
	$(MAKE) -k own-checks $(ECO_OWN_VARS) || status=1; \
	$(MAKE) eco-pin-order || status=1; \
	$(MAKE) eco-cells || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	exit $$status

eco-pin-order: $(ECO)/12_final.def scripts/pin_order.py
	python3 scripts/pin_order.py --def $(TOP_LAYOUT)/12_final.def --out $(ECO)/base_pins.csv
	python3 scripts/pin_order.py --def $(ECO)/12_final.def --out $(ECO)/kamnik_dma_eco_pins.csv
	cmp $(ECO)/base_pins.csv $(ECO)/kamnik_dma_eco_pins.csv
	@echo "pin order: the revision's pins equal the base's on every edge"

eco-cells:
	python3 scripts/check_eco_cells.py $(ECO_SIGNOFF_REPORT) --limit 300

# Hand-off views of the revision, under build/handoff/kamnik_dma_eco beside the base's
# As for the base: the LEF and each corner's Liberty view in a session of its own, the constraints
# by mode as applied, and the netlist and parasitics that the revision's flat check reads.
ECO_VIEWS = $(ECO)/views
ECO_HANDOFF = $(HANDOFF)/kamnik_dma_eco
$(ECO_VIEWS)/%: private SDC_FILE = $(TOP_VIEWS_SDC)
$(ECO_VIEWS)/kamnik_dma_ss.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_ss.lib
$(ECO_VIEWS)/kamnik_dma_tt.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_tt.lib
$(ECO_VIEWS)/kamnik_dma_tt.%: private SLOW_LIB_FILES = $(TYPICAL_LIB_FILES)
$(ECO_VIEWS)/kamnik_dma_ff.%: export PARTITION_VIEW_LIB = $(VIEWS)/kamnik_channel_ff.lib
$(ECO_VIEWS)/kamnik_dma_ff.%: private SLOW_LIB_FILES = $(FAST_LIB_FILES)

ECO_VIEW_INPUTS = flow/top_views.tcl $(TOP_SCENE_INPUTS) $(TOP_VIEWS_SDC) $(ECO)/12_final.odb
.SECONDARY: $(ECO_VIEWS)/kamnik_dma_lef.stamp $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/kamnik_dma_$(corner).stamp) \
  $(ECO_VIEWS)/kamnik_dma.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/kamnik_dma_$(corner).lib)
$(ECO_VIEWS)/kamnik_dma_lef.stamp: $(TOP_VIEWS_SDC) $(ECO)/12_final.odb FORCE
	$(call stamp,$(ECO_VIEW_INPUTS),$(SCENE_VALUES))
$(ECO_VIEWS)/kamnik_dma_%.stamp: $(TOP_VIEWS_SDC) $(ECO)/12_final.odb $(VIEWS)/kamnik_channel_%.lib FORCE
	$(call stamp,$(ECO_VIEW_INPUTS) $(PARTITION_VIEW_LIB),$(SCENE_VALUES) $(SLOW_LIB_FILES))
$(ECO_VIEWS)/kamnik_dma.lef: $(ECO_VIEWS)/kamnik_dma_lef.stamp
	$(call pnr_stage,top_views,$(ECO)/12_final.odb,$@)
$(ECO_VIEWS)/kamnik_dma_%.lib: $(ECO_VIEWS)/kamnik_dma_%.stamp
	$(call pnr_stage,top_views,$(ECO)/12_final.odb,$@)

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(ECO)/handoff_sdc/kamnik_dma_$(mode).stamp $(ECO)/handoff_sdc/kamnik_dma_$(mode).sdc)
$(ECO)/handoff_sdc/kamnik_dma_%.stamp: $(ECO)/12_final.odb FORCE
	$(call stamp,$(HANDOFF_SDC_INPUTS) $(TOP_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(PARTITION_SLOW_LIB) $<,$(SCENE_VALUES))
$(ECO)/handoff_sdc/kamnik_dma_%.sdc: $(ECO)/handoff_sdc/kamnik_dma_%.stamp
	$(call pnr_stage,handoff_sdc,$(ECO)/12_final.odb,$@)

# The flat check's netlist and parasitics of the revision, by the own checks' rules under its folder
ifneq ($(FLAT),$(ECO)/flat)
$(ECO)/flat/kamnik_dma/12_final.v $(ECO)/flat/kamnik_dma/12_final.spef: $(ECO)/12_final.odb
	$(MAKE) $@ FLAT=$(ECO)/flat FLAT_TOP_DB=$(ECO)/12_final.odb
endif

ECO_HANDOFF_FILES = $(foreach name,kamnik_dma.gds kamnik_dma.lef kamnik_dma.v kamnik_dma.spef kamnik_dma_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),kamnik_dma_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),kamnik_dma_$(mode).sdc), \
  $(ECO_HANDOFF)/$(name))
$(ECO_HANDOFF)/kamnik_dma.gds: $(ECO)/12_final.gds
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma.lef: $(ECO_VIEWS)/kamnik_dma.lef
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma_%.lib: $(ECO_VIEWS)/kamnik_dma_%.lib
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma.v: $(ECO)/flat/kamnik_dma/12_final.v
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma.spef: $(ECO)/flat/kamnik_dma/12_final.spef
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma_%.sdc: $(ECO)/handoff_sdc/kamnik_dma_%.sdc
	@mkdir -p $(dir $@) && cp $< $@
$(ECO_HANDOFF)/kamnik_dma_pins.csv: $(ECO)/12_final.def scripts/pin_order.py
	@mkdir -p $(dir $@)
	python3 scripts/pin_order.py --def $< --out $@
$(ECO_HANDOFF)/SHA256SUMS: $(ECO_HANDOFF_FILES)
	cd $(ECO_HANDOFF) && sha256sum $(patsubst $(ECO_HANDOFF)/%,%,$^) > SHA256SUMS

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF)/SHA256SUMS
	@cat $<
ifeq ($(GRADE),)
handoff: $(ECO_HANDOFF)/SHA256SUMS
endif
