# Release 2.1: metal-only ECO on the spare cells of release 2.0's routed
# database, after flow/backend.mk

METAL_DIR := build/metal_eco
METAL_SRC := $(METAL_DIR)/src
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/gibbon_ske.v
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_BASE = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)) design.json
METAL_CONFIG := signoff/gibbon_ske_metal_eco.toml

.PHONY: metal-eco metal-eco-src metal-eco-signoff metal-eco-function

metal-eco: $(METAL_LAYOUT)/final.gds

# Patched copy
# The patches apply to a fresh copy of release 2.0's files without fuzz, or the
# step stops.
metal-eco-src: $(METAL_SRC)/applied

$(METAL_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(METAL_BASE) $(METAL_PATCHES),)

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha256
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/constraints $(METAL_SRC)/design.json $@
	@cp -r rtl tb constraints design.json $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(METAL_SRC) < $$patch > $(METAL_DIR)/patch.log 2>&1 \
	    || { cat $(METAL_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; done
	@sha256sum $(METAL_PATCHES) > $@

# Function of the patched copy alone
metal-eco-function: $(METAL_SRC)/applied
	signoff run $(METAL_CONFIG) --only design,bench,coverage,mutants --out $(SIGNOFF_DIR)/metal_eco_function

# Plan: gate list on spare cells, checked by simulation against the patched
# netlist
METAL_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_256x32 fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
METAL_LIBERTY = $(call asap7_liberty,RVT$(comma)LVT$(comma)SLVT) $(MACRO_LIBERTY)
METAL_ENV = FLOW_HOME=$(FLOW_HOME) METAL_BUILD=$(METAL_LAYOUT) NUM_THREADS=$(NUM_THREADS) \
  METAL_PLAN=$(METAL_DIR)/plan/plan.tcl METAL_START=$(FLOW_DIR)/final.def METAL_CONSTRAINTS=$(METAL_SRC)/constraints

# Inputs of each step by content, the step before included
metal_inputs.plan := flow/metal_eco_plan.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(METAL_SYNTH_NETLIST)
metal_inputs.connected := flow/metal_eco_connect.tcl flow/metal_eco_read.tcl $(METAL_DIR)/plan/plan.tcl
metal_inputs.trimmed := flow/metal_eco_trim.py $(METAL_LAYOUT)/connected.def
metal_inputs.routed_nets := flow/metal_eco_route.tcl $(METAL_LAYOUT)/trimmed.def
metal_inputs.final := flow/metal_eco_splice.py flow/metal_eco_finish.tcl $(METAL_LAYOUT)/routed_nets.def
metal_inputs.gds := flow/gds.py $(METAL_LAYOUT)/final.def

$(METAL_DIR)/stamps/%.sha256: FORCE
	$(call content_stamp,$(metal_inputs.$*),$(FLOW_PNR))

# Each stamp is taken once the step before has run
$(METAL_DIR)/stamps/plan.sha256: $(METAL_SYNTH_NETLIST) $(FLOW_DIR)/final.def
$(METAL_DIR)/stamps/connected.sha256: $(METAL_DIR)/plan/plan.tcl
$(METAL_DIR)/stamps/trimmed.sha256: $(METAL_LAYOUT)/connected.def
$(METAL_DIR)/stamps/routed_nets.sha256: $(METAL_LAYOUT)/trimmed.def
$(METAL_DIR)/stamps/final.sha256: $(METAL_LAYOUT)/routed_nets.def
$(METAL_DIR)/stamps/gds.sha256: $(METAL_LAYOUT)/final.def

# $(1) step, $(2) command. A failed step leaves no result.
define metal_step
	@mkdir -p $(METAL_LAYOUT)/logs
	@echo "metal fix step $(1), log in $(METAL_LAYOUT)/logs/$(1).log"
	@$(2) > $(METAL_LAYOUT)/logs/$(1).log 2>&1 || { rm -f $@; tail -20 $(METAL_LAYOUT)/logs/$(1).log; exit 1; }
endef

$(METAL_DIR)/plan/plan.tcl: $(METAL_DIR)/stamps/plan.sha256
	@mkdir -p $(@D)
	$(call metal_step,plan,python3 flow/metal_eco_plan.py --start $(FLOW_DIR)/final.v --def $(FLOW_DIR)/final.def \
	  --patched $(METAL_SYNTH_NETLIST) --liberty $(METAL_LIBERTY) --lef $(METAL_LEFS) \
	  --out $(METAL_DIR)/plan/plan.json --tcl $@ --report $(METAL_DIR)/plan/plan.txt)

$(METAL_LAYOUT)/connected.def: $(METAL_DIR)/stamps/connected.sha256
	$(call metal_step,connect,$(METAL_ENV) $(FLOW_PNR) flow/metal_eco_connect.tcl)

$(METAL_LAYOUT)/trimmed.def: $(METAL_DIR)/stamps/trimmed.sha256
	$(call metal_step,trim,python3 flow/metal_eco_trim.py --def $(METAL_LAYOUT)/connected.def \
	  --plan $(METAL_DIR)/plan/plan.json --lef $(METAL_LEFS) --out $@ --report $(METAL_LAYOUT)/reports/trim.txt)

$(METAL_LAYOUT)/routed_nets.def: $(METAL_DIR)/stamps/routed_nets.sha256
	$(call metal_step,route,$(METAL_ENV) $(FLOW_PNR) flow/metal_eco_route.tcl)

# The spliced DEF, then its checks, netlist, database and parasitics
$(METAL_LAYOUT)/final.def: $(METAL_DIR)/stamps/final.sha256
	$(call metal_step,splice,python3 flow/metal_eco_splice.py --trimmed $(METAL_LAYOUT)/trimmed.def \
	  --routed $(METAL_LAYOUT)/routed_nets.def --plan $(METAL_DIR)/plan/plan.json --out $(METAL_LAYOUT)/spliced.def)
	@mv -f $(METAL_LAYOUT)/spliced.def $@
	$(call metal_step,finish,$(METAL_ENV) $(FLOW_PNR) flow/metal_eco_finish.tcl)

$(METAL_LAYOUT)/final.gds: $(METAL_DIR)/stamps/gds.sha256
	$(call metal_step,gds,klayout -zz -r flow/gds.py -rd def_file=$(METAL_LAYOUT)/final.def \
	  -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 -rd report=$(METAL_LAYOUT)/reports/gds.txt)

# Slack of the new paths in each mode at SS and FF: estimated on the
# connected layout before routing, and on the routed one
.PHONY: metal-eco-timing metal-eco-estimate

metal-eco-timing: $(METAL_LAYOUT)/final.def $(METAL_SRC)/applied
	$(call metal_step,timing_func,$(METAL_ENV) METAL_MODE=func $(FLOW_PNR) flow/metal_eco_timing.tcl)
	$(call metal_step,timing_shift,$(METAL_ENV) METAL_MODE=shift $(FLOW_PNR) flow/metal_eco_timing.tcl)

metal-eco-estimate: $(METAL_LAYOUT)/connected.def $(METAL_SRC)/applied
	$(call metal_step,estimate_func,$(METAL_ENV) METAL_MODE=func METAL_ESTIMATE=1 $(FLOW_PNR) flow/metal_eco_timing.tcl)
	$(call metal_step,estimate_shift,$(METAL_ENV) METAL_MODE=shift METAL_ESTIMATE=1 $(FLOW_PNR) flow/metal_eco_timing.tcl)

# Sign-off of the fixed layout
metal-eco-signoff: $(METAL_LAYOUT)/final.gds $(METAL_SYNTH_NETLIST)
	signoff run $(METAL_CONFIG) --record --out $(SIGNOFF_DIR)/metal_eco

# The project's own checks on the fixed layout and the patched sources
METAL_SIGNOFF_DIR := $(SIGNOFF_DIR)/metal_eco
METAL_CHECK_VARS = CHECK_NETLIST=$(METAL_LAYOUT)/final.v CHECK_FINAL_DEF=$(METAL_LAYOUT)/final.def \
  CHECK_PLACED_DEF=$(METAL_LAYOUT)/final.def CHECK_SPEF=$(METAL_LAYOUT)/final.spef CHECK_DIR=build/checks/metal_eco \
  CHECK_CONSTRAINTS=$(METAL_SRC)/constraints CHECK_RTL=$(METAL_SRC)/rtl CHECK_DESIGN=$(METAL_SRC)/design.json \
  CHECK_SOURCES=$(METAL_SRC) SIGNOFF_FULL_DIR=$(METAL_SIGNOFF_DIR)

.PHONY: metal-eco-checks metal-eco-check-floorplan metal-eco-clock-tree-slew

metal-eco-checks: $(METAL_LAYOUT)/final.def $(METAL_SRC)/applied
	@$(MAKE) -k --no-print-directory $(METAL_CHECK_VARS) scan_shift four_state latency clock_gating crossing_paths \
	  bank_read clock_skew idle_power

metal-eco-clock-tree-slew: $(METAL_LAYOUT)/final.def $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory $(METAL_CHECK_VARS) clock_tree_slew

# Floorplan and scan settings of the fixed layout, with the spares used by group
metal-eco-check-floorplan: $(METAL_LAYOUT)/final.def
	@$(FLOW_ENV) FLOW_DEF=$(METAL_LAYOUT)/final.def $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Hand-off views of release 2.1, committed in views/release_2_1; its pin
# table must equal release 2.0's
METAL_VIEWS_VARS = VIEWS_DIR=$(METAL_DIR)/views VIEWS_SOURCE=$(METAL_LAYOUT) VIEWS_CONSTRAINTS=$(METAL_SRC)/constraints \
  VIEWS_COMMIT_DIR=views/release_2_1 SIGNOFF_FULL_DIR=$(METAL_SIGNOFF_DIR)

.PHONY: metal-eco-views metal-eco-views-commit metal-eco-handoff-sdc-check metal-eco-pin-table-check

metal-eco-views: $(METAL_LAYOUT)/final.gds $(METAL_SRC)/applied
	@$(MAKE) --no-print-directory $(METAL_VIEWS_VARS) views

metal-eco-views-commit: metal-eco-views
	@$(MAKE) --no-print-directory $(METAL_VIEWS_VARS) views-commit

metal-eco-handoff-sdc-check: metal-eco-views
	@$(MAKE) --no-print-directory $(METAL_VIEWS_VARS) handoff-sdc-check

metal-eco-pin-table-check: metal-eco-views
	@$(MAKE) --no-print-directory $(METAL_VIEWS_VARS) pin-table-check

# Picture of the fixed layout with the spare groups and the used spare cells
$(METAL_LAYOUT)/reports/layout_spares.png: $(METAL_LAYOUT)/final.def flow/layout_image.tcl flow/layout_image.py
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) FLOW_BUILD=$(METAL_LAYOUT) $(FLOW_OPENROAD) flow/layout_image.tcl \
	  > $(METAL_LAYOUT)/logs/layout_image.log 2>&1 || { tail -20 $(METAL_LAYOUT)/logs/layout_image.log; exit 1; }
	@python3 flow/layout_image.py $(METAL_LAYOUT)/reports/layout.png $(METAL_LAYOUT)/reports/spare_places.txt $@

.PHONY: metal-eco-image
metal-eco-image: $(METAL_LAYOUT)/reports/layout_spares.png

# The floorplan check on a copy of the fixed layout in which input A1 of
# spare_4_oa21, a used spare, is back on its group's tie net
METAL_FLOORPLAN_BAD := build/checks/metal_eco/check_floorplan_bad

metal-eco-check-floorplan_fails: $(METAL_LAYOUT)/final.def
	@mkdir -p $(METAL_FLOORPLAN_BAD)
	@env FLOW_HOME=$(FLOW_HOME) SPARE_DEF=$(METAL_LAYOUT)/final.def SPARE_BAD_DEF=$(METAL_FLOORPLAN_BAD)/used_spare.def \
	  SPARE_INST=spare_4_oa21 SPARE_PIN=A1 SPARE_NET=spare_4_low $(FLOW_OPENROAD) tests/check_floorplan/spare_input.tcl \
	  > $(METAL_FLOORPLAN_BAD)/used_spare.log 2>&1 || { tail -20 $(METAL_FLOORPLAN_BAD)/used_spare.log; exit 1; }
	$(call expect_failure,check_floorplan,$(METAL_FLOORPLAN_BAD)/check.log,env FLOW_HOME=$(FLOW_HOME) \
	  FLOW_DEF=$(METAL_FLOORPLAN_BAD)/used_spare.def $(FLOW_OPENROAD) scripts/check_floorplan.tcl,^FAIL spare cells .*spare_4_oa21/A1 of a used spare is still on spare_4_low)

# DRC draws with two more seeds, each in its own folder, and the windows that
# hold the fix's wire against all three draws; on the whole sign-off's draw
# alone the window check must fail
METAL_DRC_SEEDS := 32 40
METAL_DRC_RUNS = $(METAL_SIGNOFF_DIR) $(foreach seed,$(METAL_DRC_SEEDS),$(SIGNOFF_DIR)/metal_eco_drc_$(seed))
drc_windows_run = $(or $(PYTHON_EXE),python3) scripts/drc_windows.py --def $(METAL_LAYOUT)/final.def --plan $(METAL_DIR)/plan/plan.json

.PHONY: metal-eco-drc-draws metal-eco-drc-windows_fails metal-eco-check-floorplan_fails

metal-eco-drc-draws: $(METAL_LAYOUT)/final.gds
	@test -f $(METAL_SIGNOFF_DIR)/report.json || { echo "no $(METAL_SIGNOFF_DIR): run make metal-eco-signoff first"; exit 1; }
	@for seed in $(METAL_DRC_SEEDS); do \
	  signoff run $(METAL_CONFIG) --only drc --seed $$seed --out $(SIGNOFF_DIR)/metal_eco_drc_$$seed || exit 1; done
	@$(drc_windows_run) --runs $(METAL_DRC_RUNS)

metal-eco-drc-windows_fails: $(METAL_LAYOUT)/final.def
	$(call expect_failure,drc_windows,build/checks/metal_eco/drc_windows_bad/check.log,$(drc_windows_run) \
	  --runs $(METAL_SIGNOFF_DIR),^FAIL drc_windows: [0-9]+ of 15 windows with the fix.s wire were not drawn)
