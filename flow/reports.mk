REPORTS := $(BUILD)/reports
REPORT_LAYOUT ?= $(JUDGED_DIR)
REPORT_SYNTH ?= $(if $(RELEASE_CHANGE),$(BUILD)/patched/$(RELEASE_CHANGE),$(BUILD))/synth/$(DESIGN).v
REPORT_SIGNOFF ?= $(SIGNOFF_DIR)
REPORT_PARASITICS ?= $(REPORT_SIGNOFF)/parasitics
REPORT_DRC ?= $(REPORT_SIGNOFF) $(wildcard build/drc_seed*)
REPORT_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: reports report_hold_buffers report_worst_paths report_drc_windows report_power report_macro_clocks $(addprefix report_worst_paths_,$(REPORT_SESSIONS))

reports: report_hold_buffers report_worst_paths report_drc_windows report_power report_macro_clocks

# One timer session of the final layout in one mode and corner, set up as
# sign-off sets up its own: $(1) script, $(2) mode, $(3) corner, $(4) report
# name, $(5) more variables. A report counts only when the tool exits 0 and
# its log ends in REPORT DONE.
define report_session
	@mkdir -p $(REPORTS)
	REPORT_DEF=$(REPORT_LAYOUT)/$(DESIGN).def REPORT_SPEF=$(REPORT_PARASITICS) REPORT_SIGNOFF=$(REPORT_SIGNOFF) \
	  REPORT_SYNTH=$(REPORT_SYNTH) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_SCRATCH=$(REPORTS) \
	  REPORT_OUT=$(REPORTS)/$(4).txt $(5) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/$(1).tcl > $(REPORTS)/$(4).log 2>&1; status=$$?; \
	  cat $(REPORTS)/$(4).txt; [ $$status -eq 0 ] && tail -n 1 $(REPORTS)/$(4).log | grep -q '^REPORT DONE$$'
endef

# hold buffers by mode, and the scan links behind them at the fast corner
report_hold_buffers:
	$(call report_session,report_hold_buffers,shift,FF,hold_buffers)

# five worst setup and hold paths of each mode at SS and FF, and the crossbar cycle at SS
report_worst_paths: $(addprefix report_worst_paths_,$(REPORT_SESSIONS))
	cat $(foreach session,$(REPORT_SESSIONS),$(REPORTS)/worst_paths_$(session).txt) > $(REPORTS)/worst_paths.txt

report_worst_paths_func_SS:
	$(call report_session,report_worst_paths,func,SS,worst_paths_func_SS,REPORT_CROSSBAR=1)

$(addprefix report_worst_paths_,$(filter-out func_SS,$(REPORT_SESSIONS))): report_worst_paths_%:
	$(call report_session,report_worst_paths,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),worst_paths_$*)

# windows that the DRC deck ran on, in each folder and in all of them
report_drc_windows:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/report_drc_windows.py $(REPORT_DRC) > $(REPORTS)/drc_windows.txt; status=$$?; \
	  cat $(REPORTS)/drc_windows.txt; [ $$status -eq 0 ]

# each SRAM clock pin against the registers that launch into its macro and
# capture its read data, in the func mode at SS and FF
report_macro_clocks:
	$(call report_session,report_macro_clocks,func,SS,macro_clocks_SS)
	$(call report_session,report_macro_clocks,func,FF,macro_clocks_FF)

# power of the workload by class of cell, and of each register bank by pin
report_power:
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/report_power_classes.py $(REPORT_SIGNOFF) --limits signoff/$(GRADE).limits.toml \
	  --spare-prefix $(call setting,spare_prefix) > $(REPORTS)/power_classes.txt; status=$$?; \
	  cat $(REPORTS)/power_classes.txt; [ $$status -eq 0 ]

