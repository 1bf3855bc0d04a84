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

# Speed grade
# GRADE=1ghz builds the 1 GHz grade of the same RTL: its own constraints, settings, build folders and
# sign-off configurations, named with the suffix _1ghz, through the base's layout scripts. The
# grade's settings file reads the base's and then sets what differs.
GRADE ?=
GRADES = 1ghz
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES), or empty for the base, not $(GRADE))
endif
endif
G = $(if $(GRADE),_$(GRADE))
# The grade keeps the kit's ICGx*DC clock gates (ICGx2p67DC to ICGx8DC) out: their enable setup is
# about 72 ps at SS against about 40 ps for ICGx1 to ICGx5 (SLVT, 40 ps slews), and the gating
# checks behind the SIMD inputs were the partition's worst paths at 1.0 ns (doc/grade_1ghz.rst).
GRADE_DONT_USE_CELLS = $(if $(GRADE),ICGx*DC_ASAP7*)
DONT_USE_CELLS += $(GRADE_DONT_USE_CELLS)
# The grade's reset check runs at its clock, with rst_n low for its minimum of 80 cycles (four wrck
# cycles, as 64 are at 1.25 ns)
RESET_ARGS ?= $(if $(GRADE),+clk_period_ns=1.0 +reset_cycles=80)
# The grade's pins stages read fixed pins from the committed lists flow/kamnik_*_pins.txt, which hold
# release 1.0's pins (partition route 8, top route 12); make pin-lists writes such lists from the
# base's routed DEFs, now routes 9 and 13. A stage's own list is named by its settings (fixed_pins).
GRADE_PIN_FILES = $(if $(GRADE),flow/fixed_pins.tcl flow/kamnik_channel_pins.txt flow/kamnik_dma_pins.txt)
# Sign-off level names
CHANNEL_LEVEL = kamnik_channel$(G)
TOP_LEVEL = kamnik_dma$(G)

