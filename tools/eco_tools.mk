# Synthesis and equivalence of the ECO's patched copy, after flow/eco.mk

ECO_SOURCES = $(ECO_SRC)/rtl/ske_pkg.sv $(filter-out $(ECO_SRC)/rtl/ske_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# The router's settings for the ECO's repair: 1% of the period is worth 40% of
# the ECO's small area, and the repair runs its longer rounds; at its default
# price it stopped 100 ps short on the ECO's adders
ECO_REPAIR_SETTINGS ?= set_opt_config -area_per_period 40 -effort high

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH_NETLIST)

# Release 1.1's synthesis script runs in the patched copy, so that it reads
# the patched RTL and constraints by the paths it names
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/applied tools-stamp
	$(call content_stamp,$(ECO_SRC)/applied tools/synth.tcl tools/tools.mk,lanes=$(LANES) vt=$(SYNTH_VT))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@echo "synthesis of the patched copy, log in $(ECO_SYNTH_DIR)/synth.log"
	@cd $(ECO_SRC) && FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl lanes=$(LANES) vt=$(SYNTH_VT) \
	  threads=$(TOOL_THREADS) rtl=rtl out=$(CURDIR)/$(ECO_SYNTH_DIR) > $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $(CURDIR)/$@; tail -20 $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log
	@cat $(ECO_SYNTH_DIR)/cell_classes.txt

# Equivalence of the ECO's final netlist with the patched RTL
eco-equiv: $(EQCHECK_DIR)/eco/verdict

$(EQCHECK_DIR)/eco/inputs.sha256: tools-stamp | $(ECO_SYNTH_NETLIST) $(ECO_FLOW)/final.v
	$(call content_stamp,$(ECO_FLOW)/final.v $(ECO_SRC)/applied tools/eqcheck_job.yaml tools/remove_port.tcl tools/tools.mk,lanes=$(LANES))

$(EQCHECK_DIR)/eco/verdict: SYNTH_SOURCES = $(ECO_SOURCES)
$(EQCHECK_DIR)/eco/verdict: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(EQCHECK_DIR)/eco/verdict: $(EQCHECK_DIR)/eco/inputs.sha256
	@rm -f $@
	$(call eqcheck_recipe,$(EQCHECK_DIR)/eco,$(CURDIR)/$(ECO_FLOW)/final.v,scan_out,scan_en: 0)
	@cp $(EQCHECK_DIR)/eco/eqcheck.out $@
