# Unit gate transparency of the solver and the fit (make -f tests/unit/gate_trace.mk)

SHELL := /bin/bash
GATE_TRACE_DIR ?= build/unit_gate
GATE_TRACE_SEEDS ?= 1 2 3
GATE_TRACE_RTL ?= rtl
THREADS ?= 4

.PHONY: gate_trace gate_trace_fails solver_gate_trace fit_gate_trace

gate_trace: solver_gate_trace fit_gate_trace

# $(1) unit, $(2) RTL folder, $(3) output folder. The bench runs with the gate as designed and
# with its enable forced high, for each seed, and every pair of port traces must be identical.
# The gate as designed must also close in some cycle.
define gate_trace_run
	@rm -rf $(3)
	@mkdir -p $(3)
	@python3 tests/unit/$(1)_vectors.py $(3)/vectors > $(3)/vectors.log
	@verilator --binary --timing --timescale 1ns/1ps --assert -j $(THREADS) --top-module $(1)_tb \
	  -Mdir $(3)/bench $(2)/ske_$(1).sv $(2)/ske_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
	  tests/unit/$(1)_tb.sv > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }
	@status=0; \
	for seed in $(GATE_TRACE_SEEDS); do \
	  for gate in designed open; do \
	    plusargs="+dir=$(3)/vectors +seed=$$seed +trace=$(3)/$$gate.$$seed.trace"; \
	    [ $$gate = open ] && plusargs="$$plusargs +open_gate"; \
	    $(3)/bench/V$(1)_tb $$plusargs > $(3)/$$gate.$$seed.log 2>&1 || status=1; \
	    grep -h -E "PASS|FAIL|closed" $(3)/$$gate.$$seed.log || { echo "$(1) seed $$seed, gate $$gate: no verdict"; status=1; }; \
	  done; \
	  closed=$$(sed -n 's/.*unit gate closed in \([0-9]*\) of .*/\1/p' $(3)/designed.$$seed.log); \
	  if [ -z "$$closed" ] || [ "$$closed" -eq 0 ]; then \
	    echo "FAIL $(1) seed $$seed: the unit gate never closes as designed (closed in $${closed:-no} cycles)"; \
	    status=1; \
	  fi; \
	  if cmp -s $(3)/designed.$$seed.trace $(3)/open.$$seed.trace \
	     && [ -s $(3)/designed.$$seed.trace ]; then \
	    echo "$(1) seed $$seed: traces identical"; \
	  else \
	    echo "FAIL $(1) seed $$seed: traces differ"; \
	    diff $(3)/designed.$$seed.trace $(3)/open.$$seed.trace | head -4; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

solver_gate_trace:
	$(call gate_trace_run,solver,$(GATE_TRACE_RTL),$(GATE_TRACE_DIR)/solver)

fit_gate_trace:
	$(call gate_trace_run,fit,$(GATE_TRACE_RTL),$(GATE_TRACE_DIR)/fit)

# The same runs on copies of the RTL whose unit enable lacks its done term, so the gate
# closes with done still high. Both must end with differing traces. A third copy holds the
# solver's enable at 1, which leaves the traces equal and must fail for the gate that never closes.
GATE_TRACE_BAD := $(GATE_TRACE_DIR)/bad

gate_trace_fails:
	@python3 tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/solver_rtl ske_solver.sv \
	  "start \| running \| done \|" "start | running |"
	@python3 tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/fit_rtl ske_fit.sv \
	  "\(state != IDLE\) \| done \|" "(state != IDLE) |"
	@for unit in solver fit; do \
	  $(MAKE) --no-print-directory -f tests/unit/gate_trace.mk $${unit}_gate_trace GATE_TRACE_SEEDS=1 \
	    GATE_TRACE_RTL=$(GATE_TRACE_BAD)/$${unit}_rtl GATE_TRACE_DIR=$(GATE_TRACE_BAD) \
	    > $(GATE_TRACE_BAD)/$$unit.log 2>&1; status=$$?; cat $(GATE_TRACE_BAD)/$$unit.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL $$unit seed 1: traces differ" $(GATE_TRACE_BAD)/$$unit.log; then \
	    echo "$$unit gate trace fails without the done term, as it must"; \
	  else \
	    echo "$$unit gate trace did not fail without the done term (exit $$status)"; exit 1; \
	  fi; \
	done
	@python3 tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/open_rtl ske_solver.sv \
	  "assign clock_enable = start" "assign clock_enable = 1'b1 | start"
	@$(MAKE) --no-print-directory -f tests/unit/gate_trace.mk solver_gate_trace GATE_TRACE_SEEDS=1 \
	  GATE_TRACE_RTL=$(GATE_TRACE_BAD)/open_rtl GATE_TRACE_DIR=$(GATE_TRACE_BAD)/open \
	  > $(GATE_TRACE_BAD)/open.log 2>&1; status=$$?; cat $(GATE_TRACE_BAD)/open.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL solver seed 1: the unit gate never closes" $(GATE_TRACE_BAD)/open.log; then \
	  echo "solver gate trace fails with the enable held at 1, as it must"; \
	else \
	  echo "solver gate trace did not fail with the enable held at 1 (exit $$status)"; exit 1; \
	fi
