# Project checks beside sign-off, each with a run on a bad input that must fail

include tools/checks_tools.mk

PYTHON ?= python3
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= $(or $(TOOL_THREADS),4)
CHECK_TIMEOUT ?= 1800

# The routed netlist once it exists, the placed one until then
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/placed.v)
CHECK_PLACED_DEF ?= $(FLOW_DIR)/placed.def
CHECK_FINAL_DEF ?= $(FLOW_DIR)/final.def
CHECK_PLACED_NETLIST ?= $(FLOW_DIR)/placed.v

# ASAP7 has one set of RC rules, so the flow's own extraction serves all three corners
CHECK_SPEF ?= $(FLOW_DIR)/final.spef

# Sources of the design under check
CHECK_CONSTRAINTS ?= constraints
CHECK_RTL ?= rtl
CHECK_DESIGN ?= $(PART_DESIGN)
CHECK_DESIGN_1250 ?= $(PART_DESIGN_1250)
CHECK_SOURCES ?= .

# Sign-off limits of the part, for the specified macro power
CHECK_LIMITS ?= $(SIGNOFF_CONFIG:.toml=.limits.toml)
CHECK_LIMITS_1250 ?= $(SIGNOFF_1250_CONFIG:.toml=.limits.toml)

.PHONY: checks checks_fails scan_shift scan_shift_fails four_state four_state_fails \
  cell_share cell_share_fails latency latency_1250 latency_fails bench_lanes1 bench_lanes1_fails \
  clock_slew clock_slew_fails clock_tree_slew clock_skew clock_skew_fails check_floorplan_spares_fails \
  lanes_guard_fails paths_record paths_record_1250 paths_record_fails \
  clock_gating clock_gating_placed clock_gating_fails \
  macro_derates macro_derates_fails crossing_paths crossing_paths_fails bank_read bank_read_fails \
  idle_power idle_power_1250 idle_power_fails idle_power_workload pin_order pin_order_fails

checks: scan_shift four_state cell_share latency latency_1250 bench_lanes1 clock_skew paths_record paths_record_1250 \
  gate_trace clock_gating bank_read macro_derates crossing_paths idle_power idle_power_1250 pin_order
checks_fails: scan_shift_fails four_state_fails cell_share_fails latency_fails bench_lanes1_fails clock_slew_fails \
  clock_skew_fails lanes_guard_fails paths_record_fails gate_trace_fails clock_gating_fails check_floorplan_spares_fails \
  macro_derates_fails crossing_paths_fails bank_read_fails idle_power_fails pin_order_fails

# $(1) check, $(2) log, $(3) command, $(4) extended regular expression that the log must hold
define expect_failure
	@mkdir -p $(dir $(2))
	@timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1; status=$$?; cat $(2); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q -E '$(4)' $(2); then \
	    echo "$(1) fails on the bad input, as it must"; \
	  else echo "$(1) did not fail on the bad input for the expected reason (exit $$status)"; exit 1; fi
endef

# Scan shift

scan_shift:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) \
	  --out $(CHECK_DIR)/scan_shift --threads $(CHECK_THREADS)

# One flop with its scan input tied low: exactly that chain must fail, the other seven pass
scan_shift_fails:
	@$(PYTHON) tests/checks/make_bad.py chain $(CHECK_NETLIST) $(CHECK_DIR)/scan_shift_bad/broken.v
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/scan_shift.py --netlist $(CHECK_DIR)/scan_shift_bad/broken.v \
	  --out $(CHECK_DIR)/scan_shift_bad --threads $(CHECK_THREADS) > $(CHECK_DIR)/scan_shift_bad/check.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/scan_shift_bad/check.log; \
	  broken=$$(grep -c '^FAIL chain [0-7] does not pass' $(CHECK_DIR)/scan_shift_bad/check.log); \
	  intact=$$(grep -c 'pattern intact' $(CHECK_DIR)/scan_shift_bad/check.log); \
	  if [ $$status -eq 1 ] && [ $$broken -eq 1 ] && [ $$intact -eq 7 ]; then \
	    echo "scan_shift fails on the broken chain alone, as it must"; \
	  else echo "scan_shift did not single out the broken chain (exit $$status, $$broken broken, $$intact intact)"; exit 1; fi

# Four-state reset

four_state:
	@FOUR_STATE_SIM='$(FOUR_STATE_SIM)' timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/four_state.py --rtl $(CHECK_RTL) \
	  --design $(CHECK_DESIGN) --out $(CHECK_DIR)/four_state

