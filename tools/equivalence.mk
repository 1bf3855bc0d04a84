# Equivalence of the placed partition with its RTL, proved by eqcheck

EQ_TOOL = eqcheck
EQ_BUDGET_S ?= 900
CHANNEL_EQ = $(CHANNEL)/equivalence

# Netlist of the detailed placement stage
$(CHANNEL)/8_placed.v: $(CHANNEL)/8_placed.odb

# The reference is the RTL as read, one flat module of word-level cells, with the SRAMs as boxes
# known by their Liberty. The scan outputs come off the reference and off a copy of the netlist
# (the RTL ties them low), and scan_en is held at 0 so that the chains stay out of the proof.
#
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below. Only exit 0 is a pass: 1 is a difference, 2 no
# answer within the budget, and 3 to 5 a refused input or a tool fault.
EQ_JOB_LINES = \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: 'kamnik_channel'" \
  "verilog_design2_top: 'kamnik_channel'" \
  "liberty_files:" \
  $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES),"  - '$(lib)'") \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "threads: $(NUM_CORES)" \
  "budget_wall_s: $(EQ_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"

$(CHANNEL)/8_placed_equivalence.txt: $(CHANNEL)/8_placed.v $(CHANNEL)/1_synth.v $(CHANNEL_RTL) \
  tools/equivalence.mk scripts/drop_outputs.py
	rm -rf $(CHANNEL_EQ) && mkdir -p $(CHANNEL_EQ)/inputs
	$(SYNTH_TOOL) ref --top kamnik_channel $(addprefix --lib ,$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)) \
	  --remove-port scan_out --findings $(CHANNEL_EQ)/reference_findings.txt \
	  -o $(CHANNEL_EQ)/inputs/reference.v $(CHANNEL_RTL) > $(CHANNEL_EQ)/reference.log 2>&1 \
	  || { tail -20 $(CHANNEL_EQ)/reference.log; exit 1; }
	python3 scripts/drop_outputs.py --top kamnik_channel --port scan_out $< $(CHANNEL_EQ)/inputs/placed.v
	cp -r $(CHANNEL)/1_synth_stages $(CHANNEL_EQ)/inputs/stages
	printf '%s\n' $(EQ_JOB_LINES) > $(CHANNEL_EQ)/job.yaml
	cd $$(realpath $(CHANNEL_EQ)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence: exit $$status, not a pass"; exit 1; }
	grep 'Verdict: EQUIVALENT (exit 0)' $(CHANNEL_EQ)/run.log | sed 's/.*Verdict: //' > $@
	@cat $@

.PHONY: channel-equivalence
channel-equivalence: $(CHANNEL)/8_placed_equivalence.txt

# Equivalence of the exclusion revision's synthesized netlist with its patched RTL
# The partitions and SRAMs are boxes known by their Liberty. Both clocks are listed, so the
# crossing rule is off: crossings are the sign-off command's to judge.
ECO ?= build/eco
ECO_EQ = $(ECO)/equivalence
ECO_EQ_LIBS = $(SLOW_LIB_FILES) $(TOP_SRAM_LIB_FILES)
ECO_EQ_JOB_LINES = \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/synth.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: 'kamnik_dma'" \
  "verilog_design2_top: 'kamnik_dma'" \
  "liberty_files:" \
  $(foreach lib,$(ECO_EQ_LIBS),"  - '$(lib)'") \
  "  - 'inputs/kamnik_channel_ss.lib'" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'wrck']" \
  "control_rule: off" \
  "hints: ['inputs/stages']" \
  "threads: $(NUM_CORES)" \
  "budget_wall_s: $(EQ_BUDGET_S)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"

$(ECO)/1_synth_equivalence.txt: $(ECO)/1_synth.v tools/equivalence.mk
	rm -rf $(ECO_EQ) && mkdir -p $(ECO_EQ)/inputs
	cp $(PARTITION_SLOW_LIB) $(ECO_EQ)/inputs/kamnik_channel_ss.lib
	$(SYNTH_TOOL) ref --top kamnik_dma $(addprefix --lib ,$(ECO_EQ_LIBS) $(PARTITION_SLOW_LIB)) \
	  --findings $(ECO_EQ)/reference_findings.txt \
	  -o $(ECO_EQ)/inputs/reference.v $(ECO_TOP_RTL) > $(ECO_EQ)/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQ)/reference.log; exit 1; }
	cp $< $(ECO_EQ)/inputs/synth.v
	cp -r $(ECO)/1_synth_stages $(ECO_EQ)/inputs/stages
	printf '%s\n' $(ECO_EQ_JOB_LINES) > $(ECO_EQ)/job.yaml
	cd $$(realpath $(ECO_EQ)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1 \
	  || { status=$$?; tail -20 run.log; echo "equivalence: exit $$status, not a pass"; exit 1; }
	grep 'Verdict: EQUIVALENT (exit 0)' $(ECO_EQ)/run.log | sed 's/.*Verdict: //' > $@
	@cat $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO)/1_synth_equivalence.txt
