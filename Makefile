# Gibbon-SKE build and checks. Tool commands come from tools/tools.mk, the
# layout stages from flow/flow.mk.

SHELL := /bin/bash
export TMPDIR ?= /tmp

include flow/parts.mk

SIGNOFF_DIR := $(BUILD_DIR)/signoff

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: all ci test-model cases-check unit-control signoff-ci signoff-ci-1250 signoff-ci-lanes2 signoff-ci-lanes2-1250 early early-1250 signoff release release-run

all: gds views

# Reference model and its generated cases
test-model:
	python3 tests/test_model.py

cases-check:
	rm -rf build/cases
	python3 model/make_cases.py --out build/cases
	diff -r -q -x README.rst tests/cases build/cases

# Sign-off checks that need only the sources, for each speed grade of the
# part, and the design and bench of the two-lane part
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci

signoff-ci-1250:
	signoff run $(SIGNOFF_1250_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_1250

signoff-ci-lanes2:
	signoff run signoff/gibbon_ske.toml --only design,bench --out build/signoff/ci_lanes2

signoff-ci-lanes2-1250:
	signoff run signoff/gibbon_ske_1250.toml --only design,bench --out build/signoff/ci_lanes2_1250

# Unit benches of the slave and of the whole block on the control path, with
# the abort interrupt, each with its clock gates as built and forced open
unit-control:
	tests/unit/gate_trace_control.sh control --out build/unit_control/control +seed=1
	tests/unit/gate_trace_control.sh top --out build/unit_control/top +case=frames_min

# Constraints and taps on the placed design, for each speed grade
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_DIR)/early

early-1250: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_1250_CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_DIR)/early_1250

# The sign-off runs on the sources and synthesis share no stage, so they run
# side by side
ci:
	scripts/run_steps.sh test-model cases-check \
	  signoff-ci+signoff-ci-1250+signoff-ci-lanes2+signoff-ci-lanes2-1250+unit-control+synth place clock_gating_placed \
	  clock_gating_fails check_floorplan check_floorplan_fails check_floorplan_spares_fails equiv-placed early early-1250

# Everything from the sources to GDS, the whole sign-off run of each speed
# grade and the project's own checks; every failure is reported, and the run
# fails if any did
signoff:
	STEP_TIMEOUT=5400 scripts/run_steps.sh gds views signoff-run-1250 signoff-run checks checks_fails views_fails \
	  handoff-sdc-check handoff-sdc-check_fails integration-sdc-check integration-sdc-check_fails pin-table-check \
	  clock_tree_slew

# The release bars on the layout at the 1.25 GHz grade, where nothing may be
# open, in a folder of their own
release:
	STEP_TIMEOUT=5400 scripts/run_steps.sh gds views release-run

release-run:
	signoff run $(SIGNOFF_1250_CONFIG) --release --out $(SIGNOFF_DIR)/release
