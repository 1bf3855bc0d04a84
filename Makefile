# Kamnik-DMA build
#
# Each layout stage reads the database of the stage before and writes its own under build/.
# A stage runs again when the content of its inputs changes (scripts, settings, constraints,
# the previous database and the tool versions), not when only their dates do.

NUM_CORES ?= 8

include flow/platform.mk
include tools/synthesis.mk
include tools/pnr.mk
include tools/unit_sim.mk

.DEFAULT_GOAL := all
.PHONY: all
all: channel-check

.DELETE_ON_ERROR:
.PHONY: FORCE

# stamp(inputs, values): a hash of the input files and of the values, rewritten only when it changes
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Pseudo-channel partition
CHANNEL ?= build/channel
CHANNEL_RTL ?= $(sort $(wildcard rtl/channel/*.sv rtl/common/*.sv))
CHANNEL_SDC = constraints/kamnik_channel_func.sdc

channel-%: DESIGN = kamnik_channel
$(CHANNEL)/%: DESIGN = kamnik_channel
$(CHANNEL)/%: SETTINGS = flow/kamnik_channel_settings.tcl
$(CHANNEL)/%: SDC_FILE = $(CHANNEL_SDC)

LAYOUT_COMMON = flow/open.tcl flow/save.tcl
LAYOUT_VALUES = $(PNR_VERSION) $(NUM_CORES) $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
  $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(RC_FILE) $(TRACKS_FILE) $(PNR_DONT_USE_CELLS)
LAYOUT_INPUTS = $(LAYOUT_COMMON) $(SETTINGS) $(SDC_FILE) $(wildcard $(PNR_HOOK_DIR)/*.tcl)

# Synthesis
$(CHANNEL)/1_synth.stamp: FORCE
	$(call stamp,tools/synthesize.tcl $(CHANNEL_RTL) $(CHANNEL_SDC),$(SYNTH_VERSION) $(SYNTH_EFFORT) \
	  $(NUM_CORES) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(CHANNEL_RTL))

$(CHANNEL)/1_synth.v: $(CHANNEL)/1_synth.stamp
	$(call synthesize,$@,kamnik_channel,$(CHANNEL_RTL),$(CHANNEL_SDC))

# Floorplan, macros and taps, pins, power grid, scan flip-flops, global and detailed placement
$(CHANNEL)/2_floorplan.stamp: $(CHANNEL)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/2_floorplan.stamp
	$(call pnr_stage,floorplan,$(CHANNEL)/1_synth.v,$@)

$(CHANNEL)/3_macros.stamp: $(CHANNEL)/2_floorplan.odb FORCE
	$(call stamp,flow/macros.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/3_macros.odb: $(CHANNEL)/3_macros.stamp
	$(call pnr_stage,macros,$(CHANNEL)/2_floorplan.odb,$@)

$(CHANNEL)/4_pins.stamp: $(CHANNEL)/3_macros.odb FORCE
	$(call stamp,flow/pins.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/4_pins.odb: $(CHANNEL)/4_pins.stamp
	$(call pnr_stage,pins,$(CHANNEL)/3_macros.odb,$@)

$(CHANNEL)/5_grid.stamp: $(CHANNEL)/4_pins.odb FORCE
	$(call stamp,flow/grid.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/5_grid.odb: $(CHANNEL)/5_grid.stamp
	$(call pnr_stage,grid,$(CHANNEL)/4_pins.odb,$@)

$(CHANNEL)/6_scan.stamp: $(CHANNEL)/5_grid.odb FORCE
	$(call stamp,flow/scan_replace.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/6_scan.odb: $(CHANNEL)/6_scan.stamp
	$(call pnr_stage,scan_replace,$(CHANNEL)/5_grid.odb,$@)

$(CHANNEL)/7_global.stamp: $(CHANNEL)/6_scan.odb FORCE
	$(call stamp,flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/7_global.odb: $(CHANNEL)/7_global.stamp
	$(call pnr_stage,global_place,$(CHANNEL)/6_scan.odb,$@)

$(CHANNEL)/8_placed.stamp: $(CHANNEL)/7_global.odb FORCE
	$(call stamp,flow/detail_place.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/8_placed.odb: $(CHANNEL)/8_placed.stamp
	$(call pnr_stage,detail_place,$(CHANNEL)/7_global.odb,$@,$(CHANNEL)/8_placed.def)
$(CHANNEL)/8_placed.def: $(CHANNEL)/8_placed.odb

# Placed timing at the slow corner
$(CHANNEL)/8_placed_timing.stamp: $(CHANNEL)/8_placed.odb FORCE
	$(call stamp,flow/report_timing.tcl $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
$(CHANNEL)/8_placed_timing.txt: $(CHANNEL)/8_placed_timing.stamp
	$(call pnr_stage,report_timing,$(CHANNEL)/8_placed.odb,$@)

.PHONY: channel-synth channel-floorplan channel-place channel-timing channel-check channel-early
channel-synth: $(CHANNEL)/1_synth.v
channel-floorplan: $(CHANNEL)/5_grid.odb
channel-place: $(CHANNEL)/8_placed.def
channel-timing: $(CHANNEL)/8_placed_timing.txt
	@cat $<

# Floorplan, pin, macro and scan targets on the placed partition
channel-check: $(CHANNEL)/8_placed.def
	python3 scripts/check_floorplan.py --def $< --settings flow/kamnik_channel_settings.tcl \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES)

# Constraints and taps before routing
channel-early: $(CHANNEL)/8_placed.def
	signoff run signoff/kamnik_channel.toml --early $<
include flow/top.mk
