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
ECO_TOP_RTL = $$(ls $(ECO_SRC)/rtl/top/*.sv $(ECO_SRC)/rtl/common/*.sv)
$(ECO)/1_synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,tools/synthesize.tcl $(ECO_SRC)/patched $(TOP_SDC) $(TOP_MACRO_LEF_FILES) $(TOP_MACRO_LIB_FILES), \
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

$(ECO)/12_final.stamp: $(TOP_LAYOUT)/12_final.odb $(ECO)/eco_cones.tcl FORCE
	$(call stamp,flow/eco.tcl $(ECO_SETTINGS) $(ECO)/eco_cones.tcl $(TOP_SCENE_INPUTS) $<,$(SCENE_VALUES))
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
eco-final: $(ECO)/12_final.def $(ECO)/12_final.gds $(ECO)/12_final_cells.png $(ECO)/12_final_timing.txt
eco-final-timing: $(ECO)/12_final_timing.txt
	@cat $<
