# Synthesis with gatesyn

SYNTH_TOOL = gatesyn
SYNTH_EFFORT ?= medium

# synthesize(netlist, top, rtl files, sdc): runs tools/synthesize.tcl; reports and the inner stages
# for the equivalence check land beside the netlist
define synthesize
	@mkdir -p $(dir $(1)) && rm -rf $(1) $(basename $(1))_stages
	env DESIGN=$(2) NETLIST=$(1) REPORT_PREFIX=$(basename $(1)) STAGES_DIR=$(basename $(1))_stages NUM_CORES=$(NUM_CORES) \
	  LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF_FILES="$(SC_LEF_FILES)" MACRO_LEF_FILES="$(MACRO_LEF_FILES)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" RTL_FILES="$(3)" RESET_PORT=rst_n \
	  SDC_FILE=$(4) SDC_DIR=/opt/signoff SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  /usr/bin/time -v -o $(basename $(1)).time $(SYNTH_TOOL) tools/synthesize.tcl > $(basename $(1)).log 2>&1 \
	  || { tail -20 $(basename $(1)).log; exit 1; }
endef

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
