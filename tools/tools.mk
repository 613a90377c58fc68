# Tool commands, synthesis and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

# Options of laypnr's clock tree builder: skew and slew bounds in ps
CTS_TOOL_OPTIONS ?= -max_skew 30 -max_slew 60

# Option of laypnr's repair for the hold stage on the routed design: buffers
# only at ends under the hold margin, nothing in hand at the others
HOLD_TOOL_OPTIONS ?= -hold_missed_only

# Option of laypnr's setup repair on the global routes: only cells of failing
# paths change. Without it the repair sizes every cell for slack and area
# together before detailed routing, and at 800 ps that pass took the worst
# slack from +22.9 to +11.1 ps with no end failing before it (run record 223)
ROUTE_SETUP_TOOL_OPTIONS ?= -few_cells
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

TOOL_THREADS ?= 4
LANES ?= 2
SYNTH_VT ?= RVT,LVT,SLVT

comma := ,
space := $(empty) $(empty)

# SS Liberty of the standard cells for a list of threshold voltages
FLOW_HOME ?= /opt/orfs/flow
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_liberty = $(foreach vt,$(subst $(comma), ,$(1)),\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBERTY := $(foreach macro,fakeram7_256x32 fakeregfile_128x64 fakeram_256x64,$(ASAP7_NLDM)/$(macro).lib)

# Repair may bring any flavour into the placed netlist, so equivalence reads all three.
EQCHECK_LIBERTY := $(call asap7_liberty,RVT$(comma)LVT$(comma)SLVT) $(MACRO_LIBERTY)

SYNTH_RTL_DIR ?= rtl
SYNTH_SOURCES := $(SYNTH_RTL_DIR)/ske_pkg.sv $(filter-out $(SYNTH_RTL_DIR)/ske_pkg.sv,$(sort $(wildcard $(SYNTH_RTL_DIR)/*.sv)))

# A stamp holds a hash of its inputs' content and settings, and is replaced only when
# that hash changes, so the targets behind it follow content rather than file dates.
# A missing input fails the recipe.
define content_stamp
	@mkdir -p $(@D)
	@sums=$$(sha256sum $(1)) && printf '%s\n%s\n' "$$sums" '$(2)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: synth equiv-synth equiv-placed equiv-release3 tools-stamp

# Synthesis

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/gibbon_ske.v
SYNTH_INPUTS = $(SYNTH_SOURCES) $(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/tools.mk

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: tools-stamp
	$(call content_stamp,$(SYNTH_INPUTS),lanes=$(LANES) vt=$(SYNTH_VT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis, LANES=$(LANES), log in $(SYNTH_DIR)/synth.log"
	@FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) tools/synth.tcl lanes=$(LANES) vt=$(SYNTH_VT) threads=$(TOOL_THREADS) rtl=$(SYNTH_RTL_DIR) out=$(SYNTH_DIR) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_classes.txt

# Equivalence against the RTL. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real build folder with its inputs in in/.

EQCHECK_DIR := $(shell mkdir -p $(BUILD_DIR) && readlink -f $(BUILD_DIR))/eqcheck
EQCHECK_BUDGET_S ?= 3600
EQCHECK_PLACED_NETLIST ?= $(FLOW_DIR)/placed.v

# $(1) folder, $(2) netlist, $(3) outputs that the netlist lacks, $(4) constants,
# $(5) reference RTL if not the checkout's
define eqcheck_recipe
	@rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log
	@mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top gibbon_ske -G LANES=$(LANES) --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(EQCHECK_LIBERTY)) $(addprefix --remove-port ,$(3)) \
	  -o $(1)/in/reference.v --findings $(1)/reference.findings $(or $(5),$(SYNTH_SOURCES)) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	@if [ -n "$(3)" ]; then tclsh tools/remove_port.tcl $(2) gibbon_ske $(1)/in/netlist.v $(3); \
	  else cp $(2) $(1)/in/netlist.v; fi
	@cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQCHECK_LIBERTY),'$(lib)'))|" \
	  -e "s|@CONSTANTS@|$(4)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  tools/eqcheck_job.yaml > $(1)/job.yaml
	@echo "equivalence of $(2), log in $(1)/eqcheck.out"
	@cd $(1) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; echo "exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

equiv-synth: $(EQCHECK_DIR)/synth/verdict

$(EQCHECK_DIR)/synth/inputs.sha256: tools-stamp | $(SYNTH_NETLIST)
	$(call content_stamp,$(SYNTH_NETLIST) $(SYNTH_SOURCES) tools/eqcheck_job.yaml tools/tools.mk,lanes=$(LANES))

$(EQCHECK_DIR)/synth/verdict: $(EQCHECK_DIR)/synth/inputs.sha256
	@rm -f $@
	$(call eqcheck_recipe,$(EQCHECK_DIR)/synth,$(SYNTH_NETLIST),,)
	@cp $(EQCHECK_DIR)/synth/eqcheck.out $@

equiv-placed: $(EQCHECK_DIR)/placed/verdict

$(EQCHECK_DIR)/placed/inputs.sha256: tools-stamp | $(SYNTH_NETLIST) $(EQCHECK_PLACED_NETLIST)
	$(call content_stamp,$(EQCHECK_PLACED_NETLIST) $(SYNTH_SOURCES) tools/eqcheck_job.yaml tools/remove_port.tcl tools/tools.mk,lanes=$(LANES))

$(EQCHECK_DIR)/placed/verdict: $(EQCHECK_DIR)/placed/inputs.sha256
	@rm -f $@
	$(call eqcheck_recipe,$(EQCHECK_DIR)/placed,$(EQCHECK_PLACED_NETLIST),scan_out,scan_en: 0)
	@cp $(EQCHECK_DIR)/placed/eqcheck.out $@

# The two-lane part's synthesized netlist against release 3.0's RTL (RTL
# freeze 118eb1f): make PART=lanes2 equiv-release3. It proved them equal up to
# commit 6644e73. The run-control mend of commit 6cf8f84 changes the two-lane
# function, so from there on the two are not equal, and the target is kept for
# the earlier commits. The reference files come out of the repository's history.
RELEASE3_COMMIT ?= 118eb1f
RELEASE3_RTL := $(EQCHECK_DIR)/release3/rtl
release3_sources = $(patsubst $(SYNTH_RTL_DIR)/%,$(RELEASE3_RTL)/%,$(SYNTH_SOURCES))

equiv-release3: tools-stamp $(SYNTH_NETLIST)
	@test "$(LANES)" = 2 || { echo "equiv-release3 compares the two-lane part: make PART=lanes2 equiv-release3"; exit 1; }
	@rm -rf $(RELEASE3_RTL) && mkdir -p $(RELEASE3_RTL)
	@git archive $(RELEASE3_COMMIT) rtl | tar -x -C $(RELEASE3_RTL) --strip-components=1
	@echo "release 3.0 RTL from $$(git rev-parse --short $(RELEASE3_COMMIT)): $$(ls $(RELEASE3_RTL) | wc -l) files"
	$(call eqcheck_recipe,$(EQCHECK_DIR)/release3,$(SYNTH_NETLIST),,,$(release3_sources))

tools-stamp:
