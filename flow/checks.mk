CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_LAYOUT = $(BUILD)/$(CHECK_STAGE)/$(DESIGN)
CHECK_PARASITICS ?= $(CHECK_LAYOUT).spef
CHAIN_LISTS = $(BUILD)/scan/chains.txt
SCAN_DIR := $(CHECKS)/scan
XCHECK_DIR := $(CHECKS)/xcheck

# A check passes only when its tool exits 0 and its log ends in a PASS line,
# so that a crash or a log cut short fails.
passed = [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^CHECK [a-z_]* PASS$$'

.PHONY: checks check_clock_tree check_vt_share check_scan_shift check_reset_x

checks: check_clock_tree check_vt_share check_scan_shift check_reset_x

# insertion delay and skew over every sink at each corner
check_clock_tree: $(CHECK_LAYOUT).def $(CHECK_PARASITICS)
	@mkdir -p $(CHECKS)
	DEF=$< SPEF=$(CHECK_PARASITICS) openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_tree.tcl \
	  > $(CHECKS)/clock_tree.log 2>&1; status=$$?; cat $(CHECKS)/clock_tree.log; $(call passed,$(CHECKS)/clock_tree.log)

# share of each threshold flavor among the placed cells
check_vt_share: $(CHECK_LAYOUT).def
	@mkdir -p $(CHECKS)
	DEF=$< openroad -no_splash -threads $(THREADS) -exit scripts/check_vt_share.tcl \
	  > $(CHECKS)/vt_share.log 2>&1; status=$$?; cat $(CHECKS)/vt_share.log; $(call passed,$(CHECKS)/vt_share.log)

# scan shift through every chain of the final netlist
scan_liberty_files = $(filter-out $(call setting,macro_liberty_files),$(call setting,slow_liberty_files))

$(STAMPS)/scan_models: FORCE
	$(call stamp,$(BLOCK_DIR)/setup.tcl,$(shell yosys -V))

# cell models from the Liberty files, which leave out the clock gates
$(SCAN_DIR)/cells.v: $(STAMPS)/scan_models
	@mkdir -p $(SCAN_DIR)
	yosys -q -p 'read_liberty -ignore_miss_func $(scan_liberty_files); write_verilog -noattr $@'

# chain table, and models of the clock gates and taps, traced from the netlist
$(SCAN_DIR)/chains.svh: $(CHECK_LAYOUT).v $(CHAIN_LISTS) $(SCAN_DIR)/cells.v tests/scan/trace_chains.tcl
	tclsh tests/scan/trace_chains.tcl $(CHECK_LAYOUT).v $(CHAIN_LISTS) $(SCAN_DIR)/cells.v $(SCAN_DIR) \
	  > $(SCAN_DIR)/trace.log 2>&1; status=$$?; cat $(SCAN_DIR)/trace.log; exit $$status

SCAN_BENCH_FILES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_cells.v tb/cells/fakeram_256x64.sv $(CHECK_LAYOUT).v \
  tests/scan/scan_shift_tb.sv tests/scan/scan_shift_main.cpp

$(STAMPS)/scan_bench: $(SCAN_DIR)/chains.svh FORCE
	$(call stamp,$(SCAN_BENCH_FILES) $(SCAN_DIR)/chains.svh,$(shell verilator --version) threads $(THREADS))

$(SCAN_DIR)/obj/scan_shift: $(STAMPS)/scan_bench
	verilator --cc --exe --build --timing -j $(THREADS) -O1 --top-module scan_shift_tb --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -I$(SCAN_DIR) --Mdir $(SCAN_DIR)/obj \
	  -o scan_shift $(SCAN_BENCH_FILES) > $(SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }

check_scan_shift: $(SCAN_DIR)/obj/scan_shift
	$< +verilator+rand+reset+2 +verilator+seed+1 > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  cat $(SCAN_DIR)/trace.log $(SCAN_DIR)/shift.log; $(call passed,$(SCAN_DIR)/shift.log)

# four-state simulation of the RTL through and after reset
check_reset_x:
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL_FILES) $(sort $(wildcard tb/cells/*.sv)) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(if $(value four_state_simulation),,$(error tools/tools.mk has no four_state_simulation))
	$(call four_state_simulation,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/sim.log); status=$$?; \
	  cat $(XCHECK_DIR)/sim.log; $(call passed,$(XCHECK_DIR)/sim.log)
