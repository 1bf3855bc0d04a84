# Unit testbenches in Poppy. Include from the top Makefile and run from the repository root.

POPPY ?= poppy
POPPY_UNIT_FLAGS ?= --timescale 1ns/1ps --threads 2 --build-threads 2
UNIT_BUILD ?= build/unit
UNIT_BENCHES := rs_codec_tb ram_models_tb descriptor_queue_tb error_log_tb error_collector_tb wrapper_1500_tb job_engine_tb \
  kamnik_channel_tb

.PHONY: unit-tests $(addprefix unit-test-,$(UNIT_BENCHES))

unit-tests: $(addprefix unit-test-,$(UNIT_BENCHES))

# A bench passes only if Poppy exits 0 and the bench printed its pass line
$(addprefix unit-test-,$(UNIT_BENCHES)): unit-test-%:
	@mkdir -p $(UNIT_BUILD)
	@echo "poppy sim $*"
	@$(POPPY) sim $(POPPY_UNIT_FLAGS) -f tests/unit/$*.f --top $* > $(UNIT_BUILD)/$*.log 2>&1 \
	  || { tail -n 20 $(UNIT_BUILD)/$*.log; echo "$*: poppy exited with an error"; exit 1; }
	@grep -q '^UNIT PASS$$' $(UNIT_BUILD)/$*.log \
	  || { tail -n 20 $(UNIT_BUILD)/$*.log; echo "$*: no UNIT PASS line"; exit 1; }
	@echo "$*: UNIT PASS"

# The exclusion revision's unit testbench, on the sources that make eco-sources patches
unit-tests: unit-test-group_exclusion_tb

.PHONY: unit-test-group_exclusion_tb
unit-test-group_exclusion_tb: eco-sources
	@mkdir -p $(UNIT_BUILD)
	@echo "poppy sim group_exclusion_tb"
	@$(POPPY) sim $(POPPY_UNIT_FLAGS) $(ECO_SRC)/rtl/top/group_exclusion.sv $(ECO_SRC)/tb/group_exclusion_tb.sv \
	  --top group_exclusion_tb > $(UNIT_BUILD)/group_exclusion_tb.log 2>&1 \
	  || { tail -n 20 $(UNIT_BUILD)/group_exclusion_tb.log; echo "group_exclusion_tb: poppy exited with an error"; exit 1; }
	@grep -q '^UNIT PASS$$' $(UNIT_BUILD)/group_exclusion_tb.log \
	  || { tail -n 20 $(UNIT_BUILD)/group_exclusion_tb.log; echo "group_exclusion_tb: no UNIT PASS line"; exit 1; }
	@echo "group_exclusion_tb: UNIT PASS"
