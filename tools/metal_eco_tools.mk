# Synthesis of the metal ECO's patched copy, after flow/metal_eco.mk

.PHONY: metal-eco-synth

metal-eco-synth: $(METAL_SYNTH_NETLIST)

# Release 2.0's synthesis script runs in the patched copy, so that it reads the
# patched RTL and constraints by the paths it names
$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_SRC)/applied tools-stamp
	$(call content_stamp,$(METAL_SRC)/applied tools/synth.tcl tools/tools.mk,lanes=$(LANES) vt=$(SYNTH_VT))

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched copy, log in $(METAL_SYNTH_DIR)/synth.log"
	@cd $(METAL_SRC) && FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl lanes=$(LANES) vt=$(SYNTH_VT) \
	  threads=$(TOOL_THREADS) rtl=rtl out=$(CURDIR)/$(METAL_SYNTH_DIR) > $(CURDIR)/$(METAL_SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $(CURDIR)/$@; tail -20 $(CURDIR)/$(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(METAL_SYNTH_DIR)/synth.log
	@cat $(METAL_SYNTH_DIR)/cell_classes.txt
