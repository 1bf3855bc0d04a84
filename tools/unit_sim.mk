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
