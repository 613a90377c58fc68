# Floorplan, power grid, scan and placement

FLOW_NETLIST ?= $(BUILD_DIR)/synth/gibbon_ske.v
FLOW_SDC ?= constraints/gibbon_ske_flow.sdc
FLOW_HOME ?= /opt/orfs/flow
NUM_THREADS ?= 8

# The stages run under the place-and-route tool named in PNR_TOOL, which takes
# OpenROAD's commands. Pictures and checks always run in OpenROAD.
FLOW_PNR = $(or $(PNR_TOOL),openroad) -no_init -exit
FLOW_OPENROAD ?= openroad -no_init -exit

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
  FLOW_SDC=$(FLOW_SDC) FLOW_CORE_ROWS=$(FLOW_CORE_ROWS) FLOW_REGIONS='$(FLOW_REGIONS)' \
  FLOW_PLACE_MARGIN_PCT=$(FLOW_PLACE_MARGIN_PCT) NUM_THREADS=$(NUM_THREADS)

FLOW_STAGES := 1_floorplan 2_macros 3_pins 4_pdn 5_scan_swap 6_global_place 7_scan_stitch 8_detail_place
flow_script = flow/$(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1)).tcl
flow_checkpoint = $(FLOW_DIR)/$(if $(filter 8_detail_place,$(1)),placed,$(1)).odb

# Inputs of each stage. A stage also depends on the stamp of the one before, so
# a change anywhere upstream reaches every later stage.
flow_inputs.1_floorplan := flow/floorplan.tcl $(FLOW_NETLIST) $(sort $(wildcard constraints/*.sdc))
flow_inputs.2_macros := flow/macros.tcl $(FLOW_DIR)/1_floorplan.sha256
flow_inputs.3_pins := flow/pins.tcl $(FLOW_DIR)/2_macros.sha256
flow_inputs.4_pdn := flow/pdn.tcl $(FLOW_DIR)/3_pins.sha256
flow_inputs.5_scan_swap := flow/scan_swap.tcl $(FLOW_DIR)/4_pdn.sha256
flow_inputs.6_global_place := flow/global_place.tcl $(FLOW_DIR)/5_scan_swap.sha256
flow_inputs.7_scan_stitch := flow/scan_stitch.tcl $(FLOW_DIR)/6_global_place.sha256
flow_inputs.8_detail_place := flow/detail_place.tcl $(FLOW_DIR)/7_scan_stitch.sha256

# A stamp holds the hash of its inputs' content and the settings, and is only
# replaced when that hash changes. A missing input fails it.
$(FLOW_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)/logs
	@sums=$$(sha256sum flow/platform.tcl $(flow_inputs.$*)) && \
	  printf '%s\n%s\n' "$$sums" '$(FLOW_PNR) $(FLOW_SDC) $(FLOW_CORE_ROWS) $(FLOW_REGIONS) $(FLOW_PLACE_MARGIN_PCT)' | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

# Each stage reads the checkpoint of the one before and writes its own. The
# last one writes placed.odb, placed.def and placed.v.
define flow_stage
$(FLOW_DIR)/$(1).sha256: $(if $(2),$(FLOW_DIR)/$(2).sha256,$(FLOW_NETLIST))
$(call flow_checkpoint,$(1)): $(FLOW_DIR)/$(1).sha256 | $(if $(2),$(call flow_checkpoint,$(2)))
	@echo "stage $(1), log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); \
	  $$(FLOW_ENV) $$(FLOW_PNR) $(call flow_script,$(1)) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { rm -f $$@; tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(FLOW_DIR)/logs/times.txt
endef
flow_previous := none $(FLOW_STAGES)
$(foreach i,1 2 3 4 5 6 7 8,$(eval $(call flow_stage,$(word $(i),$(FLOW_STAGES)),$(filter-out none,$(word $(i),$(flow_previous))))))

$(FLOW_DIR)/reports/placement.png: $(FLOW_DIR)/placed.odb flow/image.tcl
	@QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(FLOW_OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/image.log; exit 1; }
	@echo "picture in $@"

.PHONY: floorplan macros pins pdn scan_swap global_place scan_stitch detail_place place \
  placement_image check_floorplan check_floorplan_fails clean_flow FORCE

floorplan: $(FLOW_DIR)/4_pdn.odb
macros: $(FLOW_DIR)/2_macros.odb
pins: $(FLOW_DIR)/3_pins.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan_swap: $(FLOW_DIR)/5_scan_swap.odb
global_place: $(FLOW_DIR)/6_global_place.odb
scan_stitch: $(FLOW_DIR)/7_scan_stitch.odb
detail_place: $(FLOW_DIR)/placed.odb
place: detail_place placement_image
placement_image: $(FLOW_DIR)/reports/placement.png

# Floorplan and scan targets on the placed design
check_floorplan: $(FLOW_DIR)/placed.odb
	@$(FLOW_ENV) FLOW_DEF=$(FLOW_DIR)/placed.def SPARE_GROUPS=$(SPARE_GROUPS) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with one tap pin moved to the south edge must fail,
# and on that pin, not for some other reason
check_floorplan_fails: $(FLOW_DIR)/placed.odb
	@$(FLOW_ENV) $(FLOW_OPENROAD) tests/check_floorplan/moved_pin.tcl > $(FLOW_DIR)/logs/moved_pin.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/moved_pin.log; exit 1; }
	@$(FLOW_ENV) FLOW_DEF=$(FLOW_DIR)/moved_pin.def SPARE_GROUPS=$(SPARE_GROUPS) $(FLOW_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/logs/check_moved_pin.log 2>&1; status=$$?; \
	  grep "^FAIL" $(FLOW_DIR)/logs/check_moved_pin.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL pins .*tx_tap_data\[0\] on the south edge" $(FLOW_DIR)/logs/check_moved_pin.log; then \
	    echo "check_floorplan rejects the moved pin"; \
	  else echo "check_floorplan did not reject the moved pin (exit $$status)"; exit 1; fi

FORCE:

clean_flow:
	rm -rf $(FLOW_DIR)