# The pending interrupt flag loses its reset, so irq is unknown once software
# enables it. A lane count that the design refuses shows that the design file's
# defines reach the simulator.
four_state_bad = env FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/four_state.py --design $(CHECK_DESIGN) \
  --rtl $(CHECK_DIR)/four_state_bad/rtl --out $(CHECK_DIR)/four_state_bad
four_state_lanes3 = env FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/four_state.py --design $(CHECK_DESIGN) \
  --define SKE_LANES=3 --rtl $(CHECK_RTL) --out $(CHECK_DIR)/four_state_bad/lanes3
lanes_refused = LANES must be 1, 2 or 4, not 3

four_state_fails:
	@$(PYTHON) tests/checks/make_bad.py line rtl $(CHECK_DIR)/four_state_bad/rtl ske_regs.sv "^      irq_pending <= 1'b0;$$" ""
	$(call expect_failure,four_state,$(CHECK_DIR)/four_state_bad/check.log,$(four_state_bad),irq is unknown)
	$(call expect_failure,four_state,$(CHECK_DIR)/four_state_bad/lanes3.log,$(four_state_lanes3),$(lanes_refused))

# SLVT share and utilization

cell_share:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/cell_share.py --netlist $(CHECK_NETLIST) --def $(CHECK_PLACED_DEF)

# Every RVT cell renamed to SLVT, and a DEF without its macros, one at a time
cell_share_slvt = $(PYTHON) scripts/cell_share.py --netlist $(CHECK_DIR)/cell_share_bad/slvt.v --def $(CHECK_PLACED_DEF)
cell_share_sparse = $(PYTHON) scripts/cell_share.py --netlist $(CHECK_NETLIST) --def $(CHECK_DIR)/cell_share_bad/no_macros.def

cell_share_fails:
	@$(PYTHON) tests/checks/make_bad.py slvt $(CHECK_NETLIST) $(CHECK_DIR)/cell_share_bad/slvt.v
	@$(PYTHON) tests/checks/make_bad.py macros $(CHECK_PLACED_DEF) $(CHECK_DIR)/cell_share_bad/no_macros.def
	$(call expect_failure,cell_share,$(CHECK_DIR)/cell_share_bad/slvt.log,$(cell_share_slvt),^FAIL slvt_share)
	$(call expect_failure,cell_share,$(CHECK_DIR)/cell_share_bad/no_macros.log,$(cell_share_sparse),^FAIL utilization)

# Pass-through and bank read latency, with the unit checkers bound in the bank
# array bench and in every run of the top-level bench

# The workload run must also show the part's lane count and its frame pair
# of 4608 + 2048 / LANES cycles.
FRAME_PAIR_CYCLES := $(shell echo $$((4608 + 2048 / $(LANES))))
latency_figures = --figure lanes=$(LANES) --figure frame_pair_cycles=$(FRAME_PAIR_CYCLES)

latency:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/latency.py --rtl $(CHECK_RTL) --design $(CHECK_DESIGN) \
	  $(latency_figures) --out $(CHECK_DIR)/latency --threads $(CHECK_THREADS)

# The same at the 1.25 GHz grade's period
latency_1250:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/latency.py --rtl $(CHECK_RTL) --design $(CHECK_DESIGN_1250) \
	  $(latency_figures) --out $(CHECK_DIR)/latency_1250 --threads $(CHECK_THREADS)

# Each checker message must appear: the pass-through one stage short and one
# stage long in the top-level run, bank 2 read at two cycles and bank 5 at four
# in the bank array bench, and the bench's own double request on bank 5
LATENCY_BAD := $(CHECK_DIR)/latency_bad
latency_bad_top = $(PYTHON) scripts/latency.py --only top --plusargs +test=regs --design $(CHECK_DESIGN) \
  --rtl $(LATENCY_BAD)/$(1)/rtl --out $(LATENCY_BAD)/$(1) --threads $(CHECK_THREADS)
latency_bad_bank = $(PYTHON) scripts/latency.py --only bank_array --rtl $(LATENCY_BAD)/$(1)/rtl \
  --out $(LATENCY_BAD)/$(1) --threads $(CHECK_THREADS)
latency_conflict = $(PYTHON) scripts/latency.py --only bank_array --bank-plusargs +conflict \
  --out $(LATENCY_BAD)/conflict --threads $(CHECK_THREADS)