# paths through the nets that a metal-only change touched, in the func mode
# at SS and FF, before (the final layout in the base's sign-off run) and after
# (the changed layout in the change's run)
CHANGE_SIGNOFF ?= build/signoff/$(GRADE)_$(METAL_ECO)
BASE_SIGNOFF ?= build/signoff/$(GRADE)
CHANGE_REPORTS := $(foreach side,base change,$(foreach corner,SS FF,report_change_paths_$(side)_$(corner)))

.PHONY: report_change_paths $(CHANGE_REPORTS)

report_change_paths: $(CHANGE_REPORTS)

$(CHANGE_REPORTS): report_change_paths_%:
	$(call report_session,report_change_paths,func,$(word 2,$(subst _, ,$*)),change_paths_$*,\
	  REPORT_NETS=$(ECO_DIR)/touched_nets.txt \
	  REPORT_DEF=$(if $(filter base_%,$*),$(BUILD)/final,$(ECO_DIR))/$(DESIGN).def \
	  REPORT_SIGNOFF=$(if $(filter base_%,$*),$(BASE_SIGNOFF),$(CHANGE_SIGNOFF)) \
	  REPORT_SPEF=$(if $(filter base_%,$*),$(BASE_SIGNOFF),$(CHANGE_SIGNOFF))/parasitics)

# Worst setup slack of each unit at SS in the functional mode: of a layout
# stage (UNIT_STAGE, wires estimated from placement before routing), or of
# sign-off's own session (UNIT_STAGE=signoff). Endpoints under UNIT_MARGIN
# are counted; 91 ps is the period that 1.1 GHz takes from 1.0 GHz.
UNIT_STAGE ?= final
UNIT_MARGIN ?= 91

.PHONY: unit-slack
UNIT_TABLE = $(if $(filter signoff,$(UNIT_STAGE)),$(REPORT_SIGNOFF)/timing/func/SS/sta.tsv,$(REPORTS)/unit_slack_$(UNIT_STAGE).tsv)

unit-slack:
	@mkdir -p $(REPORTS)
	$(if $(filter signoff,$(UNIT_STAGE)),,$(call layout,unit_slack,$(REPORT_MODE) UNIT_STAGE=$(UNIT_STAGE) UNIT_OUT=$(UNIT_TABLE)))
	$(PYTHON) scripts/report_unit_slack.py $(UNIT_TABLE) --margin $(UNIT_MARGIN) --label "$(GRADE), $(UNIT_STAGE), func SS" \
	  > $(REPORTS)/unit_slack_$(UNIT_STAGE).txt; status=$$?; cat $(REPORTS)/unit_slack_$(UNIT_STAGE).txt; exit $$status

# The worst read-crossbar and write-back paths of each bank at a layout
# stage (UNIT_STAGE), for comparing floorplans.
.PHONY: bank-paths
bank-paths:
	@mkdir -p $(REPORTS)
	$(call layout,bank_paths,$(REPORT_MODE) BANK_STAGE=$(UNIT_STAGE) BANK_OUT=$(REPORTS)/bank_paths_$(UNIT_STAGE).txt)
	cat $(REPORTS)/bank_paths_$(UNIT_STAGE).txt

# Hold cells of every layout stage from the clock tree on, by class, from
# their connections alone (the functional ones in front of an SRAM counted
# apart). Placement has none, since hold is first repaired after the tree.
HOLD_STAGES := clock_tree global_route detail_route eco final

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(REPORTS)
	@printf '%-14s %6s %6s %6s %6s %6s %12s\n' stage all func sram shift both scan_enable > $(REPORTS)/hold_cells.txt
	@for stage in $(HOLD_STAGES); do \
	  $(call layout,hold_cells,HOLD_STAGE=$$stage HOLD_OUT=$(REPORTS)/hold_cells_$$stage.txt) || exit 1; \
	  cat $(REPORTS)/hold_cells_$$stage.txt >> $(REPORTS)/hold_cells.txt; \
	done
	cat $(REPORTS)/hold_cells.txt
