# Own checks across the hierarchy: flat timing and clock skew of the top with its four partitions
#
# Each level's netlist and parasitics come from its finished database (12_final.odb), which is named
# in the stamps as a plain file and never as a prerequisite, so no check starts a layout stage.
# The layout tool times the flat design one corner a session, both modes in each.

FLAT ?= build/flat$(G)
FLAT_CORNERS = ss ff
FLAT_MODES = func shift
FLAT_CHANNEL = $(FLAT)/kamnik_channel
FLAT_TOP = $(FLAT)/kamnik_dma

# The specification's skew limit within clk across the hierarchy. A smaller value tightens the check,
# and the check refuses a larger one.
SKEW_LIMIT_PS ?= 100

# Four threads at most, whatever the rest of the build is given
$(FLAT)/%: override NUM_CORES = 4

# Level netlists and parasitics
$(FLAT_CHANNEL)/%: private DESIGN = kamnik_channel
$(FLAT_CHANNEL)/%: private SETTINGS = $(CHANNEL_SETTINGS)
$(FLAT_CHANNEL)/%: private SDC_FILE = $(CHANNEL_SDC)
$(FLAT_CHANNEL)/%: private SHIFT_SDC_FILE = $(CHANNEL_SHIFT_SDC)

$(FLAT_TOP)/%: private DESIGN = kamnik_dma
$(FLAT_TOP)/%: private SETTINGS = $(TOP_SETTINGS)
$(FLAT_TOP)/%: private SDC_FILE = $(TOP_SDC)
$(FLAT_TOP)/%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(FLAT_TOP)/%: private MACRO_LIB_FILES = $(TOP_SRAM_LIB_FILES) $(FLAT_PARTITION_VIEW)

# The top alone is judged with a partition view, as its own sign-off is. The view only decides which
# paths across the partition pins the top's constraints reach, so any view of the same RTL serves.
FLAT_PARTITION_VIEW ?= $(PARTITION_SLOW_LIB)

# flat_level(folder, finished database, constraints[, partition view]): the netlist and parasitics
# of one level, then the endpoints that its own constraints leave unconstrained
define flat_level
$(1)/12_final.stamp: FORCE
	@test -s $(2) || { echo "$(2): missing"; exit 1; }
	$$(call stamp,flow/netlist.tcl $(PNR_HOOK_DIR)/extract_for_timing.tcl $(2),$$(PNR_VERSION) $$(RC_FILE) $$(RCX_FILE))
$(1)/12_final.v: $(1)/12_final.stamp
	$$(call pnr_stage,netlist,$(2),$$@)
$(1)/12_final.spef: $(1)/12_final.v

$(1)/unconstrained.stamp: $(1)/12_final.v FORCE
	@for file in $(3) $(4); do test -s $$$$file || { echo "$$$$file: missing"; exit 1; }; done
	$$(call stamp,flow/flat_levels.tcl $(1)/12_final.v $(3) $(4),$$(PNR_VERSION) $$(SLOW_LIB_FILES) $$(MACRO_LIB_FILES))
$(1)/unconstrained.txt: $(1)/unconstrained.stamp
	$$(call pnr_stage,flat_levels,$(1)/12_final.v,$$@)
endef

$(eval $(call flat_level,$(FLAT_CHANNEL),$(CHANNEL)/12_final.odb,$(CHANNEL_SDC) $(CHANNEL_SHIFT_SDC)))
# The top's finished database; the exclusion revision's checks name its own
FLAT_TOP_DB ?= $(TOP_LAYOUT)/12_final.odb
$(eval $(call flat_level,$(FLAT_TOP),$(FLAT_TOP_DB),$(TOP_SDC) $(TOP_SHIFT_SDC),$(FLAT_PARTITION_VIEW)))

# Flat sessions, one a corner
FLAT_INPUTS = flow/flat_timing.tcl flow/stage_summary.tcl $(TOP_SETTINGS_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC) \
  $(FLAT_TOP)/12_final.v $(FLAT_TOP)/12_final.spef $(FLAT_CHANNEL)/12_final.v $(FLAT_CHANNEL)/12_final.spef
FLAT_MACRO_LIB_FILES = $(MACRO_LIB_FILES) $(TOP_SRAM_LIB_FILES)

$(FLAT)/flat_%: private DESIGN = kamnik_dma
$(FLAT)/flat_%: private SETTINGS = $(TOP_SETTINGS)
$(FLAT)/flat_%: private SDC_FILE = $(TOP_SDC)
$(FLAT)/flat_%: private SHIFT_SDC_FILE = $(TOP_SHIFT_SDC)
$(FLAT)/flat_%: private MACRO_LIB_FILES := $(FLAT_MACRO_LIB_FILES)
$(FLAT)/flat_%: export TOP_SPEF = $(FLAT_TOP)/12_final.spef
$(FLAT)/flat_%: export PARTITION_NETLIST = $(FLAT_CHANNEL)/12_final.v
$(FLAT)/flat_%: export PARTITION_SPEF = $(FLAT_CHANNEL)/12_final.spef
# A stage session reads the slow libraries, so the fast corner swaps the fast ones in for them.
$(FLAT)/flat_ff.stamp $(FLAT)/flat_ff.txt: private SLOW_LIB_FILES = $(FAST_LIB_FILES)
$(FLAT)/flat_ss.txt: export FLAT_CORNER = ss
$(FLAT)/flat_ff.txt: export FLAT_CORNER = ff

.SECONDARY: $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner).stamp)
$(FLAT)/flat_%.stamp: $(FLAT_INPUTS) FORCE
	$(call stamp,$(FLAT_INPUTS),$(PNR_VERSION) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES))
$(FLAT)/flat_%.txt: $(FLAT)/flat_%.stamp
	$(call pnr_stage,flat_timing,$(FLAT_TOP)/12_final.v,$@)

FLAT_REPORTS = $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner).txt)

# Checks
.PHONY: flat-timing flat-skew
flat-timing: $(FLAT_REPORTS) $(FLAT_CHANNEL)/unconstrained.txt $(FLAT_TOP)/unconstrained.txt
	python3 scripts/check_flat_timing.py --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  --reports $(FLAT_REPORTS) \
	  --partition-endpoints $(FLAT_CHANNEL)/unconstrained.txt --top-endpoints $(FLAT_TOP)/unconstrained.txt

flat-skew: $(FLAT_REPORTS)
	python3 scripts/check_clock_skew.py --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	  --reports $(foreach corner,$(FLAT_CORNERS),$(FLAT)/flat_$(corner)_skew.txt) --limit-ps $(SKEW_LIMIT_PS)
