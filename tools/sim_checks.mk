# Own sign-off simulations in Poppy: scan shift and four-state reset. Run from the repository root.
#
# These rules read the layout folders as plain files and name none of their stages as
# prerequisites, so they never start a layout stage.

SIM_CHECK_FLAGS ?= --timescale 1ns/1ps --threads 2 --build-threads 2
SCAN_BUILD ?= build/scan$(G)
RESET_BUILD ?= build/reset$(G)
# Where a run writes its chain table and logs (another folder for a trial netlist)
SCAN_RUN ?= $(SCAN_BUILD)
RESET_RUN ?= $(RESET_BUILD)
# Plusargs of the reset benches: +reset_cycles=N, +wrck_reset_cycles=N
RESET_ARGS ?=

# Cell models
# The kit ships RVT models only. Each flavour in the netlists gets a run-time copy under its own
# suffix; the primitives inside are guarded, so the copies can be read together.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(CELL_MODEL_DIR)/empty.v
SIM_CELL_MODELS = $(foreach vt,$(VT_FLAVOURS),$(SCAN_BUILD)/cells_$(call vt_tag,$(vt)).v)

$(SCAN_BUILD)/cells_%.v: $(CELL_MODEL_FILES)
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# Routed netlists
# The netlists that flat timing writes from each level's finished database (tools/own_checks.mk),
# named by plain file so that no layout stage starts.
SCAN_CHANNEL_NETLIST ?= $(FLAT_CHANNEL)/12_final.v
SCAN_TOP_NETLIST ?= $(FLAT_TOP)/12_final.v
# The top's chain table from its stitch step; the exclusion revision's ECO writes its own
SCAN_TOP_STITCH ?= $(TOP_LAYOUT)/7_global_scan.txt

# scan_sim(level, bench, netlists): passes only on Poppy's exit 0 and the bench's pass line
define scan_sim
	@echo "poppy sim $(2) on $(lastword $(3))"
	@$(POPPY) sim $(SIM_CHECK_FLAGS) -nospecify -I $(SCAN_RUN)/$(1) -f tests/signoff/$(2).f \
	  $(SIM_CELL_MODELS) $(3) --top $(2)_tb > $(SCAN_RUN)/$(1)/shift.log 2>&1 \
	  || { tail -n 20 $(SCAN_RUN)/$(1)/shift.log; echo "$(2): poppy exited with an error"; exit 1; }
	@grep '^chain ' $(SCAN_RUN)/$(1)/shift.log
	@grep -q '^SCAN PASS$$' $(SCAN_RUN)/$(1)/shift.log \
	  || { tail -n 20 $(SCAN_RUN)/$(1)/shift.log; echo "$(2): no SCAN PASS line"; exit 1; }
	@echo "$(2): SCAN PASS"
endef

# Scan shift
# The chains are traced in the netlist, then shifted in simulation against that trace. The top runs
# with the partition's routed netlist in each of its four slots.
.PHONY: scan-shift scan-shift-channel scan-shift-top
scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel: $(SIM_CELL_MODELS) $(SCAN_CHANNEL_NETLIST)
	@mkdir -p $(SCAN_RUN)/kamnik_channel
	python3 scripts/scan_chains.py $(SCAN_CHANNEL_NETLIST) --top kamnik_channel --chains 2 \
	  --stitch-report $(CHANNEL)/7_global_scan.txt --include $(SCAN_RUN)/kamnik_channel/chains.svh \
	  --report $(SCAN_RUN)/kamnik_channel/chains.txt
	$(call scan_sim,kamnik_channel,scan_shift_channel,$(SCAN_CHANNEL_NETLIST))

scan-shift-top: $(SIM_CELL_MODELS) $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SCAN_RUN)/kamnik_dma
	python3 scripts/scan_chains.py $(SCAN_TOP_NETLIST) --top kamnik_dma --chains 11 \
	  --partition $(SCAN_CHANNEL_NETLIST) --stitch-report $(SCAN_TOP_STITCH) \
	  --include $(SCAN_RUN)/kamnik_dma/chains.svh --report $(SCAN_RUN)/kamnik_dma/chains.txt
	$(call scan_sim,kamnik_dma,scan_shift_dma,$(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST))

# reset_sim(run, bench, more files, more options): passes only on Poppy's exit 0 and the pass line
define reset_sim
	@mkdir -p $(RESET_RUN)
	@echo "poppy sim $(2) ($(1))"
	@$(POPPY) sim $(SIM_CHECK_FLAGS) $(4) $(3) --top $(2)_tb $(RESET_ARGS) > $(RESET_RUN)/$(1).log 2>&1 \
	  || { tail -n 20 $(RESET_RUN)/$(1).log; echo "$(1): poppy exited with an error"; exit 1; }
	@grep -q '^RESET PASS$$' $(RESET_RUN)/$(1).log \
	  || { tail -n 20 $(RESET_RUN)/$(1).log; echo "$(1): no RESET PASS line"; exit 1; }
	@echo "$(1): RESET PASS"
endef

# Four-state reset
# The RTL of both levels, then the routed netlists from the unknown start of their cell models.
RESET_NETLIST_MACROS = rtl/macros/fakeram7_64x256.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_32x46.sv

.PHONY: reset-check reset-check-channel reset-check-top reset-check-channel-netlist reset-check-top-netlist
reset-check: reset-check-channel reset-check-top reset-check-channel-netlist reset-check-top-netlist

