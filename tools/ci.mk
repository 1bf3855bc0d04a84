# The team's tools come with the machine; a CI run begins by printing their versions and stops if
# one is missing.

.PHONY: tool-versions
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(POPPY) $(EQ_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool: not found"; exit 1; }; \
	done
	@echo "synthesis: $(SYNTH_VERSION)"
	@echo "layout: $(PNR_VERSION)"
	@echo "simulation: $$($(POPPY) --version | head -1)"
	@echo "equivalence: $$($(EQ_TOOL) --version | head -1)"
