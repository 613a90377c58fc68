# Functional ECO 1 on the routed database of release 1.1, after flow/backend.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/gibbon_ske.v
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/design.patch eco/constraints.patch
ECO_BASE = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)) design.json
ECO_SDC := $(ECO_SRC)/constraints/gibbon_ske_flow.sdc
ECO_CONFIG := signoff/gibbon_ske_eco1.toml
ECO_LIBERTY = $(call asap7_liberty,RVT$(comma)LVT$(comma)SLVT) $(MACRO_LIBERTY)
ECO_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(ECO_SDC) NUM_THREADS=$(NUM_THREADS) \
  ECO_REPAIR_SETTINGS='$(ECO_REPAIR_SETTINGS)' HOLD_TOOL_OPTIONS='$(HOLD_TOOL_OPTIONS)'

.PHONY: eco eco-src eco-signoff eco-signoff-function

eco: $(ECO_FLOW)/final.gds

# Patched copy
# The patches apply to a fresh copy of release 1.1's files, without fuzz, or
# the step stops.
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO_BASE) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(ECO_SRC)/design.json $@
	@cp -r rtl tb constraints design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --fuzz=0 -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply"; exit 1; }; done
	@sha256sum $(ECO_PATCHES) > $@

# Logic difference against the routed netlist
$(ECO_DIR)/plan.tcl: $(ECO_SYNTH_NETLIST) $(FLOW_DIR)/final.def flow/eco_logic.py
	python3 flow/eco_logic.py --patched $(ECO_SYNTH_NETLIST) --start $(FLOW_DIR)/final.v \
	  --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/plan.json --tcl $@.next --report $(ECO_DIR)/logic.txt
	@mv -f $@.next $@

# Arrival and slew of every clock pin of release 1.1 at SS, from which the
# clock step picks the ECO's taps (a table only: the limit is the typical
# corner's and is judged by sign-off)
ECO_TREE := $(ECO_DIR)/tree/func_SS.pins

