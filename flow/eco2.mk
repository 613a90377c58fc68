# Recovery ECO 2 on the routed database of ECO 1, after flow/eco.mk

ECO2_DIR := build/eco2
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_CONFIG := signoff/gibbon_ske_eco2.toml

# Guard band in ps, derived in the ECO document
ECO2_GUARD_SETUP := 55
ECO2_GUARD_HOLD := 25

ECO2_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(ECO2_FLOW) FLOW_SDC=$(ECO_SDC) NUM_THREADS=$(NUM_THREADS) \
  ECO2_GUARD_SETUP=$(ECO2_GUARD_SETUP) ECO2_GUARD_HOLD=$(ECO2_GUARD_HOLD)
ECO2_COMMON := flow/eco2_procs.tcl flow/eco_procs.tcl flow/platform.tcl

.PHONY: eco2 eco2-signoff eco2-survey eco2-plan

eco2: $(ECO2_FLOW)/final.gds

# Stages, each redone when the content of its inputs changes. A failed stage
# leaves no result; what it wrote is kept beside it as .failed.
define eco2_stage
	@mkdir -p $(ECO2_FLOW)/logs
	@echo "ECO 2 stage $(1), log in $(ECO2_FLOW)/logs/$(1).log"
	@$(2) > $(ECO2_FLOW)/logs/$(1).log 2>&1 || { mv -f $@ $@.failed 2>/dev/null; tail -20 $(ECO2_FLOW)/logs/$(1).log; exit 1; }
endef

$(ECO2_FLOW)/1_eco2_recover.sha256: FORCE | $(ECO_FLOW)/final.def
	$(call content_stamp,$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(ECO_SDC) flow/eco2_recover.tcl $(ECO2_COMMON),$(ECO2_GUARD_SETUP) $(ECO2_GUARD_HOLD) $(NUM_THREADS))

$(ECO2_FLOW)/1_eco2_recover.odb: $(ECO2_FLOW)/1_eco2_recover.sha256
	$(call eco2_stage,eco2_recover,$(ECO2_ENV) ECO2_START=$(ECO_FLOW)/final.odb ECO2_START_SPEF=$(ECO_FLOW)/final.spef \
	  $(FLOW_PNR) flow/eco2_recover.tcl)

$(ECO2_FLOW)/2_eco2_route.sha256: FORCE | $(ECO2_FLOW)/1_eco2_recover.odb
	$(call content_stamp,$(ECO2_FLOW)/1_eco2_recover.sha256 flow/eco2_route.tcl $(ECO2_COMMON),$(NUM_THREADS))

$(ECO2_FLOW)/2_eco2_route.odb: $(ECO2_FLOW)/2_eco2_route.sha256
	$(call eco2_stage,eco2_route,$(ECO2_ENV) $(FLOW_PNR) flow/eco2_route.tcl)

$(ECO2_FLOW)/3_eco2_timing.sha256: FORCE | $(ECO2_FLOW)/2_eco2_route.odb
	$(call content_stamp,$(ECO2_FLOW)/2_eco2_route.sha256 flow/eco2_timing.tcl $(ECO2_COMMON),$(ECO2_GUARD_SETUP) $(ECO2_GUARD_HOLD))

$(ECO2_FLOW)/3_eco2_timing.odb: $(ECO2_FLOW)/3_eco2_timing.sha256
	$(call eco2_stage,eco2_timing,$(ECO2_ENV) $(FLOW_PNR) flow/eco2_timing.tcl)

$(ECO2_FLOW)/final.sha256: FORCE | $(ECO2_FLOW)/3_eco2_timing.odb
	$(call content_stamp,$(ECO2_FLOW)/3_eco2_timing.sha256 flow/eco2_finish.tcl flow/platform.tcl,)

$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/final.sha256
	$(call eco2_stage,eco2_finish,$(ECO2_ENV) $(FLOW_PNR) flow/eco2_finish.tcl)

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def flow/gds.py
	$(call eco2_stage,eco2_gds,klayout -zz -r flow/gds.py -rd def_file=$(ECO2_FLOW)/final.def \
	  -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 -rd report=$(ECO2_FLOW)/reports/eco2_gds.txt)

# Classes, flavours, areas and slacks of every cell before and after, and the
# tables of the plan and the run record; power comes from each layout's
# sign-off run where it has been made
ECO2_SURVEY := $(ECO2_DIR)/survey

$(ECO2_SURVEY)/cells_%.tsv: FORCE
	@mkdir -p $(@D) $(ECO2_FLOW)/logs
	@src=$(if $(filter release_1_2,$*),$(ECO_FLOW),$(ECO2_FLOW)); \
	  $(ECO2_ENV) FLOW_BUILD=$(ECO2_SURVEY) ECO2_DB=$$src/final.odb ECO2_SPEF=$$src/final.spef ECO2_CELLS=$@ \
	  $(FLOW_PNR) flow/eco2_survey.tcl > $(ECO2_SURVEY)/$*.log 2>&1 || { tail -20 $(ECO2_SURVEY)/$*.log; rm -f $@; exit 1; }