# The late bank's macro output passes one more register
late_sram = module ske_sram_sp256x32_late (input logic clk, input logic test_enable, input logic enable, \
  input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata); \
  logic [31:0] early_rdata; ske_sram_sp256x32 u_sram (.clk, .test_enable, .enable, .write, .addr, .wdata, \
  .rdata (early_rdata)); always_ff @(posedge clk) rdata <= early_rdata; endmodule

latency_fails:
	@$(PYTHON) tests/checks/make_bad.py line rtl $(LATENCY_BAD)/short/rtl ske_passthrough.sv \
	  "middle_q <= west_q;" "middle_q <= tap;"
	$(call expect_failure,latency,$(LATENCY_BAD)/short.log,$(call latency_bad_top,short),pass-through latency: monitor beat)
	@$(PYTHON) tests/checks/make_bad.py line rtl $(LATENCY_BAD)/long/step ske_passthrough.sv \
	  "^  logic \[131:0\] east_q;" "  logic [131:0] east_q;  logic [131:0] extra_q;"
	@$(PYTHON) tests/checks/make_bad.py line $(LATENCY_BAD)/long/step $(LATENCY_BAD)/long/rtl ske_passthrough.sv \
	  "east_q <= middle_q;" "extra_q <= middle_q;  east_q <= extra_q;"
	$(call expect_failure,latency,$(LATENCY_BAD)/long.log,$(call latency_bad_top,long),pass-through latency: monitor beat)
	@$(PYTHON) tests/checks/make_bad.py line rtl $(LATENCY_BAD)/early/step1 ske_bank_array.sv \
	  "\(bank_enable\[2\]\)" "(request_enable[2])"
	@$(PYTHON) tests/checks/make_bad.py line $(LATENCY_BAD)/early/step1 $(LATENCY_BAD)/early/step2 ske_bank_array.sv \
	  "\(bank_write\[2\]\)" "(request_write[2])"
	@$(PYTHON) tests/checks/make_bad.py line $(LATENCY_BAD)/early/step2 $(LATENCY_BAD)/early/step3 ske_bank_array.sv \
	  "\(bank_addr\[2\]\)" "(request_addr[2])"
	@$(PYTHON) tests/checks/make_bad.py line $(LATENCY_BAD)/early/step3 $(LATENCY_BAD)/early/rtl ske_bank_array.sv \
	  "\(bank_data\[2\]\)" "(request_data[2])"
	$(call expect_failure,latency,$(LATENCY_BAD)/early.log,$(call latency_bad_bank,early),bank read latency: lane [0-9]+ holds)
	@$(PYTHON) tests/checks/make_bad.py append rtl $(LATENCY_BAD)/late/step ske_sram_sp256x32.sv "$(late_sram)"
	@$(PYTHON) tests/checks/make_bad.py line $(LATENCY_BAD)/late/step $(LATENCY_BAD)/late/rtl ske_bank_array.sv \
	  "ske_sram_sp256x32 u_bank5" "ske_sram_sp256x32_late u_bank5"
	$(call expect_failure,latency,$(LATENCY_BAD)/late.log,$(call latency_bad_bank,late),bank read latency: FFT port [01] holds)
	$(call expect_failure,latency,$(LATENCY_BAD)/conflict.log,$(latency_conflict),bank conflict: bank 5 has 2 requests in one cycle)

# Top-level bench with the design at one lane, through the define that sets
# the top's LANES default, because the bench passes no parameter to the design.
# P is then 4608 + 2048 cycles.
LANES1_DIR := $(CHECK_DIR)/bench_lanes1
bench_lanes1_run = $(PYTHON) scripts/latency.py --only top --plusargs +test=workload --design $(CHECK_DESIGN) \
  --rtl $(CHECK_RTL) --figure lanes=1 --figure frame_pair_cycles=6656 --threads $(CHECK_THREADS)

bench_lanes1:
	@timeout $(CHECK_TIMEOUT) $(bench_lanes1_run) --define SKE_LANES=1 --out $(LANES1_DIR)

# The same requirements on the design at the part's own lane count
bench_lanes1_fails:
	$(call expect_failure,bench_lanes1,$(CHECK_DIR)/bench_lanes1_bad/check.log,$(bench_lanes1_run) \
	  --out $(CHECK_DIR)/bench_lanes1_bad,FIGURE lanes $(LANES). expected 1)