# Pseudo-channel partition
CHANNEL ?= build/channel$(G)
CHANNEL_RTL ?= $(sort $(wildcard rtl/channel/*.sv rtl/common/*.sv))
CHANNEL_SDC = constraints/$(CHANNEL_LEVEL)_func.sdc
CHANNEL_SETTINGS = flow/$(CHANNEL_LEVEL)_settings.tcl
# The settings files that a stage reads: the grade's sources the base's
CHANNEL_SETTINGS_FILES = flow/kamnik_channel_settings.tcl $(if $(GRADE),$(CHANNEL_SETTINGS))
# In a stage of the grade, the base's settings file that the stage's own settings read
GRADE_BASE_SETTINGS = $(if $(GRADE),$(subst $(G)_settings,_settings,$(SETTINGS)))

channel-%: DESIGN = kamnik_channel
$(CHANNEL)/%: DESIGN = kamnik_channel
$(CHANNEL)/%: SETTINGS = $(CHANNEL_SETTINGS)
$(CHANNEL)/%: SDC_FILE = $(CHANNEL_SDC)

LAYOUT_COMMON = flow/open.tcl flow/save.tcl
LAYOUT_VALUES = $(PNR_VERSION) $(NUM_CORES) $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
  $(SLOW_LIB_FILES) $(MACRO_LIB_FILES) $(RC_FILE) $(TRACKS_FILE) $(PNR_DONT_USE_CELLS)
LAYOUT_INPUTS = $(LAYOUT_COMMON) $(SETTINGS) $(GRADE_BASE_SETTINGS) $(SDC_FILE) $(wildcard $(PNR_HOOK_DIR)/*.tcl)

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
	$(call stamp,flow/pins.tcl $(GRADE_PIN_FILES) $(LAYOUT_INPUTS) $<,$(LAYOUT_VALUES))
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

# From the clock tree on, every stage times both modes at the slow and the fast corner.
CHANNEL_SHIFT_SDC = constraints/$(CHANNEL_LEVEL)_shift.sdc
RCX_FILE = $(PLATFORM_DIR)/rcx_patterns.rules
$(CHANNEL)/%: SHIFT_SDC_FILE = $(CHANNEL_SHIFT_SDC)

SCENE_COMMON = flow/open_scenes.tcl flow/stage_summary.tcl flow/save.tcl
SCENE_INPUTS = $(SCENE_COMMON) $(SETTINGS) $(GRADE_BASE_SETTINGS) $(SDC_FILE) $(CHANNEL_SHIFT_SDC) $(wildcard $(PNR_HOOK_DIR)/*.tcl)
SCENE_VALUES = $(LAYOUT_VALUES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES) $(RCX_FILE)

# Clock tree, global route, detailed route, fill
$(CHANNEL)/9_cts.stamp: $(CHANNEL)/8_placed.odb FORCE
	$(call stamp,flow/clock_tree.tcl $(SCENE_INPUTS) $<,$(SCENE_VALUES))
$(CHANNEL)/9_cts.odb: $(CHANNEL)/9_cts.stamp
	$(call pnr_stage,clock_tree,$(CHANNEL)/8_placed.odb,$@)

$(CHANNEL)/10_grt.stamp: $(CHANNEL)/9_cts.odb FORCE
	$(call stamp,flow/global_route.tcl $(SCENE_INPUTS) $<,$(SCENE_VALUES))
$(CHANNEL)/10_grt.odb: $(CHANNEL)/10_grt.stamp
	$(call pnr_stage,global_route,$(CHANNEL)/9_cts.odb,$@)

$(CHANNEL)/11_route.stamp: $(CHANNEL)/10_grt.odb FORCE
	$(call stamp,flow/detail_route.tcl $(SCENE_INPUTS) $<,$(SCENE_VALUES))
$(CHANNEL)/11_route.odb: $(CHANNEL)/11_route.stamp
	$(call pnr_stage,detail_route,$(CHANNEL)/10_grt.odb,$@)

$(CHANNEL)/12_final.stamp: $(CHANNEL)/11_route.odb FORCE
	$(call stamp,flow/finish.tcl $(SCENE_INPUTS) $<,$(SCENE_VALUES))
$(CHANNEL)/12_final.odb: $(CHANNEL)/12_final.stamp
	$(call pnr_stage,finish,$(CHANNEL)/11_route.odb,$@,$(CHANNEL)/12_final.def)
$(CHANNEL)/12_final.def: $(CHANNEL)/12_final.odb

# GDS: the routed DEF with the cells' layouts merged in. The staging SRAM has no layout in the
# platform, so its cell stays empty and signoff takes it as a black box by its LEF.
# The DEF has no recipe of its own, and make missed its change once: the database is named too.
CHANNEL_GDS_CELLS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(CHANNEL)/12_final.gds: $(CHANNEL)/12_final.def $(CHANNEL)/12_final.odb flow/merge_gds.py
	env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$< GDS_FILES="$(CHANNEL_GDS_CELLS)" \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)" TOP_CELL=kamnik_channel \
	  EMPTY_CELLS="$(notdir $(basename $(MACRO_LEF_FILES)))" GDS_FILE=$@ \
	  klayout -zz -r flow/merge_gds.py > $(basename $@)_gds.log 2>&1 || { tail -20 $(basename $@)_gds.log; rm -f $@; exit 1; }

# Pictures of the routed partition, drawn by OpenROAD from the DEF (its display settings need the GUI, offscreen)
$(CHANNEL)/12_final.png: $(CHANNEL)/12_final.def $(CHANNEL)/12_final.odb flow/channel_images.tcl
	env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) LEF_FILES="$(SC_LEF_FILES) $(MACRO_LEF_FILES)" \
	  DEF_FILE=$< IMAGE_PREFIX=$(basename $@) \
	  openroad -gui -no_init flow/channel_images.tcl > $(basename $@)_images.log 2>&1 \
	  || { tail -20 $(basename $@)_images.log; exit 1; }

# Views for the top
# The partition's LEF, and a Liberty view for each corner, each written in a session with that
# corner alone, from the constraints without the driving cells (which the writer would count into
# every arc).
VIEWS = $(CHANNEL)/views
VIEWS_SDC = $(VIEWS)/kamnik_channel_views.sdc
VIEW_CORNERS = ss ff tt
$(VIEWS)/%: private SDC_FILE = $(VIEWS_SDC)
$(VIEWS)/kamnik_channel_ff.lib $(VIEWS)/kamnik_channel_ff.stamp: private SLOW_LIB_FILES = $(FAST_LIB_FILES)
$(VIEWS)/kamnik_channel_tt.lib $(VIEWS)/kamnik_channel_tt.stamp: private SLOW_LIB_FILES = $(TYPICAL_LIB_FILES)

$(VIEWS_SDC): $(CHANNEL_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kamnik_channel_$(corner).stamp)
$(VIEWS)/kamnik_channel_%.stamp: $(VIEWS_SDC) $(CHANNEL)/12_final.odb FORCE
	$(call stamp,flow/views.tcl $(SCENE_INPUTS) $(VIEWS_SDC) $(CHANNEL)/12_final.odb,$(SCENE_VALUES) $(SLOW_LIB_FILES))
$(VIEWS)/kamnik_channel.lef: $(VIEWS)/kamnik_channel_lef.stamp
	$(call pnr_stage,views,$(CHANNEL)/12_final.odb,$@)
$(VIEWS)/kamnik_channel_%.lib: $(VIEWS)/kamnik_channel_%.stamp
	$(call pnr_stage,views,$(CHANNEL)/12_final.odb,$@)

.PHONY: channel-synth channel-floorplan channel-place channel-timing channel-check channel-early
.PHONY: channel-cts channel-route channel-final channel-views
channel-synth: $(CHANNEL)/1_synth.v
channel-floorplan: $(CHANNEL)/5_grid.odb
channel-place: $(CHANNEL)/8_placed.def
channel-timing: $(CHANNEL)/8_placed_timing.txt
	@cat $<
channel-cts: $(CHANNEL)/9_cts.odb
channel-route: $(CHANNEL)/11_route.odb
channel-final: $(CHANNEL)/12_final.def $(CHANNEL)/12_final.gds $(CHANNEL)/12_final.png $(CHANNEL)/12_final_timing.txt
channel-views: $(VIEWS)/kamnik_channel.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/kamnik_channel_$(corner).lib)

# Floorplan, pin, macro and scan targets on the placed partition
channel-check: $(CHANNEL)/8_placed.def
	python3 scripts/check_floorplan.py --def $< --settings $(CHANNEL_SETTINGS_FILES) \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES)

# Constraints and taps before routing
channel-early: $(CHANNEL)/8_placed.def
	signoff run signoff/$(CHANNEL_LEVEL).toml --early $<
# CI takes the partition only through placement, so its top starts from the early abstract.
ifneq ($(filter ci ci-%,$(MAKECMDGOALS)),)
PARTITION_VIEWS ?= abstract
endif
include flow/top.mk

# The checks that stop a layout stage count among the inputs of every stage.
LAYOUT_COMMON += flow/check_stage.tcl

# Continuous integration
# Every signoff run writes to a folder of its own under build/ci/. The function checks grow with the
# design: mutants from the first landing whose bench passes, coverage from RTL freeze on.
CI_OUT ?= build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

include tools/equivalence.mk
include tools/ci.mk
include tools/own_checks.mk
include tools/sim_checks.mk
include flow/handoff.mk
include flow/final_timing.mk
include flow/eco.mk

.PHONY: ci ci-cases ci-model ci-function-channel ci-function-top ci-function-eco ci-early-channel ci-early-top
ci: tool-versions unit-tests ci-cases ci-model ci-function-channel ci-function-top \
  channel-equivalence ci-early-channel channel-check ci-early-top top-check ci-function-eco eco-equivalence

ci-cases:
	python3 model/make_cases.py --check

ci-model:
	python3 model/check_model.py

ci-function-channel:
	signoff run signoff/kamnik_channel.toml --only $(CI_FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/kamnik_channel

ci-function-top:
	signoff run signoff/kamnik_dma.toml --only $(CI_FUNCTION_CHECKS) -j $(NUM_CORES) --out $(CI_OUT)/kamnik_dma

# The exclusion revision's bench on its patched sources; its mutants and coverage run with make signoff
ci-function-eco: eco-sources
	signoff run signoff/kamnik_dma_eco.toml --only lock,design,bench -j $(NUM_CORES) --out $(CI_OUT)/kamnik_dma_eco

# Constraints and taps before routing: the partition as placed, the top as synthesized
ci-early-channel: $(CHANNEL)/8_placed.def
	signoff run signoff/kamnik_channel.toml --early $< -j $(NUM_CORES) --out $(CI_OUT)/kamnik_channel.early

ci-early-top: $(TOP_LAYOUT)/1_synth.v
	signoff run signoff/kamnik_dma.toml --early $< -j $(NUM_CORES) --out $(CI_OUT)/kamnik_dma.early

# Test cases from the reference model, and the protocol models (outside CI)
.PHONY: cases model
cases:
	python3 model/make_cases.py

model:
	$(MAKE) -C formal model

# Sign-off: every level of both revisions from RTL to GDS, the exclusion revision's ECO included,
# then the sign-off command on the partition, the top and the revision's top, in that order (a top's
# levels check reads the partition's run), each followed by the project's own checks of what the
# command does not measure. Everything runs even if a part fails, and the target fails if any does.
# SIGNOFF_FLAGS=--release runs the command at the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff own-checks floorplan-final vt-share ir-sum
signoff: channel-final channel-views top-final eco-final
	status=0; \
	signoff run signoff/kamnik_channel.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	signoff run signoff/kamnik_dma.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/kamnik_dma_eco.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

# The 1 GHz grade's levels, from RTL to GDS, then the sign-off command on its partition and its top
# and the project's own checks, in a make of its own. make signoff leaves it out: the grade is
# closed on the RTL before the port-reset mend and is signed off by make signoff-1ghz alone.
.PHONY: signoff-grade signoff-1ghz handoff-1ghz
signoff-grade: channel-final channel-views top-final
	@test -n "$(GRADE)" || { echo "signoff-grade needs GRADE"; exit 1; }
	status=0; \
	signoff run signoff/$(CHANNEL_LEVEL).toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-1ghz:
	$(MAKE) GRADE=1ghz signoff-grade

# make handoff writes the grade's views too, under build/handoff_1ghz
handoff-1ghz:
	$(MAKE) GRADE=1ghz handoff
ifeq ($(GRADE),)
handoff: handoff-1ghz
endif

own-checks: floorplan-final flat-timing flat-skew sim-checks vt-share ir-sum loop-wires

# The routed top that the own checks read; the exclusion revision's checks name its own
OWN_TOP_DEF ?= $(TOP_LAYOUT)/12_final.def

# Floorplan, pin, macro and scan targets on both routed levels
floorplan-final:
	python3 scripts/check_floorplan.py --def $(CHANNEL)/12_final.def --settings $(CHANNEL_SETTINGS_FILES) \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES)
	python3 scripts/check_top_floorplan.py --def $(OWN_TOP_DEF) --settings $(TOP_SETTINGS_FILES) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(TOP_MACRO_LEF_FILES)

# SLVT share over the whole block, each partition counted once a copy
vt-share:
	python3 scripts/check_vt_share.py --top $(OWN_TOP_DEF) --block kamnik_channel=$(CHANNEL)/12_final.def

# Slack, data delay and routed top-level wire of the issue loop's worst setup path per partition and
# side, from the flat check at SS and the top's DEF
.PHONY: loop-wires
loop-wires: $(FLAT)/flat_ss.txt
	python3 scripts/loop_wire_length.py --summary $< --paths $(FLAT)/flat_ss_loop_paths.txt \
	  --def $(OWN_TOP_DEF)

# Static IR drop of both levels together, from their sign-off reports
SIGNOFF_REPORTS = build/signoff/$(CHANNEL_LEVEL)/report.json build/signoff/$(TOP_LEVEL)/report.json
ir-sum:
	python3 scripts/check_ir_sum.py $(SIGNOFF_REPORTS)
