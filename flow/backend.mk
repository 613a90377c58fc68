# Clock trees, repair, routing, fill, GDS and the whole sign-off run, after flow/flow.mk

SIGNOFF_FULL_DIR ?= $(BUILD_DIR)/signoff/full
SIGNOFF_1250_DIR ?= $(BUILD_DIR)/signoff/full_1250

# Detailed routing starts only when setup at SS is no worse than the floor
# (ps) on the global routes, and stops after the time limit (s).
ROUTE_SLACK_FLOOR ?= -45
ROUTE_TIME_LIMIT ?= 3600

BACKEND_ENV = $(FLOW_ENV) ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) CTS_TOOL_OPTIONS='$(CTS_TOOL_OPTIONS)' \
  HOLD_TOOL_OPTIONS='$(HOLD_TOOL_OPTIONS)' ROUTE_SETUP_TOOL_OPTIONS='$(ROUTE_SETUP_TOOL_OPTIONS)'
BACKEND_SETTINGS = $(FLOW_PNR) $(CTS_TOOL_OPTIONS) $(HOLD_TOOL_OPTIONS) $(ROUTE_SETUP_TOOL_OPTIONS) $(FLOW_SDC) $(ROUTE_SLACK_FLOOR) $(ROUTE_TIME_LIMIT)
BACKEND_STAGES := 9_cts 10_cts_repair 11_route 12_hold_eco 13_finish 14_gds

# Inputs of each stage, the stamp of the stage before included, so that a
# change upstream reaches every later stage
backend_inputs.9_cts := flow/cts.tcl $(FLOW_DIR)/8_detail_place.sha256
backend_inputs.10_cts_repair := flow/cts_repair.tcl $(FLOW_DIR)/9_cts.sha256
backend_inputs.11_route := flow/route.tcl $(FLOW_DIR)/10_cts_repair.sha256
backend_inputs.12_hold_eco := flow/hold_eco.tcl $(FLOW_DIR)/11_route.sha256
backend_inputs.13_finish := flow/finish.tcl $(FLOW_DIR)/12_hold_eco.sha256
backend_inputs.14_gds := flow/gds.py $(FLOW_DIR)/13_finish.sha256

$(FLOW_DIR)/9_cts.sha256: $(FLOW_DIR)/8_detail_place.sha256
$(FLOW_DIR)/10_cts_repair.sha256: $(FLOW_DIR)/9_cts.sha256
$(FLOW_DIR)/11_route.sha256: $(FLOW_DIR)/10_cts_repair.sha256
$(FLOW_DIR)/12_hold_eco.sha256: $(FLOW_DIR)/11_route.sha256
$(FLOW_DIR)/13_finish.sha256: $(FLOW_DIR)/12_hold_eco.sha256
$(FLOW_DIR)/14_gds.sha256: $(FLOW_DIR)/13_finish.sha256

# A stamp holds the hash of its inputs' content and the settings, and is only
# replaced when that hash changes. A missing input fails it.
$(foreach stage,$(BACKEND_STAGES),$(FLOW_DIR)/$(stage).sha256): $(FLOW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)/logs
	@sums=$$(sha256sum flow/platform.tcl $(backend_inputs.$*)) && \
	  printf '%s\n%s\n' "$$sums" '$(BACKEND_SETTINGS)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# $(1) stage, $(2) command. A failed stage leaves no checkpoint.
define backend_stage
	@echo "stage $(1), log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	  $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $@; tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
endef

$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/9_cts.sha256 | $(FLOW_DIR)/placed.odb
	$(call backend_stage,9_cts,$(BACKEND_ENV) $(FLOW_PNR) flow/cts.tcl)

$(FLOW_DIR)/10_cts_repair.odb: $(FLOW_DIR)/10_cts_repair.sha256 | $(FLOW_DIR)/9_cts.odb
	$(call backend_stage,10_cts_repair,$(BACKEND_ENV) $(FLOW_PNR) flow/cts_repair.tcl)

$(FLOW_DIR)/11_route.odb: $(FLOW_DIR)/11_route.sha256 | $(FLOW_DIR)/10_cts_repair.odb
	$(call backend_stage,11_route,$(BACKEND_ENV) timeout $(ROUTE_TIME_LIMIT) $(FLOW_PNR) flow/route.tcl)

$(FLOW_DIR)/12_hold_eco.odb: $(FLOW_DIR)/12_hold_eco.sha256 | $(FLOW_DIR)/11_route.odb
	$(call backend_stage,12_hold_eco,$(BACKEND_ENV) timeout $(ROUTE_TIME_LIMIT) $(FLOW_PNR) flow/hold_eco.tcl)

# final.def is written last of the final views
$(FLOW_DIR)/final.def: $(FLOW_DIR)/13_finish.sha256 | $(FLOW_DIR)/12_hold_eco.odb
	$(call backend_stage,13_finish,$(BACKEND_ENV) $(FLOW_PNR) flow/finish.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/14_gds.sha256 | $(FLOW_DIR)/final.def
	$(call backend_stage,14_gds,klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def \
	  -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 -rd report=$(FLOW_DIR)/reports/14_gds.txt)

.PHONY: cts cts_repair route hold_eco final gds signoff-run signoff-run-1250

cts: $(FLOW_DIR)/9_cts.odb
cts_repair: $(FLOW_DIR)/10_cts_repair.odb
route: $(FLOW_DIR)/11_route.odb
hold_eco: $(FLOW_DIR)/12_hold_eco.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# The whole sign-off on the routed block, one speed grade at a time. Each run
# takes over 20 minutes and 30 GB, so only one runs at a time.
signoff-run: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_FULL_DIR)

signoff-run-1250: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_1250_CONFIG) --out $(SIGNOFF_1250_DIR)

# Picture of the routed layout, and a copy with the spare groups marked
$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/final.def flow/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(FLOW_OPENROAD) flow/layout_image.tcl > $(FLOW_DIR)/logs/layout_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/layout_image.log; exit 1; }
	@echo "picture in $@"

$(FLOW_DIR)/reports/layout_spares.png: $(FLOW_DIR)/reports/layout.png flow/layout_image.py
	@python3 flow/layout_image.py $< $(FLOW_DIR)/reports/spare_places.txt $@

.PHONY: layout_image
layout_image: $(FLOW_DIR)/reports/layout_spares.png