# Elaboration at three lanes must stop at the design's own parameter check
lanes_guard_elaborate = verilator --lint-only -Wno-lint -Wno-style -GLANES=3 --top-module gibbon_ske \
  $(sort $(wildcard tb/models/*.sv)) $(SYNTH_SOURCES)

lanes_guard_fails:
	$(call expect_failure,lanes_guard,$(CHECK_DIR)/lanes_guard_bad/check.log,$(lanes_guard_elaborate),$(lanes_refused))

# Clock-tree slew: every pin of the clock tree (each input and each driving
# output) in both modes at SS, TT and FF
# against the SDC's clock-path limit, and at TT also against 60 ps. Each session
# also writes the pins over 60 ps with their nets, for the run records.
# make signoff runs it as a step of its own, so make checks leaves it out.
# CLOCK_SLEW_OVER = 0 lists every judged pin in the tables, for the run records.
CLOCK_SLEW_TT ?= 60
CLOCK_SLEW_OVER ?= 60

clock_tree_slew:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/clock_slew.py --constraints $(CHECK_CONSTRAINTS) --def $(CHECK_FINAL_DEF) \
	  --spef '$(CHECK_SPEF)' --also TT=$(CLOCK_SLEW_TT) --over $(CLOCK_SLEW_OVER) --out $(CHECK_DIR)/clock_tree_slew \
	  --threads $(CHECK_THREADS)

clock_slew: clock_tree_slew

# A copy of the constraints with a 30 ps clock-path limit, timed on the final
# layout in functional mode at TT, where the tree's own buffer inputs must be
# among the pins over
clock_slew_limited = $(PYTHON) scripts/clock_slew.py --constraints $(CHECK_DIR)/clock_slew_bad/constraints \
  --mode func=gibbon_ske_func.sdc --corner TT --def $(CHECK_FINAL_DEF) --spef '$(CHECK_SPEF)' \
  --out $(CHECK_DIR)/clock_slew_bad --threads $(CHECK_THREADS)
clock_slew_expected = ^FAIL func +TT clk .* against 30 ps \(SDC\).* over \([^)]*buffer input [1-9]

clock_slew_fails:
	@$(PYTHON) tests/checks/make_bad.py line $(CHECK_CONSTRAINTS) $(CHECK_DIR)/clock_slew_bad/constraints clocks_func.sdc \
	  "-clock_path [0-9.]+ " "-clock_path 30 "
	$(call expect_failure,clock_slew,$(CHECK_DIR)/clock_slew_bad/check.log,$(clock_slew_limited),$(clock_slew_expected))

# Clock skew: the spread of the late clk arrival over every register clock pin,
# at SS in functional mode on the final layout, within 5% of the 1.25 GHz
# grade's period
CLOCK_SKEW_TARGET ?= 40.0
clock_skew_run = $(PYTHON) scripts/clock_skew.py --sdc $(CHECK_CONSTRAINTS)/gibbon_ske_func1250.sdc --corner SS \
  --spef '$(CHECK_SPEF)' --target $(CLOCK_SKEW_TARGET) --threads $(CHECK_THREADS)

clock_skew:
	@timeout $(CHECK_TIMEOUT) $(clock_skew_run) --def $(CHECK_FINAL_DEF) --out $(CHECK_DIR)/clock_skew

# A copy of the final DEF whose leaf buffer with the most registers on the clk
# tree is a BUFx2: the check must fail and name one of that leaf's registers
# among the latest
SKEW_BAD := $(CHECK_DIR)/clock_skew_bad

clock_skew_fails:
	@$(PYTHON) tests/checks/make_bad.py weak_leaf $(CHECK_FINAL_DEF) $(SKEW_BAD)/weak_leaf.def $(SKEW_BAD)/leaf_registers.txt
	@timeout $(CHECK_TIMEOUT) $(clock_skew_run) --def $(SKEW_BAD)/weak_leaf.def --out $(SKEW_BAD) > $(SKEW_BAD)/check.log 2>&1; \
	  status=$$?; cat $(SKEW_BAD)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL clock_skew: spread' $(SKEW_BAD)/check.log \
	    && grep -E '^ +latest ' $(SKEW_BAD)/check.log | grep -q -F -f $(SKEW_BAD)/leaf_registers.txt; then \
	    echo "clock_skew fails on the weak leaf and names one of its registers, as it must"; \
	  else echo "clock_skew did not fail on the weak leaf's registers (exit $$status)"; exit 1; fi

# Worst paths of the last whole sign-off run, as a table for the run record

PATHS_RUN ?= $(SIGNOFF_FULL_DIR)

paths_record:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/paths_record.py $(PATHS_RUN) --out $(CHECK_DIR)/paths_record

paths_record_1250:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/paths_record.py $(SIGNOFF_1250_DIR) --out $(CHECK_DIR)/paths_record_1250

# A copy of the run folder, linked file by file, without the setup report at SS
# in functional mode
PATHS_BAD := $(CHECK_DIR)/paths_record_bad
paths_record_bad = $(PYTHON) scripts/paths_record.py $(PATHS_BAD)/run --out $(PATHS_BAD)/out

paths_record_fails:
	@rm -rf $(PATHS_BAD)
	@mkdir -p $(PATHS_BAD)/run
	@cp -rs $(abspath $(PATHS_RUN))/timing $(abspath $(PATHS_RUN))/layout $(abspath $(PATHS_RUN))/parasitics $(PATHS_BAD)/run/
	@rm $(PATHS_BAD)/run/timing/func/SS/setup.rpt
	$(call expect_failure,paths_record,$(PATHS_BAD)/check.log,$(paths_record_bad),^FAIL paths_record: missing .*timing/func/SS/setup.rpt)

# Unit gate transparency: every unit bench with its gate as built and forced open
.PHONY: gate_trace gate_trace_fails

GATE_TRACE_BAD := $(CHECK_DIR)/gate_trace_bad
gate_trace_control_open = tests/unit/gate_trace_control.sh control --rtl $(GATE_TRACE_BAD)/control_open/rtl \
  --out $(GATE_TRACE_BAD)/control_open +seed=1

gate_trace:
	@timeout $(CHECK_TIMEOUT) scripts/gate_trace.sh rtl $(CHECK_DIR)/gate_trace
	@timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory -f tests/unit/gate_trace.mk gate_trace \
	  GATE_TRACE_DIR=$(CHECK_DIR)/gate_trace THREADS=$(CHECK_THREADS)
	@TOOL_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) tests/unit/gate_trace.sh --out $(CHECK_DIR)/gate_trace/lanes
	@for run in "control +seed=1" "control +seed=2" "top +case=frames_min" "top +case=workload"; do \
	  TOOL_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) tests/unit/gate_trace_control.sh $$run \
	    --out $(CHECK_DIR)/gate_trace/$${run%% *} || exit 1; done

# Pulse terms taken out of the FFT enable, the pair state out of the capture enable,
# and capture write data loaded in every open cycle, which only the trace comparison sees.
# The FFT enable and the sequencer's dropped-count enable held at 1 leave equal traces and
# must fail because the gate never closes.
gate_trace_fails:
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/fft/step ske_fft.sv \
	  "stage1_done \| mirror_go$$" "stage1_done"
	@$(PYTHON) tests/checks/make_bad.py line $(GATE_TRACE_BAD)/fft/step $(GATE_TRACE_BAD)/fft/rtl ske_fft.sv \
	  "\| scale_valid \| final_valid$$" ""
	$(call expect_failure,gate_trace,$(GATE_TRACE_BAD)/fft.log,scripts/gate_trace.sh $(GATE_TRACE_BAD)/fft/rtl $(GATE_TRACE_BAD)/fft/out,FAIL fft_workload)
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/capture/rtl ske_capture.sv \
	  "filling \| pair_ready \| have_previous \|" "filling |"
	$(call expect_failure,gate_trace,$(GATE_TRACE_BAD)/capture.log,scripts/gate_trace.sh $(GATE_TRACE_BAD)/capture/rtl $(GATE_TRACE_BAD)/capture/out,FAIL capture_seed1)
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/data/rtl ske_capture.sv \
	  "if \(tx_write\) begin" "if (1) begin"
	$(call expect_failure,gate_trace,$(GATE_TRACE_BAD)/data.log,scripts/gate_trace.sh $(GATE_TRACE_BAD)/data/rtl $(GATE_TRACE_BAD)/data/out,FAIL capture_seed1: outputs differ)
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/fft_open/rtl ske_fft.sv \
	  "assign clock_enable = start" "assign clock_enable = 1'b1 | start"
	$(call expect_failure,gate_trace,$(GATE_TRACE_BAD)/fft_open.log,scripts/gate_trace.sh $(GATE_TRACE_BAD)/fft_open/rtl $(GATE_TRACE_BAD)/fft_open/out,FAIL fft_workload: the unit gate never closes)
	@timeout $(CHECK_TIMEOUT) $(MAKE) --no-print-directory -f tests/unit/gate_trace.mk gate_trace_fails \
	  GATE_TRACE_DIR=$(GATE_TRACE_BAD) THREADS=$(CHECK_THREADS)
	@TOOL_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) tests/unit/gate_trace.sh --fails --out $(GATE_TRACE_BAD)/lanes
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/control/rtl ske_sequencer.sv \
	  "\(interval != 13'd0\) \| " ""
	@TOOL_THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) tests/unit/gate_trace_control.sh control \
	  --rtl $(GATE_TRACE_BAD)/control/rtl --out $(GATE_TRACE_BAD)/control --must-differ +seed=1
	@$(PYTHON) tests/checks/make_bad.py line rtl $(GATE_TRACE_BAD)/control_open/rtl ske_sequencer.sv \
	  "assign dropped_enable = start_req" "assign dropped_enable = 1'b1 | start_req"
	$(call expect_failure,gate_trace,$(GATE_TRACE_BAD)/control_open.log,$(gate_trace_control_open),FAIL gate_trace: u_sequencer.u_dropped_gate never closes)

# Floorplan check on a copy of the placed DEF in which one input of a spare cell
# has left its group's tie net for scan_en, and on the placed DEF against far
# more groups than it holds (the check itself is in flow/flow.mk)
FLOORPLAN_BAD := $(CHECK_DIR)/check_floorplan_bad
check_floorplan_spare = env FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(FLOORPLAN_BAD)/spare_input.def SPARE_GROUPS=$(SPARE_GROUPS) \
  $(FLOW_OPENROAD) scripts/check_floorplan.tcl

check_floorplan_spares_fails:
	@mkdir -p $(FLOORPLAN_BAD)
	@env FLOW_HOME=$(FLOW_HOME) SPARE_DEF=$(CHECK_PLACED_DEF) SPARE_BAD_DEF=$(FLOORPLAN_BAD)/spare_input.def \
	  $(FLOW_OPENROAD) tests/check_floorplan/spare_input.tcl > $(FLOORPLAN_BAD)/spare_input.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_BAD)/spare_input.log; exit 1; }
	$(call expect_failure,check_floorplan,$(FLOORPLAN_BAD)/check.log,$(check_floorplan_spare),^FAIL spare cells .*spare_0_nand2/B on scan_en)
	$(call expect_failure,check_floorplan,$(FLOORPLAN_BAD)/groups.log,env FLOW_HOME=$(FLOW_HOME) FLOW_DEF=$(CHECK_PLACED_DEF) \
	  SPARE_GROUPS=1000 $(FLOW_OPENROAD) scripts/check_floorplan.tcl,^FAIL spare cells .* spare groups, fewer than the 1000 planned)

# Clock gating of every register, and in CI on the placed netlist alone

clock_gating:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/clock_gating.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/clock_gating

clock_gating_placed:
	@timeout $(CHECK_TIMEOUT) $(PYTHON) scripts/clock_gating.py --netlist $(CHECK_PLACED_NETLIST) \
	  --out $(CHECK_DIR)/clock_gating_placed

# Every clock gate replaced by a buffer, one register's clock pin tied low, and
# one gate's test enable tied low
GATING_BAD := $(CHECK_DIR)/clock_gating_bad
clock_gating_ungated = $(PYTHON) scripts/clock_gating.py --netlist $(GATING_BAD)/ungated.v --out $(GATING_BAD)/ungated
clock_gating_tied = $(PYTHON) scripts/clock_gating.py --netlist $(GATING_BAD)/tied.v --out $(GATING_BAD)/tied
clock_gating_test_enable = $(PYTHON) scripts/clock_gating.py --netlist $(GATING_BAD)/test_enable.v --out $(GATING_BAD)/test_enable

clock_gating_fails:
	@$(PYTHON) tests/checks/make_bad.py ungate $(CHECK_NETLIST) $(GATING_BAD)/ungated.v
	@$(PYTHON) tests/checks/make_bad.py clock_tie $(CHECK_NETLIST) $(GATING_BAD)/tied.v
	$(call expect_failure,clock_gating,$(GATING_BAD)/ungated.log,$(clock_gating_ungated),^FAIL clk: [0-9]+ ungated registers? not in the list)
	$(call expect_failure,clock_gating,$(GATING_BAD)/tied.log,$(clock_gating_tied),^FAIL trace: .*/CLK reaches the constant 1.b0)
	@$(PYTHON) tests/checks/make_bad.py test_enable_tie $(CHECK_NETLIST) $(GATING_BAD)/test_enable.v
	$(call expect_failure,clock_gating,$(GATING_BAD)/test_enable.log,$(clock_gating_test_enable),^FAIL trace: .*/SE is .1.b0., not scan_en)

# Macro derates against the spread of the kit's registers

MACRO_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_SEQ_FILES := $(foreach vt,RVT LVT,$(foreach corner,SS TT FF,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
macro_derates_run = $(PYTHON) scripts/macro_derates.py --lib-dir $(1) --sdc $(2)/derates.sdc --out $(3)

macro_derates:
	@timeout $(CHECK_TIMEOUT) $(call macro_derates_run,$(MACRO_LIB_DIR),constraints,$(CHECK_DIR)/macro_derates)

# The kit's folder without one corner, with one table value unreadable, and
# constraints whose slow factor is the old 10%
MACRO_BAD := $(CHECK_DIR)/macro_derates_bad

macro_derates_fails:
	@rm -rf $(MACRO_BAD)
	@mkdir -p $(MACRO_BAD)/missing $(MACRO_BAD)/garbled
	@for file in $(MACRO_SEQ_FILES); do \
	  ln -s $(abspath $(MACRO_LIB_DIR))/$$file $(MACRO_BAD)/missing/$$file; \
	  ln -s $(abspath $(MACRO_LIB_DIR))/$$file $(MACRO_BAD)/garbled/$$file; done
	@rm $(MACRO_BAD)/missing/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(MACRO_BAD)/garbled/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	@$(PYTHON) tests/checks/make_bad.py garble $(MACRO_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	  $(MACRO_BAD)/garbled/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib DFFHQNx1_ASAP7_75t_R
	@$(PYTHON) tests/checks/make_bad.py line constraints $(MACRO_BAD)/constraints derates.sdc \
	  "^  SS \{late [0-9.]+" "  SS {late 1.10"
	$(call expect_failure,macro_derates,$(MACRO_BAD)/missing.log,$(call macro_derates_run,$(MACRO_BAD)/missing,constraints,$(MACRO_BAD)/out),^FAIL macro_derates: missing library .*SEQ_LVT_FF)
	$(call expect_failure,macro_derates,$(MACRO_BAD)/garbled.log,$(call macro_derates_run,$(MACRO_BAD)/garbled,constraints,$(MACRO_BAD)/out),^FAIL macro_derates: .*unreadable numbers)
	$(call expect_failure,macro_derates,$(MACRO_BAD)/short.log,$(call macro_derates_run,$(MACRO_LIB_DIR),$(MACRO_BAD)/constraints,$(MACRO_BAD)/out),^FAIL macro_derates: .*late at SS is 1.1)

# Paths between clk and hclk, each under a crossing bound, in both modes and in the
# flow's constraints

crossing_paths_run = $(PYTHON) scripts/crossing_paths.py --constraints $(1) --def $(CHECK_FINAL_DEF) \
  --spef $(CHECK_SPEF) --out $(2) --threads $(CHECK_THREADS)

crossing_paths:
	@timeout $(CHECK_TIMEOUT) $(call crossing_paths_run,$(CHECK_CONSTRAINTS),$(CHECK_DIR)/crossing_paths)

# The run tag left out of the held start words: its paths into clk are then timed
# by the clocks' own relation
CROSS_BAD := $(CHECK_DIR)/crossing_paths_bad

crossing_paths_fails:
	@$(PYTHON) tests/checks/make_bad.py line constraints $(CROSS_BAD)/constraints crossings.sdc \
	  "\{u_regs.frames\* u_regs.band\* u_regs.run_tag\*\}" "{u_regs.frames* u_regs.band*}"
	$(call expect_failure,crossing_paths,$(CROSS_BAD)/check.log,$(call crossing_paths_run,$(CROSS_BAD)/constraints,$(CROSS_BAD)) --modes func,^func +ORDINARY max hclk->clk u_regs.run_tag)

# Bank-read access cycle at SS at the 1.25 GHz grade's period: the worst path
# from each bank's macro clock to the operand registers, with sign-off's
# extraction where a whole run has left one, at least BANK_MIN_SLACK ps
# (specification, Timing budget of the speed grade)

BANK_MIN_SLACK ?= 100
BANK_SPEF ?= $(firstword $(wildcard $(SIGNOFF_1250_DIR)/parasitics/SS.spef) $(CHECK_SPEF))
bank_read_run = env FLOW_HOME=$(FLOW_HOME) BANK_DEF=$(abspath $(CHECK_FINAL_DEF)) BANK_SPEF=$(abspath $(1)) \
  BANK_SDC=$(abspath $(CHECK_CONSTRAINTS)/gibbon_ske_func1250.sdc) BANK_CORNER=SS BANK_OUT=$(abspath $(2)) \
  BANK_MIN_SLACK=$(3) openroad -no_init -exit -threads $(CHECK_THREADS) scripts/bank_read.tcl

bank_read:
	@mkdir -p $(CHECK_DIR)/bank_read
	@timeout $(CHECK_TIMEOUT) $(call bank_read_run,$(BANK_SPEF),$(CHECK_DIR)/bank_read,$(BANK_MIN_SLACK)) \
	  > $(CHECK_DIR)/bank_read/openroad.log 2>&1; \
	  status=$$?; grep -E '^(#|u_bank|select|farthest|PASS|FAIL)' $(CHECK_DIR)/bank_read/openroad.log; exit $$status

# Parasitics that are not there, and a margin that no bank has
bank_read_fails:
	$(call expect_failure,bank_read,$(CHECK_DIR)/bank_read_bad/check.log,$(call bank_read_run,$(CHECK_DIR)/bank_read_bad/none.spef,$(CHECK_DIR)/bank_read_bad,$(BANK_MIN_SLACK)),^FAIL bank_read: no file at .*none.spef)
	$(call expect_failure,bank_read,$(CHECK_DIR)/bank_read_bad/margin.log,$(call bank_read_run,$(BANK_SPEF),$(CHECK_DIR)/bank_read_bad,800),^FAIL bank_read: farthest u_bank[0-7] [-0-9.]+ ps under the 800 ps asked)

# Idle power: taps streaming, bus idle, no run, over 20,000 clk cycles of the
# final netlist at TT

IDLE_POWER_CYCLES ?= 20000
idle_power_run = env GATE_POWER_SIM='$(GATE_POWER_SIM)' $(PYTHON) scripts/idle_power.py --netlist $(CHECK_NETLIST) \
  --spef $(CHECK_SPEF) --sources $(CHECK_SOURCES) --threads $(CHECK_THREADS) --timeout $(CHECK_TIMEOUT)

idle_power:
	@timeout $(CHECK_TIMEOUT) $(idle_power_run) --cycles $(IDLE_POWER_CYCLES) --limits $(CHECK_LIMITS) \
	  --out $(CHECK_DIR)/idle_power

# The same at the 1.25 GHz grade's period
idle_power_1250:
	@timeout $(CHECK_TIMEOUT) $(idle_power_run) --cycles $(IDLE_POWER_CYCLES) --period-ns 0.8 --limits $(CHECK_LIMITS_1250) \
	  --sdc $(CHECK_CONSTRAINTS)/gibbon_ske_func1250.sdc --out $(CHECK_DIR)/idle_power_1250

# The same method on the sustained workload of the top-level testbench, over
# the whole run, to set beside the power figure of sign-off
idle_power_workload:
	@timeout $(CHECK_TIMEOUT) $(idle_power_run) --run workload --design $(CHECK_DESIGN) --limits $(CHECK_LIMITS) \
	  --out $(CHECK_DIR)/idle_power_workload

# A short idle run whose activity is read at the top-level testbench's scope,
# where no pin of this run is found
idle_power_fails:
	$(call expect_failure,idle_power,$(CHECK_DIR)/idle_power_bad/check.log,$(idle_power_run) --cycles 2000 \
	  --limits $(CHECK_LIMITS) --read-scope gibbon_ske_tb/dut --out $(CHECK_DIR)/idle_power_bad,^FAIL idle_power: only .* of the pins have activity)

# Pin order of the routed layout against release 3.0's pin table: the same
# edges, order, directions and layers at any positions, so the neighbors'
# pin order is unchanged. The bad input swaps the places of two tap pins.
PIN_ORDER_TABLE ?= doc/pin_table.rst
PIN_ORDER_BAD := $(CHECK_DIR)/pin_order_bad

pin_order:
	@$(PYTHON) scripts/pin_table.py --def $(CHECK_FINAL_DEF) --order $(PIN_ORDER_TABLE)

pin_order_fails:
	@mkdir -p $(PIN_ORDER_BAD)
	@$(PYTHON) tests/checks/make_bad.py swap_pins $(CHECK_FINAL_DEF) $(PIN_ORDER_BAD)/swapped.def tx_tap_data[0] tx_tap_data[1]
	$(call expect_failure,pin_order,$(PIN_ORDER_BAD)/check.log,$(PYTHON) scripts/pin_table.py \
	  --def $(PIN_ORDER_BAD)/swapped.def --order $(PIN_ORDER_TABLE),^FAIL pin order: west edge differs)
