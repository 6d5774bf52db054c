CHECKS := $(BUILD)/checks
CHECK_LAYOUT = $(JUDGED_DIR)/$(DESIGN)
CHECK_PARASITICS ?= $(CHECK_LAYOUT).spef
CHAIN_LISTS = $(BUILD)/scan/chains.txt
SCAN_DIR := $(CHECKS)/scan
XCHECK_DIR := $(CHECKS)/xcheck

# A check passes only when its tool exits 0 and its log ends in a PASS line,
# so that a crash or a log cut short fails.
passed = [ $$status -eq 0 ] && tail -n 1 $(1) | grep -q '^CHECK [a-z_]* PASS$$'

$(foreach tool,layout_check cell_models compiled_bench compiled_run four_state_simulation,\
  $(if $(value $(tool)),,$(error tools/tools.mk has no $(tool))))

.PHONY: checks check_hold_buffers check_clock_tree check_vt_share check_floorplan check_floorplan_change check_scan_shift check_reset_x check_views check_drc_windows

checks: $(if $(RELEASE_CHANGE)$(BASE_RECORD),check_base) check_clock_tree check_vt_share check_hold_buffers check_floorplan $(if $(RELEASE_CHANGE),check_floorplan_change) check_scan_shift \
  check_reset_x check_views check_drc_windows

# insertion delay and skew over every sink at each corner
check_clock_tree: $(call as_built,$(CHECK_LAYOUT).def $(CHECK_PARASITICS))
	@mkdir -p $(CHECKS)
	DEF=$(CHECK_LAYOUT).def SPEF=$(CHECK_PARASITICS) $(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock_tree.log); \
	  status=$$?; cat $(CHECKS)/clock_tree.log; $(call passed,$(CHECKS)/clock_tree.log)

# share of each threshold flavor among the placed cells
check_vt_share: $(call as_built,$(CHECK_LAYOUT).def)
	@mkdir -p $(CHECKS)
	DEF=$(CHECK_LAYOUT).def $(call layout_check,scripts/check_vt_share.tcl,$(CHECKS)/vt_share.log); \
	  status=$$?; cat $(CHECKS)/vt_share.log; $(call passed,$(CHECKS)/vt_share.log)

# Release 1.3's target for the hold buffers of both modes, from sign-off's
# session of the judged layout, below the 1,846 of release 1.0.
HOLD_BUFFER_LIMIT ?= 1800

check_hold_buffers: report_hold_buffers
	@count=$$(awk '$$1 == "all" { print $$2; exit }' $(REPORTS)/hold_buffers.txt); \
	  if [ -z "$$count" ]; then echo "CHECK hold_buffers FAIL no total in $(REPORTS)/hold_buffers.txt"; exit 1; fi; \
	  if [ $$count -gt $(HOLD_BUFFER_LIMIT) ]; then echo "CHECK hold_buffers FAIL $$count hold buffers, over $(HOLD_BUFFER_LIMIT)"; exit 1; fi; \
	  echo "CHECK hold_buffers PASS $$count hold buffers, at most $(HOLD_BUFFER_LIMIT)"

# outline, macros, pins, layers and chains of the placed block against the plan
check_floorplan: $(call as_built,$(BUILD)/detail_place/$(DESIGN).odb)
	@mkdir -p $(CHECKS)
	$(call layout_check,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log); \
	  status=$$?; cat $(CHECKS)/floorplan.log; $(call passed,$(CHECKS)/floorplan.log)

# the spare items again, on a metal-only change's layout and against the list
# of the spares that it takes
check_floorplan_change: $(call as_built,$(BUILD)/detail_place/$(DESIGN).odb $(ECO_DIR)/$(DESIGN).odb) $(METAL_ECO_SPARES)
	@mkdir -p $(CHECKS)
	SPARE_LAYOUT=$(ECO_DIR)/$(DESIGN).odb SPARES_TAKEN=$(METAL_ECO_SPARES) \
	  $(call layout_check,scripts/check_floorplan.tcl,$(CHECKS)/floorplan_$(METAL_ECO).log); \
	  status=$$?; cat $(CHECKS)/floorplan_$(METAL_ECO).log; $(call passed,$(CHECKS)/floorplan_$(METAL_ECO).log)

# Scan shift through every chain of the final netlist. The chains are traced
# and the bench is built afresh on each run, from models of the kit's cells
# and of the clock gates and taps that the trace writes.
scan_liberty_files = $(filter-out $(call setting,macro_liberty_files),$(call setting,slow_liberty_files))
SCAN_BENCH_FILES = $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_cells.v tb/cells/fakeram_256x64.sv $(CHECK_LAYOUT).v \
  tests/scan/scan_shift_tb.sv tests/scan/scan_shift_main.cpp

