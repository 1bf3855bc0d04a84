# Final timing of each routed level, as sign-off reads it
#
# The stage sessions time both corners at once, so the SDC's port budgets count there from a register
# that suits both corners, and the router's own extraction reads the clock trunks lighter than the
# extraction that sign-off makes. Their hold at FF on the descriptor inputs read about 14 ps better
# than sign-off's (runs/top_route_12_correlation.rst). Here each level is extracted from its DEF and
# timed one mode and one corner a session, on those wires.

FINAL_TIMING_MODES = func shift
FINAL_TIMING_CORNERS = ss ff
final_corner_libs = $(if $(filter ss,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))

# final_timing(folder, level, macro LEFs, macro Liberty by corner: a function of the corner); the
# level names the constraints (kamnik_channel, kamnik_channel_1ghz, ...)
define final_timing
$(1)/12_final_rcx.spef: $(1)/12_final.def $(1)/12_final.odb flow/extract.tcl
	env TECH_LEF=$(TECH_LEF) SC_LEF_FILES="$(SC_LEF_FILES)" MACRO_LEF_FILES="$(3)" DEF_FILE=$$< \
	  RC_FILE=$(RC_FILE) RCX_FILE=$(RCX_FILE) SPEF_FILE=$$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $(1)/12_final_rcx.log 2>&1 \
	  || { tail -20 $(1)/12_final_rcx.log; rm -f $$@; exit 1; }

$(1)/12_final_timing_%.txt: $(1)/12_final_rcx.spef $(1)/12_final.def flow/final_timing.tcl \
  constraints/$(2)_func.sdc constraints/$(2)_shift.sdc
	env TECH_LEF=$(TECH_LEF) SC_LEF_FILES="$(SC_LEF_FILES)" MACRO_LEF_FILES="$(3)" \
	  LIB_FILES="$$(call final_corner_libs,$$(lastword $$(subst _, ,$$*)))" \
	  MACRO_LIB_FILES="$$(call $(4),$$(lastword $$(subst _, ,$$*)))" \
	  DEF_FILE=$(1)/12_final.def SPEF_FILE=$$< SDC_FILE=constraints/$(2)_$$(firstword $$(subst _, ,$$*)).sdc \
	  MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) REPORT_FILE=$$@.new \
	  EFFECTIVE_SDC=$(1)/12_final_timing_$$*.sdc \
	  openroad -no_splash -no_init -threads 1 -exit flow/final_timing.tcl > $(1)/12_final_timing_$$*.log 2>&1 \
	  || { tail -20 $(1)/12_final_timing_$$*.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(1)/12_final_timing.txt: $(foreach mode,$(FINAL_TIMING_MODES),$(foreach corner,$(FINAL_TIMING_CORNERS),$(1)/12_final_timing_$(mode)_$(corner).txt))
	head -qn1 $$^ > $$@
endef

channel_final_macro_libs = $(MACRO_LIB_FILES)
top_final_macro_libs = $(TOP_SRAM_LIB_FILES) $(VIEWS)/kamnik_channel_$(1).lib

$(eval $(call final_timing,$(CHANNEL),$(CHANNEL_LEVEL),$(MACRO_LEF_FILES),channel_final_macro_libs))
$(eval $(call final_timing,$(TOP_LAYOUT),$(TOP_LEVEL),$(TOP_MACRO_LEF_FILES),top_final_macro_libs))

.PHONY: channel-final-timing top-final-timing
channel-final-timing: $(CHANNEL)/12_final_timing.txt
	@cat $<
top-final-timing: $(TOP_LAYOUT)/12_final_timing.txt
	@cat $<
