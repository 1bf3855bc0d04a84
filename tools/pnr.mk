# Layout with laypnr, which runs the stage scripts in flow/ and the hooks in tools/laypnr/

PNR_TOOL = laypnr
PNR_HOOK_DIR = tools/laypnr
PNR_DONT_USE_CELLS = $(DONT_USE_CELLS)

# pnr_stage(script, input, output odb[, def]): one stage in a session of its own
define pnr_stage
	@mkdir -p $(dir $(3)) && rm -f $(3)
	env DESIGN=$(DESIGN) BUILD_DIR=$(dir $(3)) SETTINGS=$(SETTINGS) NUM_CORES=$(NUM_CORES) \
	  HOOK_DIR=$(PNR_HOOK_DIR) TECH_LEF=$(TECH_LEF) SC_LEF_FILES="$(SC_LEF_FILES)" \
	  MACRO_LEF_FILES="$(MACRO_LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" MACRO_LIB_FILES="$(MACRO_LIB_FILES)" \
	  FAST_LIB_FILES="$(FAST_LIB_FILES)" SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) RCX_FILE=$(RCX_FILE) \
	  SDC_FILE=$(SDC_FILE) RC_FILE=$(RC_FILE) TRACKS_FILE=$(TRACKS_FILE) PNR_DONT_USE_CELLS="$(PNR_DONT_USE_CELLS)" \
	  STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) STAGE_DEF=$(4) STAGE_REPORT=$(basename $(3)).txt \
	  /usr/bin/time -v -o $(basename $(3)).time $(PNR_TOOL) -exit flow/$(1).tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; exit 1; }
endef

PNR_VERSION := $(shell $(PNR_TOOL) -version 2>/dev/null | tail -1)