check_scan_shift: $(call as_built,$(CHECK_LAYOUT).v $(CHAIN_LISTS))
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call cell_models,$(scan_liberty_files),$(SCAN_DIR)/cells.v,$(SCAN_DIR)/models.log) || { cat $(SCAN_DIR)/models.log; exit 1; }
	tclsh tests/scan/trace_chains.tcl $(CHECK_LAYOUT).v $(CHAIN_LISTS) $(SCAN_DIR)/cells.v $(SCAN_DIR) \
	  $(call setting,spare_prefix) \
	  > $(SCAN_DIR)/trace.log 2>&1; status=$$?; cat $(SCAN_DIR)/trace.log; exit $$status
	$(call compiled_bench,$(SCAN_BENCH_FILES),scan_shift_tb,$(SCAN_DIR),$(SCAN_DIR)/obj,$(SCAN_DIR)/build.log) \
	  || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }
	$(call compiled_run,$(SCAN_DIR)/obj,$(SCAN_DIR)/shift.log); status=$$?; \
	  cat $(SCAN_DIR)/shift.log; $(call passed,$(SCAN_DIR)/shift.log)

# four-state simulation of the RTL through and after reset
CHECK_RTL := $(if $(RELEASE_CHANGE),$(addprefix $(BUILD)/patched/$(RELEASE_CHANGE)/rtl/,$(notdir $(RTL_FILES))),$(RTL_FILES))

check_reset_x: $(if $(RELEASE_CHANGE),$(BUILD)/patched/$(RELEASE_CHANGE)/design.json)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(CHECK_RTL) $(sort $(wildcard tb/cells/*.sv tests/models/*.sv)) tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call four_state_simulation,$(XCHECK_DIR)/files.f,xcheck_tb,$(XCHECK_DIR)/sim.log); status=$$?; \
	  cat $(XCHECK_DIR)/sim.log; $(call passed,$(XCHECK_DIR)/sim.log)

# Sign-off's drc runs its deck on a random draw of 51 windows, weighted
# towards the middle of the die, so its seeds rarely reach the edges. The
# platform's deck runs on every window that the sign-off runs given here
# left out.
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_FOLDERS ?= $(SIGNOFF_DIR) $(sort $(wildcard build/drc_seed*))
DRC_JOBS ?= 8

# windows by name, such as c00r00: only these are checked, and the rest of
# the die is not required
DRC_WINDOWS ?=

# The stock rules come from the sign-off runs given and from this file, which
# gathers those of earlier sign-off runs, because a run's draw of 51 windows
# shows only the stock rules that its windows break (the 1.1 GHz grade's
# release 1.4 run drew no V1.S.4 marker, and its own windows had 12). A
# fault's copy of the project holds no finished sign-off run, so it gives
# the file alone (DRC_STOCK).
DRC_STOCK ?=
DRC_STOCK_FILE := tests/cases/drc_stock_rules.txt

check_drc_windows: $(call as_built,$(CHECK_LAYOUT).gds)
	@mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/drc_windows
	$(PYTHON) scripts/check_drc_windows.py $(CHECK_LAYOUT).gds $(DRC_DECK) $(CHECKS)/drc_windows \
	  $(DRC_FOLDERS) --jobs $(DRC_JOBS) $(if $(DRC_WINDOWS),--only $(DRC_WINDOWS)) \
	  $(if $(DRC_STOCK),--stock $(DRC_STOCK),--stock-also $(DRC_STOCK_FILE)) \
	  > $(CHECKS)/drc_windows.log 2>&1; status=$$?; \
	  grep -v '^c[0-9]*r[0-9]*: [0-9]* markers, 0 beyond stock' $(CHECKS)/drc_windows.log; $(call passed,$(CHECKS)/drc_windows.log)

# The rules that stock blocks break, as sign-off runs' DRC markers give them.
# The rules of a run whose drc passed (DRC_STOCK_RUN) join those in the file,
# since every marker of such a run lies in a rule that sign-off takes as stock.
DRC_STOCK_RUN ?= $(SIGNOFF_DIR)

.PHONY: drc-stock-rules
drc-stock-rules:
	@test -s $(DRC_STOCK_RUN)/drc/violations.txt || { echo "no DRC markers of a sign-off run in $(DRC_STOCK_RUN)"; exit 1; }
	@$(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["drc"]["status"] != "pass")' \
	  $(DRC_STOCK_RUN)/report.json || { echo "the drc of $(DRC_STOCK_RUN) did not pass"; exit 1; }
	{ echo "# generated by 'make drc-stock-rules' from the DRC markers of sign-off runs whose drc passed; do not edit"; \
	  { grep -v '^#' $(DRC_STOCK_FILE); awk '{ print $$1 }' $(DRC_STOCK_RUN)/drc/violations.txt; } | sort -u; } \
	  > $(DRC_STOCK_FILE).new
	mv $(DRC_STOCK_FILE).new $(DRC_STOCK_FILE)
