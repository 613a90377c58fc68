# Hand-off views of the routed block, after flow/flow.mk and flow/backend.mk

VIEWS_DIR ?= $(BUILD_DIR)/views

# Where the routed layout comes from, the constraints it was signed off with,
# and the folder of the committed views
VIEWS_SOURCE ?= $(FLOW_DIR)
VIEWS_CONSTRAINTS ?= constraints
VIEWS_COMMIT_DIR ?= views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func func1250 shift
VIEWS_STA ?= sta -no_init -exit
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(VIEWS_DIR) NUM_THREADS=$(TOOL_THREADS) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS) \
  VIEWS_TOOLS='$(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)'
VIEWS_SCRIPTS := flow/views.tcl flow/platform.tcl

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/gibbon_ske.,odb def gds v)
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gibbon_ske_$(corner).spef)
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gibbon_ske_$(corner).lib)
VIEWS_HANDOFF_SDC := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/gibbon_ske_$(mode)_$(corner).sdc))
VIEWS_COMMITTED := $(VIEWS_COMMIT_DIR)/gibbon_ske.lef $(patsubst $(VIEWS_DIR)/%,$(VIEWS_COMMIT_DIR)/%,$(VIEWS_MODELS) $(VIEWS_HANDOFF_SDC))

.PHONY: views views_fails views-commit pin-table pin-table-check handoff-sdc-check handoff-sdc-check_fails \
  integration-sdc-check integration-sdc-check_fails

views: $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_HANDOFF_SDC) $(VIEWS_DIR)/gibbon_ske.lef $(VIEWS_MODELS) \
  $(VIEWS_DIR)/check/models_passed $(VIEWS_DIR)/pin_table.rst
	@ls -l $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_HANDOFF_SDC) $(VIEWS_DIR)/gibbon_ske.lef $(VIEWS_MODELS) \
	  $(VIEWS_DIR)/pin_table.rst
	@echo "model check in $(VIEWS_DIR)/model_check.rst"

# $(1) step name in the log, $(2) command. A failed step leaves no result.
define views_step
	@mkdir -p $(VIEWS_DIR)/logs
	@start=$$(date +%s); \
	  $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_DIR)/logs/$(1).log; exit 1; }; \
	  echo "views $(1) $$(( $$(date +%s) - start )) s"
endef