ECO2_LEFS := $(foreach flavour,R L,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

eco2-survey: $(ECO2_SURVEY)/cells_release_1_2.tsv $(ECO2_SURVEY)/cells_release_1_3.tsv
	python3 flow/eco2_survey.py --before $(ECO2_SURVEY)/cells_release_1_2.tsv --after $(ECO2_SURVEY)/cells_release_1_3.tsv \
	  --power-before $(SIGNOFF_DIR)/eco1/power/instances.tsv --power-after $(SIGNOFF_DIR)/eco2/power/instances.tsv \
	  --report-before $(SIGNOFF_DIR)/eco1/report.json --report-after $(SIGNOFF_DIR)/eco2/report.json \
	  --changes $(ECO2_FLOW)/reports/eco2_final_changes.txt $(ECO2_LEFS) --out $(ECO2_SURVEY)/tables.rst

# The plan's tables, from release 1.2 alone and the recovery step's list
eco2-plan: $(ECO2_SURVEY)/cells_release_1_2.tsv $(ECO2_FLOW)/1_eco2_recover.odb
	python3 flow/eco2_survey.py --before $(ECO2_SURVEY)/cells_release_1_2.tsv \
	  --power-before $(SIGNOFF_DIR)/eco1/power/instances.tsv --report-before $(SIGNOFF_DIR)/eco1/report.json \
	  --changes $(ECO2_FLOW)/eco2_changes.txt $(ECO2_LEFS) --out $(ECO2_SURVEY)/plan.rst

# Sign-off of the recovery ECO's layout
eco2-signoff: $(ECO2_FLOW)/final.gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO2_CONFIG) --record --out $(SIGNOFF_DIR)/eco2

# The project's own checks on the layout; the sources are ECO 1's patched copy
ECO2_CHECK_VARS = CHECK_NETLIST=$(ECO2_FLOW)/final.v CHECK_FINAL_DEF=$(ECO2_FLOW)/final.def \
  CHECK_PLACED_DEF=$(ECO2_FLOW)/final.def CHECK_SPEF=$(ECO2_FLOW)/final.spef CHECK_DIR=build/checks/eco2 \
  CHECK_CONSTRAINTS=$(ECO_SRC)/constraints CHECK_RTL=$(ECO_SRC)/rtl CHECK_DESIGN=$(ECO_SRC)/design.json \
  BANK_SPEF=$(ECO2_FLOW)/final.spef

.PHONY: eco2-checks eco2-check-floorplan eco2-views eco2-views-commit eco2-handoff-sdc-check eco2-pin-table-check \
  eco2-image

eco2-checks: $(ECO2_FLOW)/final.def
	@$(MAKE) -k --no-print-directory $(ECO2_CHECK_VARS) scan_shift four_state latency clock_slew clock_gating \
	  crossing_paths bank_read

eco2-check-floorplan: $(ECO2_FLOW)/final.def
	@$(ECO2_ENV) FLOW_DEF=$(ECO2_FLOW)/final.def $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# Idle power of the layouts of releases 1.2 and 1.3, from a gate-level run
.PHONY: eco-idle-power eco2-idle-power

eco-idle-power: $(ECO_FLOW)/final.def
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) CHECK_SOURCES=$(ECO_SRC) idle_power

eco2-idle-power: $(ECO2_FLOW)/final.def
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) CHECK_SOURCES=$(ECO_SRC) idle_power

# Clock-tree pins over 60 ps at TT and SS on the layouts of releases 1.2 and 1.3
.PHONY: eco-clock-tree-slew eco2-clock-tree-slew

eco-clock-tree-slew: $(ECO_FLOW)/final.def
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) clock_tree_slew

eco2-clock-tree-slew: $(ECO2_FLOW)/final.def
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) clock_tree_slew

# Hand-off views of release 1.3, committed in views/. Release 1.2's stay in
# views/release_1_2/: ECO 1's own commit target still writes into views/, so
# it is not used any more.
ECO2_VIEWS_VARS = VIEWS_DIR=$(ECO2_DIR)/views VIEWS_SOURCE=$(ECO2_FLOW) VIEWS_CONSTRAINTS=$(ECO_SRC)/constraints \
  VIEWS_COMMIT_DIR=views SIGNOFF_FULL_DIR=$(SIGNOFF_DIR)/eco2

eco2-views: $(ECO2_FLOW)/final.gds $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) views

eco2-views-commit: eco2-views
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) views-commit

eco2-handoff-sdc-check: eco2-views
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) handoff-sdc-check

eco2-pin-table-check: eco2-views
	@$(MAKE) --no-print-directory $(ECO2_VIEWS_VARS) pin-table-check

# Picture of the layout with the changed cells marked
$(ECO2_FLOW)/reports/eco2_layout.png: $(ECO2_FLOW)/final.def flow/eco2_image.tcl flow/eco_image.py
	@$(ECO2_ENV) $(FLOW_PNR) flow/eco2_image.tcl > $(ECO2_FLOW)/logs/eco2_image.log 2>&1 \
	  || { tail -20 $(ECO2_FLOW)/logs/eco2_image.log; exit 1; }
	@python3 flow/eco_image.py $(ECO2_FLOW)/reports/eco2_cells_places.txt $@

eco2-image: $(ECO2_FLOW)/reports/eco2_layout.png

# The removed hold buffers as the [frozen] exceptions of the configuration
.PHONY: eco2-except
eco2-except: $(ECO2_FLOW)/final.def
	@awk '$$1 == "removed" { printf "%s\"%s\",", (n++ % 8 ? " " : (n > 1 ? "\n  " : "  ")), $$2 } END { print "" }' \
	  $(ECO2_FLOW)/reports/eco2_final_changes.txt