reset-check-channel:
	$(call reset_sim,kamnik_channel_rtl,reset_check_channel,-f tests/signoff/reset_check_channel.f)

# The top's RTL file list; the exclusion revision's checks name the patched copy
RESET_TOP_LIST ?= tests/signoff/reset_check_dma.f
reset-check-top:
	$(call reset_sim,kamnik_dma_rtl,reset_check_dma,-f $(RESET_TOP_LIST))

# A netlist run also judges its registers, listed by scripts/reset_state.py.
reset-check-channel-netlist: $(SIM_CELL_MODELS) $(SCAN_CHANNEL_NETLIST)
	@mkdir -p $(RESET_RUN)/kamnik_channel_netlist
	python3 scripts/reset_state.py $(SCAN_CHANNEL_NETLIST) --top kamnik_channel \
	  --include $(RESET_RUN)/kamnik_channel_netlist/registers.svh
	$(call reset_sim,kamnik_channel_netlist,reset_check_channel,$(RESET_NETLIST_MACROS) $(SIM_CELL_MODELS) \
	  $(SCAN_CHANNEL_NETLIST) tests/signoff/reset_check_channel_tb.sv,-nospecify -DREGISTER_CHECK \
	  -I $(RESET_RUN)/kamnik_channel_netlist)

reset-check-top-netlist: $(SIM_CELL_MODELS) $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(RESET_RUN)/kamnik_dma_netlist
	python3 scripts/reset_state.py $(SCAN_TOP_NETLIST) --top kamnik_dma --partition $(SCAN_CHANNEL_NETLIST) \
	  --include $(RESET_RUN)/kamnik_dma_netlist/registers.svh
	$(call reset_sim,kamnik_dma_netlist,reset_check_dma,$(RESET_NETLIST_MACROS) $(SIM_CELL_MODELS) \
	  $(SCAN_CHANNEL_NETLIST) $(SCAN_TOP_NETLIST) tests/signoff/reset_check_dma_tb.sv,-nospecify \
	  -DREGISTER_CHECK -I $(RESET_RUN)/kamnik_dma_netlist)

.PHONY: sim-checks
sim-checks: scan-shift reset-check

# The checks on bad inputs
# Each faulty copy of the partition netlist must fail its check, and each reset below its minimum
# must fail the reset check, each with the report that names the fault. The target passes only when
# every one of them does.
SCAN_FAULT_RUN = $(SCAN_BUILD)/faults
RESET_FAULT_RUN = $(RESET_BUILD)/faults
RESET_FAULTS = reset_cycles=0 reset_cycles=3 wrck_reset_cycles=0
RESET_EVIDENCE = ^([1-9][0-9]* unknown control outputs|[0-9]+ unknown control outputs, [1-9])

.PHONY: sim-checks-faults
sim-checks-faults: $(SIM_CELL_MODELS) $(SCAN_CHANNEL_NETLIST)
	python3 scripts/netlist_faults.py $(SCAN_CHANNEL_NETLIST) --out $(SCAN_FAULT_RUN)
	@status=0; \
	expect_failure() { \
	  name=$$1; log=$$2; evidence=$$3; shift 3; \
	  mkdir -p $$(dirname $$log); \
	  if $(MAKE) --no-print-directory "$$@" > $$log.make 2>&1; then \
	    echo "$$name: passed, the fault was missed"; status=1; \
	  elif grep -E -q -s "$$evidence" $$log $$log.make; then \
	    echo "$$name: rejected"; cat $$log $$log.make 2>/dev/null | grep -E "$$evidence" | awk '!seen[$$0]++' \
	      | head -n 2 | sed 's/^/  /'; \
	  else \
	    echo "$$name: failed without the report of its fault"; tail -n 5 $$log.make; status=1; \
	  fi; \
	}; \
	for fault in cut swap; do \
	  expect_failure "netlist $$fault" $(SCAN_FAULT_RUN)/$$fault.log '^scan chains:' scan-shift-channel \
	    SCAN_CHANNEL_NETLIST=$(SCAN_FAULT_RUN)/$$fault.v SCAN_RUN=$(SCAN_FAULT_RUN)/$$fault; \
	done; \
	expect_failure "netlist enable" $(SCAN_FAULT_RUN)/enable/kamnik_channel/shift.log '^chain [0-9]+: .* [1-9][0-9]* errors$$' \
	  scan-shift-channel SCAN_CHANNEL_NETLIST=$(SCAN_FAULT_RUN)/enable.v SCAN_RUN=$(SCAN_FAULT_RUN)/enable; \
	for fault in $(RESET_FAULTS); do \
	  expect_failure "reset +$$fault" $(RESET_FAULT_RUN)/$$fault/kamnik_dma_rtl.log '$(RESET_EVIDENCE)' \
	    reset-check-top RESET_ARGS=+$$fault RESET_RUN=$(RESET_FAULT_RUN)/$$fault; \
	done; \
	expect_failure "netlist noreset" $(RESET_FAULT_RUN)/noreset/kamnik_channel_netlist.log '^last cycle of reset: [1-9]' \
	  reset-check-channel-netlist SCAN_CHANNEL_NETLIST=$(SCAN_FAULT_RUN)/noreset.v RESET_RUN=$(RESET_FAULT_RUN)/noreset; \
	exit $$status