# Routed layout
# The views follow the routed layout as it stands and never rebuild it, so
# run `make gds` first after a change. A copy keeps its date while the layout
# is unchanged, so the views behind it are not written again.
$(VIEWS_LAYOUT): $(VIEWS_DIR)/gibbon_ske.%: FORCE
	@test -f $(VIEWS_SOURCE)/final.$* || { echo "no $(VIEWS_SOURCE)/final.$*: run make gds first"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(VIEWS_SOURCE)/final.$* $@ || cp $(VIEWS_SOURCE)/final.$* $@

# Hand-off constraints of each mode and corner in plain SDC, with the
# reference pins of the port budgets written out, one session each. The
# register nearest the mean clock arrival differs from corner to corner, so
# one file for all three would move the budgets by some picoseconds.
$(VIEWS_DIR)/gibbon_ske_%.sdc: $(VIEWS_DIR)/gibbon_ske.v $(VIEWS_SPEF) $(filter-out %_flow.sdc,$(wildcard $(VIEWS_CONSTRAINTS)/*.sdc)) \
  flow/views.tcl
	$(call views_step,sdc_$*,$(VIEWS_ENV) VIEWS_STEP=sdc VIEWS_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEWS_CORNERS=$(word 2,$(subst _, ,$*)) $(VIEWS_STA) flow/views.tcl)

# Functional constraints without set_driving_cell, for the models and their
# check. The chip puts its own drivers at the block's inputs, so a model must
# not count the clock port's driving cell into its arcs.
VIEWS_MODEL_SDC := $(patsubst $(VIEWS_CONSTRAINTS)/%,$(VIEWS_DIR)/model_sdc/%,$(wildcard $(VIEWS_CONSTRAINTS)/*.sdc))

$(VIEWS_DIR)/model_sdc/%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@if grep -q set_driving_cell $@; then echo "set_driving_cell left in $@"; rm -f $@; exit 1; fi

# Parasitics from the routed DEF in OpenROAD, extracted as sign-off extracts
# them, and timing models, one session a corner with only that corner's
# Liberty, because with several loaded every model gets the slow
# clock-to-output. The corners run one after another, so that make -j keeps
# to the thread count.
$(VIEWS_DIR)/gibbon_ske_%.spef: $(VIEWS_DIR)/gibbon_ske.def $(VIEWS_SCRIPTS)
	$(call views_step,spef_$*,$(VIEWS_ENV) VIEWS_STEP=spef VIEWS_CORNER=$* $(FLOW_OPENROAD) flow/views.tcl)

$(VIEWS_DIR)/gibbon_ske_%.lib: $(VIEWS_DIR)/gibbon_ske.odb $(VIEWS_DIR)/gibbon_ske_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_SCRIPTS)
	$(call views_step,model_$*,$(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$* $(FLOW_PNR) flow/views.tcl)

$(VIEWS_DIR)/gibbon_ske_TT.spef: | $(VIEWS_DIR)/gibbon_ske_SS.spef
$(VIEWS_DIR)/gibbon_ske_FF.spef: | $(VIEWS_DIR)/gibbon_ske_TT.spef
$(VIEWS_DIR)/gibbon_ske_SS.lib: | $(VIEWS_DIR)/gibbon_ske_FF.spef
$(VIEWS_DIR)/gibbon_ske_TT.lib: | $(VIEWS_DIR)/gibbon_ske_SS.lib
$(VIEWS_DIR)/gibbon_ske_FF.lib: | $(VIEWS_DIR)/gibbon_ske_TT.lib

# LEF abstract, with every pin checked against the pin order
$(VIEWS_DIR)/gibbon_ske.lef: $(VIEWS_DIR)/gibbon_ske.odb $(VIEWS_SCRIPTS)
	$(call views_step,abstract,$(VIEWS_ENV) VIEWS_STEP=abstract $(FLOW_PNR) flow/views.tcl)
	$(call views_step,abstract_check,$(VIEWS_ENV) VIEWS_STEP=abstract_check $(FLOW_PNR) flow/views.tcl)
	@tail -1 $(VIEWS_DIR)/logs/abstract_check.log

# Model check: boundary arcs of each model against the routed netlist at the
# same corner, into a table for the release record
VIEWS_MODEL_ARCS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/arcs_model_$(corner).txt)
VIEWS_BLOCK_ARCS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/arcs_block_$(corner).txt)

$(VIEWS_DIR)/check/arcs_model_%.txt: $(VIEWS_DIR)/gibbon_ske_%.lib $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call views_step,arcs_model_$*,$(VIEWS_ENV) VIEWS_STEP=arcs_model VIEWS_CORNER=$* $(VIEWS_STA) flow/views.tcl)

$(VIEWS_DIR)/check/arcs_block_%.txt: $(VIEWS_DIR)/gibbon_ske.v $(VIEWS_DIR)/gibbon_ske_%.spef $(VIEWS_MODEL_SDC) flow/views.tcl
	$(call views_step,arcs_block_$*,$(VIEWS_ENV) VIEWS_STEP=arcs_block VIEWS_CORNER=$* $(VIEWS_STA) flow/views.tcl)

$(VIEWS_DIR)/check/models_passed: $(VIEWS_MODEL_ARCS) $(VIEWS_BLOCK_ARCS)
	$(call views_step,arcs_table,$(VIEWS_ENV) VIEWS_STEP=arcs_table VIEWS_CORNERS='$(VIEWS_CORNERS)' tclsh flow/views.tcl)
	@tail -1 $(VIEWS_DIR)/logs/arcs_table.log | tee $@

# Hand-off SDC check: every port's setup and hold slack from each hand-off
# SDC with the hand-off SPEF, in a clean session at each corner, against
# the sign-off run's timing tables for the outputs and against the mode's own
# SDC in a like session for the inputs. The sessions run on one thread each,
# so four go side by side.
VIEWS_PORT_SLACKS := $(foreach kind,handoff signed,$(foreach mode,$(VIEWS_MODES),\
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/check/ports_$(kind)_$(mode)_$(corner).txt)))

# $(1) handoff or signed, $(2) mode and corner (func_SS), $(3) SDC, after the environment
mode_of = $(word 1,$(subst _, ,$(1)))
port_slacks_run = VIEWS_STEP=port_slacks VIEWS_SDC_KIND=$(1) VIEWS_MODE=$(call mode_of,$(2)) \
  VIEWS_CORNER=$(word 2,$(subst _, ,$(2))) VIEWS_SDC=$(3) $(VIEWS_STA) flow/views.tcl

$(VIEWS_DIR)/check/ports_handoff_%.txt: $(VIEWS_HANDOFF_SDC) $(VIEWS_DIR)/gibbon_ske.v $(VIEWS_SPEF) flow/views.tcl
	$(call views_step,ports_handoff_$*,$(VIEWS_ENV) $(call port_slacks_run,handoff,$*,$(VIEWS_DIR)/gibbon_ske_$*.sdc))

$(VIEWS_DIR)/check/ports_signed_%.txt: $(VIEWS_DIR)/gibbon_ske.v $(VIEWS_SPEF) $(wildcard $(VIEWS_CONSTRAINTS)/*.sdc) flow/views.tcl
	$(call views_step,ports_signed_$*,$(VIEWS_ENV) $(call port_slacks_run,signed,$*,$(VIEWS_CONSTRAINTS)/gibbon_ske_$(call mode_of,$*).sdc))

handoff-sdc-check: $(VIEWS_HANDOFF_SDC)
	@$(MAKE) --no-print-directory -j$(TOOL_THREADS) $(VIEWS_PORT_SLACKS)
	$(call views_step,ports_table,$(VIEWS_ENV) VIEWS_STEP=ports_table VIEWS_MODES='$(VIEWS_MODES)' \
	  VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_SIGNOFF_DIR=$(SIGNOFF_FULL_DIR) \
	  VIEWS_SIGNOFF_DIR_func1250=$(SIGNOFF_1250_DIR) tclsh flow/views.tcl)
	@tail -1 $(VIEWS_DIR)/logs/ports_table.log

# The check on bad input: the functional hand-off SDC at SS with its port
# delays moved to the ideal clock edge (reference pins removed), a copy that
# sources a file, no sign-off run, and a sign-off table with one output
# slack cut short
HANDOFF_BAD_DIR := $(VIEWS_DIR)/fails_handoff_sdc
HANDOFF_BAD_ENV = $(VIEWS_ENV) VIEWS_DIR=$(HANDOFF_BAD_DIR)
HANDOFF_SIGNOFF_TABLE := $(SIGNOFF_FULL_DIR)/timing/func/SS/sta.tsv
handoff_table_run = $(HANDOFF_BAD_ENV) VIEWS_STEP=ports_table VIEWS_MODES=func VIEWS_CORNERS=SS \
  VIEWS_SIGNOFF_DIR=$(1) tclsh flow/views.tcl

handoff-sdc-check_fails: $(VIEWS_DIR)/gibbon_ske_func_SS.sdc $(VIEWS_DIR)/check/ports_signed_func_SS.txt
	@test -f $(HANDOFF_SIGNOFF_TABLE) || { echo "no $(HANDOFF_SIGNOFF_TABLE): run the sign-off run first"; exit 1; }
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)/check
	@ln -s ../gibbon_ske.v ../gibbon_ske_SS.spef $(HANDOFF_BAD_DIR)/
	@cp $(VIEWS_DIR)/check/ports_signed_func_SS.txt $(HANDOFF_BAD_DIR)/check/
	@sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/gibbon_ske_func_SS.sdc > $(HANDOFF_BAD_DIR)/ideal_edge.sdc
	@if grep -q reference_pin $(HANDOFF_BAD_DIR)/ideal_edge.sdc; then echo "reference pins left in the bad SDC"; exit 1; fi
	@$(HANDOFF_BAD_ENV) $(call port_slacks_run,handoff,func_SS,$(HANDOFF_BAD_DIR)/ideal_edge.sdc) \
	  > $(HANDOFF_BAD_DIR)/ports_ideal_edge.log 2>&1 || { tail -5 $(HANDOFF_BAD_DIR)/ports_ideal_edge.log; exit 1; }
	$(call expect_failure,hand-off SDC check,$(HANDOFF_BAD_DIR)/ideal_edge.log,env \
	  $(call handoff_table_run,$(SIGNOFF_FULL_DIR)),hand-off SDC check: [0-9]+ of [0-9]+ port slacks differ by more than 1.0 ps)
	$(call expect_failure,hand-off SDC check,$(HANDOFF_BAD_DIR)/no_signoff.log,env \
	  $(call handoff_table_run,$(HANDOFF_BAD_DIR)/signoff_none),hand-off SDC check: no $(HANDOFF_BAD_DIR)/signoff_none/timing/func/SS/sta.tsv)
	@mkdir -p $(HANDOFF_BAD_DIR)/signoff_cut/timing/func/SS
	@awk -F '\t' '!cut && $$1 == "slack" && $$3 == "output setup" { NF = 5; cut = 1 } { print }' OFS='\t' \
	  $(HANDOFF_SIGNOFF_TABLE) > $(HANDOFF_BAD_DIR)/signoff_cut/timing/func/SS/sta.tsv
	$(call expect_failure,hand-off SDC check,$(HANDOFF_BAD_DIR)/signoff_cut.log,env \
	  $(call handoff_table_run,$(HANDOFF_BAD_DIR)/signoff_cut),hand-off SDC check: unread line .slack.max.output setup.1.[0-9.]+. in)
	@{ sed -n 1p $(VIEWS_DIR)/gibbon_ske_func_SS.sdc; echo "source $(VIEWS_CONSTRAINTS)/ports_func.sdc"; \
	  sed 1d $(VIEWS_DIR)/gibbon_ske_func_SS.sdc; } > $(HANDOFF_BAD_DIR)/sourcing.sdc
	$(call expect_failure,hand-off SDC check,$(HANDOFF_BAD_DIR)/sourcing.log,env $(HANDOFF_BAD_ENV) \
	  $(call port_slacks_run,handoff,func_SS,$(HANDOFF_BAD_DIR)/sourcing.sdc),is not plain SDC. line 2 runs source)

# Committed views: the abstract, the models and the hand-off SDC of every
# mode and corner, once the model check passed
views-commit: $(VIEWS_DIR)/gibbon_ske.lef $(VIEWS_MODELS) $(VIEWS_HANDOFF_SDC) $(VIEWS_DIR)/check/models_passed
	@mkdir -p $(VIEWS_COMMIT_DIR)
	@cp $(VIEWS_DIR)/gibbon_ske.lef $(VIEWS_MODELS) $(VIEWS_HANDOFF_SDC) $(VIEWS_COMMIT_DIR)/
	@echo "copied into $(VIEWS_COMMIT_DIR)/: $(notdir $(VIEWS_COMMITTED))"

# Pin table of the release DEF, for the neighbors
PIN_TABLE ?= doc/pin_table.rst

$(VIEWS_DIR)/pin_table.rst: $(VIEWS_DIR)/gibbon_ske.def scripts/pin_table.py
	@python3 scripts/pin_table.py --def $< --out $@

pin-table: $(VIEWS_DIR)/pin_table.rst
	@cp $< $(PIN_TABLE)
	@echo "$(PIN_TABLE) written from $(VIEWS_DIR)/gibbon_ske.def"

pin-table-check: $(VIEWS_DIR)/gibbon_ske.def scripts/pin_table.py
	@python3 scripts/pin_table.py --def $(VIEWS_DIR)/gibbon_ske.def --check $(PIN_TABLE)

# Every check on a bad input: a tap pin moved to M3 in a copy of the
# abstract, the SS and FF models swapped, the SS setup of tx_tap_data[0]
# 30 ps longer, the SS model's area 1 um2 short of the die, and a DEF with
# that pin one track further north
VIEWS_BAD_DIR := $(VIEWS_DIR)/fails
VIEWS_BAD_ENV = $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_BAD_DIR)

views_fails: $(VIEWS_DIR)/gibbon_ske.lef $(VIEWS_MODELS) $(VIEWS_BLOCK_ARCS) $(VIEWS_DIR)/gibbon_ske.def
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)/check
	@ln -s ../gibbon_ske.odb $(VIEWS_BAD_DIR)/gibbon_ske.odb
	@ln -s ../model_sdc $(VIEWS_BAD_DIR)/model_sdc
	@cp $(VIEWS_BLOCK_ARCS) $(VIEWS_BAD_DIR)/check/
	@awk '/PIN tx_tap_data\[0\]$$/ { pin = 1 } pin && /LAYER M4/ { sub("M4", "M3"); pin = 0 } { print }' \
	  $(VIEWS_DIR)/gibbon_ske.lef > $(VIEWS_BAD_DIR)/gibbon_ske.lef
	$(call expect_failure,abstract check,$(VIEWS_BAD_DIR)/abstract_check.log,env $(VIEWS_BAD_ENV) VIEWS_STEP=abstract_check \
	  $(FLOW_PNR) flow/views.tcl,tx_tap_data\[0\] not on the west edge on M4)
	@cp $(VIEWS_DIR)/gibbon_ske_SS.lib $(VIEWS_BAD_DIR)/gibbon_ske_FF.lib
	@cp $(VIEWS_DIR)/gibbon_ske_FF.lib $(VIEWS_BAD_DIR)/gibbon_ske_SS.lib
	@for corner in SS FF; do \
	  $(VIEWS_BAD_ENV) VIEWS_STEP=arcs_model VIEWS_CORNER=$$corner $(VIEWS_STA) flow/views.tcl \
	    > $(VIEWS_BAD_DIR)/arcs_model_$$corner.log 2>&1 || { tail -5 $(VIEWS_BAD_DIR)/arcs_model_$$corner.log; exit 1; }; done
	$(call expect_failure,model check,$(VIEWS_BAD_DIR)/swapped.log,env $(VIEWS_BAD_ENV) VIEWS_STEP=arcs_table \
	  VIEWS_CORNERS='SS FF' tclsh flow/views.tcl,model check: [0-9]+ of 22 figures beyond the tolerance)
	@awk '/pin\("tx_tap_data\[0\]"\)/ { pin = 1 } pin && /timing_type/ { setup = /setup_rising/ } \
	  pin && setup && /"-?[0-9]/ { rest = $$0; edited = ""; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	      edited = edited substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 30); rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = edited rest } \
	  pin && /^    }$$/ { pin = 0 } { print }' $(VIEWS_DIR)/gibbon_ske_SS.lib > $(VIEWS_BAD_DIR)/gibbon_ske_SS.lib
	@$(VIEWS_BAD_ENV) VIEWS_STEP=arcs_model VIEWS_CORNER=SS $(VIEWS_STA) flow/views.tcl \
	  > $(VIEWS_BAD_DIR)/arcs_model_setup.log 2>&1 || { tail -5 $(VIEWS_BAD_DIR)/arcs_model_setup.log; exit 1; }
	$(call expect_failure,model check,$(VIEWS_BAD_DIR)/setup.log,env $(VIEWS_BAD_ENV) VIEWS_STEP=arcs_table \
	  VIEWS_CORNERS=SS tclsh flow/views.tcl,model check: 1 of 11 figures beyond the tolerance.*tx_tap_data\[0\] setup at SS)
	@awk '/^    area : / { sub(/[-+.0-9eE]+;/, sprintf("%.3f;", $$3 - 1)) } { print }' $(VIEWS_DIR)/gibbon_ske_SS.lib \
	  > $(VIEWS_BAD_DIR)/gibbon_ske_SS.lib
	@$(VIEWS_BAD_ENV) VIEWS_STEP=arcs_model VIEWS_CORNER=SS $(VIEWS_STA) flow/views.tcl \
	  > $(VIEWS_BAD_DIR)/arcs_model_area.log 2>&1 || { tail -5 $(VIEWS_BAD_DIR)/arcs_model_area.log; exit 1; }
	$(call expect_failure,model check,$(VIEWS_BAD_DIR)/area.log,env $(VIEWS_BAD_ENV) VIEWS_STEP=arcs_table \
	  VIEWS_CORNERS=SS tclsh flow/views.tcl,model check: 1 of 11 figures beyond the tolerance.*area at SS)
	@awk '/^END PINS/ { print; print "END DESIGN"; exit } /^    - tx_tap_data\[0\] / { pin = 1 } \
	  pin && /FIXED/ { $$5 = $$5 + 48; pin = 0 } { print }' $(VIEWS_DIR)/gibbon_ske.def > $(VIEWS_BAD_DIR)/moved_pin.def
	$(call expect_failure,pin table check,$(VIEWS_BAD_DIR)/pin_table.log,python3 scripts/pin_table.py \
	  --def $(VIEWS_BAD_DIR)/moved_pin.def --check $(PIN_TABLE),^FAIL $(PIN_TABLE) differs)

# Crossing bounds of the integration notes (section Crossing bounds at the
# top), read from the notes' own literal block and timed on the committed SS
# model in a chip wrapper
INTEG_SDC_DIR := $(VIEWS_DIR)/integration_sdc
INTEG_SDC_STA = $(VIEWS_STA) -no_splash -threads 1 scripts/integration_sdc.tcl
INTEG_SDC_DOC := doc/integration.rst
INTEG_SDC_MODEL := $(VIEWS_COMMIT_DIR)/gibbon_ske_SS.lib

# Both grades' main clock, one session each
integration-sdc-check:
	@for period in 888.9 800; do \
	  mkdir -p $(INTEG_SDC_DIR)/$$period; \
	  INTEG_DOC=$(INTEG_SDC_DOC) INTEG_MODEL=$(INTEG_SDC_MODEL) INTEG_OUT=$(INTEG_SDC_DIR)/$$period INTEG_MAIN_PERIOD=$$period \
	    timeout $(CHECK_TIMEOUT) $(INTEG_SDC_STA) > $(INTEG_SDC_DIR)/$$period/check.log 2>&1; status=$$?; \
	  echo "main clock $$period ps:"; cat $(INTEG_SDC_DIR)/$$period/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^integration SDC check: PASS' $(INTEG_SDC_DIR)/$$period/check.log; then exit 1; fi; \
	done

# The check on bad input: the notes with the insertion of an older model
# (219.99 ps), the notes with another instance name, so that the lines find
# no pins, a missing model, and a model without the clk tree path
INTEG_SDC_BAD_DIR := $(VIEWS_DIR)/integration_sdc_fails
integ_sdc_bad_run = env INTEG_DOC=$(1) INTEG_MODEL=$(2) INTEG_OUT=$(INTEG_SDC_BAD_DIR)/$(3) $(INTEG_SDC_STA)
INTEG_SDC_OLD_INSERTION = $(call integ_sdc_bad_run,$(INTEG_SDC_BAD_DIR)/old_insertion.rst,$(INTEG_SDC_MODEL),old_insertion)
INTEG_SDC_INSTANCE = $(call integ_sdc_bad_run,$(INTEG_SDC_BAD_DIR)/instance.rst,$(INTEG_SDC_MODEL),instance)
INTEG_SDC_NO_MODEL = $(call integ_sdc_bad_run,$(INTEG_SDC_DOC),$(INTEG_SDC_BAD_DIR)/gibbon_ske_SS.lib,no_model)
INTEG_SDC_NO_TREE = $(call integ_sdc_bad_run,$(INTEG_SDC_DOC),$(INTEG_SDC_BAD_DIR)/no_tree_path.lib,no_tree_path)

integration-sdc-check_fails:
	@rm -rf $(INTEG_SDC_BAD_DIR)
	@mkdir -p $(INTEG_SDC_BAD_DIR)
	@sed -E 's/^( +set ske_clk_insertion ).*$$/\1219.99/' $(INTEG_SDC_DOC) > $(INTEG_SDC_BAD_DIR)/old_insertion.rst
	@grep -q '^ *set ske_clk_insertion 219.99$$' $(INTEG_SDC_BAD_DIR)/old_insertion.rst \
	  || { echo "no insertion line to replace in $(INTEG_SDC_DOC)"; exit 1; }
	$(call expect_failure,integration SDC check,$(INTEG_SDC_BAD_DIR)/old_insertion.log,$(INTEG_SDC_OLD_INSERTION),FAIL ske_clk_insertion 219.99 in the notes differs from the model)
	@sed -E 's/^( +set ske )u_gibbon_ske$$/\1u_ske/' $(INTEG_SDC_DOC) > $(INTEG_SDC_BAD_DIR)/instance.rst
	@grep -q '^ *set ske u_ske$$' $(INTEG_SDC_BAD_DIR)/instance.rst \
	  || { echo "no instance line to replace in $(INTEG_SDC_DOC)"; exit 1; }
	$(call expect_failure,integration SDC check,$(INTEG_SDC_BAD_DIR)/instance.log,$(INTEG_SDC_INSTANCE),FAIL lines of the notes: Warning .*u_ske/rst_n. not found)
	$(call expect_failure,integration SDC check,$(INTEG_SDC_BAD_DIR)/no_model.log,$(INTEG_SDC_NO_MODEL),FAIL no $(INTEG_SDC_BAD_DIR)/gibbon_ske_SS.lib)
	@sed '/max_clock_tree_path/d' $(INTEG_SDC_MODEL) > $(INTEG_SDC_BAD_DIR)/no_tree_path.lib
	$(call expect_failure,integration SDC check,$(INTEG_SDC_BAD_DIR)/no_tree_path.log,$(INTEG_SDC_NO_TREE),FAIL no max_clock_tree_path cell_rise of pin clk)