$(ECO_TREE).clk: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef $(sort $(wildcard constraints/*.sdc)) scripts/clock_slew.py scripts/clock_slew.tcl
	$(PYTHON) scripts/clock_slew.py --constraints constraints --def $(FLOW_DIR)/final.def \
	  --spef $(FLOW_DIR)/final.spef --mode func=gibbon_ske_func.sdc --corner SS --limit 1000 --pins \
	  --out $(ECO_DIR)/tree --threads $(NUM_THREADS) > $(ECO_DIR)/tree.log 2>&1 || { cat $(ECO_DIR)/tree.log; exit 1; }

# Cells and placement; clocks; routes; timing and repair; fill and views
$(ECO_FLOW)/1_eco_cells.odb: $(ECO_DIR)/plan.tcl flow/eco_cells.tcl flow/eco_procs.tcl flow/platform.tcl
	@mkdir -p $(ECO_FLOW)/logs
	$(call eco_stage,eco_cells,$(ECO_ENV) ECO_START=$(FLOW_DIR)/final.odb ECO_PLAN=$(ECO_DIR)/plan.tcl $(FLOW_PNR) flow/eco_cells.tcl)

$(ECO_FLOW)/2_eco_clock.odb: $(ECO_FLOW)/1_eco_cells.odb $(ECO_TREE).clk flow/eco_clock.tcl flow/eco_procs.tcl
	$(call eco_stage,eco_clock,$(ECO_ENV) ECO_PLAN=$(ECO_DIR)/plan.tcl ECO_TREE=$(ECO_TREE) $(FLOW_PNR) flow/eco_clock.tcl)

$(ECO_FLOW)/3_eco_route.odb: $(ECO_FLOW)/2_eco_clock.odb flow/eco_route.tcl
	$(call eco_stage,eco_route,$(ECO_ENV) $(FLOW_PNR) flow/eco_route.tcl)

$(ECO_FLOW)/4_eco_timing.odb: $(ECO_FLOW)/3_eco_route.odb flow/eco_timing.tcl $(ECO_SRC)/applied tools/eco_tools.mk tools/tools.mk
	$(call eco_stage,eco_timing,$(ECO_ENV) $(FLOW_PNR) flow/eco_timing.tcl)

$(ECO_FLOW)/final.def: $(ECO_FLOW)/4_eco_timing.odb flow/eco_finish.tcl
	$(call eco_stage,eco_finish,$(ECO_ENV) ECO_START=$(FLOW_DIR)/final.odb $(FLOW_PNR) flow/eco_finish.tcl)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(call eco_stage,eco_gds,klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW)/final.def \
	  -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 -rd report=$(ECO_FLOW)/reports/eco_gds.txt)

# $(1) stage, $(2) command. A failed stage leaves no result; what it wrote is
# kept beside it as .failed for the diagnosis.
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	@echo "ECO stage $(1), log in $(ECO_FLOW)/logs/$(1).log"
	@$(2) > $(ECO_FLOW)/logs/$(1).log 2>&1 || { mv -f $@ $@.failed 2>/dev/null; tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1; }
endef

# Sign-off of the ECO layout, and of its function alone
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_CONFIG) --record --out $(SIGNOFF_DIR)/eco1

eco-signoff-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants --out $(SIGNOFF_DIR)/eco1_function

# The project's own checks on the ECO layout and its patched sources
ECO_CHECK_VARS = CHECK_NETLIST=$(ECO_FLOW)/final.v CHECK_FINAL_DEF=$(ECO_FLOW)/final.def \
  CHECK_PLACED_DEF=$(ECO_FLOW)/final.def CHECK_SPEF=$(ECO_FLOW)/final.spef CHECK_DIR=build/checks/eco \
  CHECK_CONSTRAINTS=$(ECO_SRC)/constraints CHECK_RTL=$(ECO_SRC)/rtl CHECK_DESIGN=$(ECO_SRC)/design.json \
  BANK_SPEF=$(ECO_FLOW)/final.spef

.PHONY: eco-checks eco-check-floorplan

eco-checks: $(ECO_FLOW)/final.def
	@$(MAKE) -k --no-print-directory $(ECO_CHECK_VARS) scan_shift four_state latency clock_slew clock_gating \
	  crossing_paths bank_read

# Floorplan and scan settings of the ECO layout
eco-check-floorplan: $(ECO_FLOW)/final.def
	@$(ECO_ENV) FLOW_DEF=$(ECO_FLOW)/final.def $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Hand-off views of release 1.2 from the ECO layout, committed in views/
ECO_VIEWS_VARS = VIEWS_DIR=$(ECO_DIR)/views VIEWS_SOURCE=$(ECO_FLOW) VIEWS_CONSTRAINTS=$(ECO_SRC)/constraints \
  VIEWS_COMMIT_DIR=views SIGNOFF_FULL_DIR=$(SIGNOFF_DIR)/eco1

.PHONY: eco-views eco-views-commit eco-handoff-sdc-check eco-pin-table-check

eco-views: $(ECO_FLOW)/final.gds $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views

eco-views-commit: eco-views
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) views-commit

eco-handoff-sdc-check: eco-views
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) handoff-sdc-check

eco-pin-table-check: eco-views
	@$(MAKE) --no-print-directory $(ECO_VIEWS_VARS) pin-table-check

# Picture of the ECO layout with its cells marked
$(ECO_FLOW)/reports/eco_layout.png: $(ECO_FLOW)/final.def flow/eco_image.tcl flow/eco_image.py
	@$(ECO_ENV) $(FLOW_PNR) flow/eco_image.tcl > $(ECO_FLOW)/logs/eco_image.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/logs/eco_image.log; exit 1; }
	@python3 flow/eco_image.py $(ECO_FLOW)/reports/eco_cells_places.txt $@

.PHONY: eco-image
eco-image: $(ECO_FLOW)/reports/eco_layout.png
