DESIGN ?= albite_eu
include flow/grades.mk
THREADS ?= $(grade_threads_$(GRADE))
# an experiment may take a build folder of its own (BUILD_NAME=exp_NAME)
BUILD_NAME ?= $(GRADE)
BUILD := build/$(BUILD_NAME)
BLOCK_DIR := flow/$(DESIGN)
STAMPS := $(BUILD)/stamps
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(DESIGN)_func.sdc

# A release made as a metal-only change on the layout of the one before
# names the change after its files in eco/, and the checks, views and
# sign-off then follow the changed layout. Release 1.3 is a layout of its
# own, so none is named. METAL_ECO=NAME builds a change on the final layout.
RELEASE_CHANGE :=
METAL_ECO ?= $(RELEASE_CHANGE)
JUDGED_DIR := $(if $(RELEASE_CHANGE),$(BUILD)/metal_eco/$(RELEASE_CHANGE),$(BUILD)/final)
SIGNOFF_CONFIG := $(GRADE)$(if $(RELEASE_CHANGE),_$(RELEASE_CHANGE))
SIGNOFF_DIR := build/signoff/$(SIGNOFF_CONFIG)

export DESIGN THREADS BLOCK_DIR
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)

.DEFAULT_GOAL := all

# the installed layout platforms, where the machine's environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk

setting = $(shell tclsh flow/lib/setting.tcl $(BLOCK_DIR)/setup.tcl $(1) $(call grade_files,setup.tcl))
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

# AS_BUILT=1 runs a check on the built files as they stand: its prerequisites
# drop out, so that no layout stage is remade first.
as_built = $(if $(AS_BUILT),,$(1))

# A stage depends on a stamp that holds a hash of its inputs and settings.
# The stamp is rewritten only when the hash changes, so a checkout with new
# file dates and the old build folder redoes nothing.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Layout leaves scan_en free, so that shift paths are repaired too. Reports time the functional mode as sign-off does.
LAYOUT_MODE := TEST_PINS_FREE=1
REPORT_MODE := TEST_PINS_FREE=0

LAYOUT_SCRIPTS := flow/lib/load.tcl $(BLOCK_DIR)/setup.tcl $(call grade_files,setup.tcl) $(FUNC_SDC)
LAYOUT_SETTINGS := $(TOOL_VERSIONS) threads $(THREADS) $(LAYOUT_MODE) core_clk $(CORE_CLK_PERIOD_PS)

.DELETE_ON_ERROR:
# CI runs the function checks once, and the flow through placement,
# equivalence, early sign-off and the floorplan check for each configuration
# (STEP@GRADE); a speed grade other than the first also runs its testbench
# at its own period. The function group and each configuration's group run
# side by side, their steps in turn, within the machine's 15 cores: 4
# threads for each configuration and 3 for the function group.
CI_GRADE_STEPS := ci-flow ci-equivalence ci-early ci-floorplan
CI_FUNCTION_STEPS := ci-function ci-cases test-assertions test-counter-crossing check_design_descriptions $(if $(RELEASE_CHANGE),ci-change)
CI_FUNCTION_THREADS := 3
ci_grade_steps = $(addsuffix @$(1),$(if $(filter $(1),$(filter-out $(firstword $(GRADES)),$(GRADES))),ci-bench) $(CI_GRADE_STEPS))
CI_GROUPS := function:$(subst $(space),$(comma),$(strip $(CI_FUNCTION_STEPS))) \
  $(foreach grade,$(CONFIGS),$(grade):$(subst $(space),$(comma),$(call ci_grade_steps,$(grade))))

.PHONY: all synth outline pin-places floorplan grid place report check equivalence ci ci-function ci-cases ci-bench \
  $(CI_GRADE_STEPS) ci-change check_design_descriptions test-lane test-lanes4 final signoff signoff-grade \
  $(addprefix signoff-,$(CONFIGS)) $(addprefix built-,$(CONFIGS)) clean FORCE

all: report final views

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
grid: $(BUILD)/grid/$(DESIGN).odb
place: $(BUILD)/detail_place/$(DESIGN).odb
report: $(BUILD)/report/placement.rpt

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(BLOCK_DIR)/setup.tcl $(call grade_files,setup.tcl),$(TOOL_VERSIONS) core_clk $(CORE_CLK_PERIOD_PS))

# Synthesis and the equivalence reference read one copy of the RTL, which
# may change under a running build.
RTL_COPY := $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth/rtl
	cp $(RTL_FILES) $(BUILD)/synth/rtl/
	$(call synthesize,$(RTL_COPY))
	$(call reference,$(RTL_COPY))

# The outline is sized once from the synthesized netlist and committed, since
# it is frozen at RTL freeze. No other target rewrites it.
outline: $(BUILD)/synth/$(DESIGN).v
	$(if $(GRADE_DIR),$(error the block's outline is written from the block's build only (GRADE=$(DESIGN))))
	$(size_outline)

# The pins are frozen at the places that an earlier abstract of the master
# gives them (flow/grades.mk). Each table is committed, and written again
# only by this target.
PIN_SOURCE_COMMIT := $(pin_source_commit_$(GRADE))
pin-places:
	$(if $(PIN_SOURCE_COMMIT),,$(error the $(GRADE) configuration takes the block's pin table))
	@mkdir -p build
	git show $(PIN_SOURCE_COMMIT):views/$(MASTER).lef > build/pin_source_$(GRADE).lef
	$(PYTHON) scripts/pin_places.py build/pin_source_$(GRADE).lef \
	  "the abstract of release $(pin_source_release_$(GRADE)) (views/$(MASTER).lef at commit $(PIN_SOURCE_COMMIT))" \
	  > $(or $(GRADE_DIR),$(BLOCK_DIR))/pin_places.tcl

# floorplan, macros, pins, scan flops and taps
$(STAMPS)/floorplan: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
	  $(addprefix $(BLOCK_DIR)/,outline.tcl macros.tcl channels.tcl pins.tcl pin_places.tcl) \
	  $(call grade_files,outline.tcl macros.tcl channels.tcl pins.tcl pin_places.tcl),$(LAYOUT_SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(STAMPS)/floorplan
	$(call layout,floorplan,$(LAYOUT_MODE))

# power grid
$(STAMPS)/grid: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) flow/lib/grid.tcl $(BLOCK_DIR)/grid.tcl $(call grade_files,grid.tcl),$(LAYOUT_SETTINGS))

$(BUILD)/grid/$(DESIGN).odb: $(STAMPS)/grid
	$(call layout,grid,$(LAYOUT_MODE))

# spare islands, global placement and scan chains
$(STAMPS)/global_place: $(BUILD)/grid/$(DESIGN).odb FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) flow/lib/global_place.tcl flow/lib/spare_cells.tcl $(BLOCK_DIR)/spares.tcl \
	  $(call grade_files,spares.tcl) flow/lib/scan_stitch.tcl,$(LAYOUT_SETTINGS))

$(BUILD)/global_place/$(DESIGN).odb: $(STAMPS)/global_place
	$(call layout,global_place,$(LAYOUT_MODE))

# repair and detailed placement
$(STAMPS)/detail_place: $(BUILD)/global_place/$(DESIGN).odb FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) flow/lib/detail_place.tcl $(wildcard $(BLOCK_DIR)/revision_ties.tcl) \
	  $(call grade_files,revision_ties.tcl),$(LAYOUT_SETTINGS))

$(BUILD)/detail_place/$(DESIGN).odb: $(STAMPS)/detail_place
	$(call layout,detail_place,$(LAYOUT_MODE))

# timing, congestion and a picture of the placed block
$(STAMPS)/report: $(BUILD)/detail_place/$(DESIGN).odb FORCE
	$(call stamp,$< $(LAYOUT_SCRIPTS) flow/lib/report.tcl flow/lib/picture.tcl,$(LAYOUT_SETTINGS) $(REPORT_MODE))

$(BUILD)/report/placement.rpt: $(STAMPS)/report
	$(call layout,report,$(REPORT_MODE))
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/report/picture.log 2>&1

# constraints, macros, placement and supplies of the placed block
check: $(BUILD)/detail_place/$(DESIGN).odb
	$(call layout,check,$(REPORT_MODE))

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/detail_place/$(DESIGN).odb
	$(call equivalence,$(BUILD)/detail_place/$(DESIGN).v,$(BUILD)/synth,$(realpath $(BUILD))/equivalence)

# continuous integration: each step runs even when an earlier one fails, and
# each group's log is build/ci/GROUP.log
ci:
	@mkdir -p build/ci
	@for group in $(CI_GROUPS); do \
	  name=$${group%%:*}; steps=$$(echo $${group#*:} | tr , ' '); \
	  threads=$$([ $$name = function ] && echo "THREADS=$(CI_FUNCTION_THREADS)"); \
	  ( passed=0; failed=0; \
	    for step in $$steps; do \
	      case $$step in *@*) arguments="GRADE=$${step#*@} $${step%@*}" ;; *) arguments="$$threads $$step" ;; esac; \
	      echo "ci: $$step"; \
	      if $(MAKE) --no-print-directory $$arguments; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	    done; echo "$$passed $$failed" > build/ci/$$name.count ) > build/ci/$$name.log 2>&1 & \
	done; wait; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	  name=$${group%%:*}; echo "ci: group $$name"; cat build/ci/$$name.log; \
	  read group_passed group_failed < build/ci/$$name.count || { echo "ci: group $$name gave no count"; group_passed=0; group_failed=1; }; \
	  passed=$$((passed + group_passed)); failed=$$((failed + group_failed)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every configuration's design description equals the block's but for core_clk
CONFIG_DESIGNS := $(filter-out design.json,$(sort $(foreach grade,$(CONFIGS),$(grade_design_$(grade)))))

check_design_descriptions:
	$(PYTHON) scripts/check_design_descriptions.py design.json $(CONFIG_DESIGNS)

ci-function:
	signoff run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/function

# the testbench at the grade's own core_clk period
ci-bench:
	signoff run signoff/$(GRADE).toml --only design,bench -j $(THREADS) --out build/ci/bench_$(GRADE)

# the testbench, coverage and mutants on the copy that the release's change patches
ci-change: patched
	signoff run signoff/$(SIGNOFF_CONFIG).toml --only design,bench,coverage,mutants -j $(THREADS) --out build/ci/change

# the model writes the cases again, and they must equal the committed ones
ci-cases:
	rm -rf build/ci/cases && mkdir -p build/ci/cases
	$(PYTHON) model/gen_cases.py --out build/ci/cases > build/ci/cases.log 2>&1 || { cat build/ci/cases.log; exit 1; }
	@written=$$(ls build/ci/cases); test -n "$$written" || { echo "the model wrote no cases"; exit 1; }; \
	  for case in $$written; do cmp build/ci/cases/$$case tests/cases/$$case || exit 1; done; \
	  echo "$$(echo $$written | wc -w) cases equal the committed ones"

ci-flow: check

ci-equivalence: equivalence

ci-early: $(BUILD)/detail_place/$(DESIGN).odb
	signoff run signoff/$(GRADE).toml --early $(BUILD)/detail_place/$(DESIGN).def --out build/ci/early_$(GRADE)

ci-floorplan: check_floorplan

# the lane's unit test, and the testbench against the block at LANES = 4
LANE_FILES := rtl/eu_lane.sv rtl/eu_lane_special.sv rtl/eu_lane_multiply.sv rtl/eu_lane_add.sv rtl/eu_lane_round.sv \
  rtl/eu_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv tests/models/*.sv
LANES4_RUNS := workload convergent directed bank_starvation fp_corners fill_readout enables core_reset cfg_reset

test-lane:
	$(call compiled_program,build/tests/lane,lane_tb,eu_lane_tb,tests/lane/eu_lane_tb.sv $(LANE_FILES)) \
	  > build/tests/lane.build.log 2>&1 || (cat build/tests/lane.build.log; false)
	build/tests/lane/lane_tb > build/tests/lane.log 2>&1; grep -E '^[0-9]+ passed, [0-9]+ failed$$' build/tests/lane.log | tee /dev/stderr | grep -q ' 0 failed$$'

test-lanes4:
	$(call compiled_program,build/tests/lanes4,bench,albite_eu_tb,-DDUT=albite_eu_lanes4 -DDUT_LANES=4 \
	  rtl/*.sv tb/cells/*.sv tests/models/*.sv tests/lanes4/albite_eu_lanes4.sv tb/albite_eu_tb.sv) \
	  > build/tests/lanes4.build.log 2>&1 || (cat build/tests/lanes4.build.log; false)
	@for run in $(LANES4_RUNS); do \
	  build/tests/lanes4/bench +test=$$run +period_ns=1 > build/tests/lanes4.$$run.log 2>&1; \
	  grep -h -E '^FIGURE|^BENCH' build/tests/lanes4.$$run.log | sed "s/^/$$run: /"; \
	  grep -q '^BENCH PASS' build/tests/lanes4.$$run.log || exit 1; \
	done

build/tests:
	mkdir -p $@

test-lane test-lanes4: | build/tests

# the register port's counter crossing, on a copy of eu_csr with a delay
# inside its bound on every path between the clock domains
COUNTER_CROSSING_DIR := build/tests/counter_crossing
COUNTER_CROSSING_FILES := rtl/eu_sync.sv rtl/eu_reset_sync.sv rtl/eu_tie.sv tests/models/*.sv tests/csr/counter_crossing_tb.sv

.PHONY: test-counter-crossing
test-counter-crossing:
	rm -rf $(COUNTER_CROSSING_DIR) && mkdir -p $(COUNTER_CROSSING_DIR)
	$(PYTHON) tests/csr/delay_crossings.py rtl/eu_csr.sv > $(COUNTER_CROSSING_DIR)/eu_csr.sv
	printf '%s\n' --timescale 1ns/1ps $(COUNTER_CROSSING_DIR)/eu_csr.sv $(COUNTER_CROSSING_FILES) > $(COUNTER_CROSSING_DIR)/files.f
	$(call four_state_simulation,$(COUNTER_CROSSING_DIR)/files.f,counter_crossing_tb,$(COUNTER_CROSSING_DIR)/sim.log); status=$$?; \
	  cat $(COUNTER_CROSSING_DIR)/sim.log; $(call passed,$(COUNTER_CROSSING_DIR)/sim.log)

# The layout, a release's change on it where one is named, and sign-off of
# the judged layout with the release bars and the project's own checks
final: gds routed_picture

# Every configuration is built, signed off with the release bars and given
# the own checks, each at its pinned thread counts: the two speed grades side
# by side, and the derivative once the 1.0 GHz grade's build has ended, so
# that the builds stay within the machine's cores. The whole sign-off runs
# take turns (build/signoff.lock), so that only one runs at a time. Each
# configuration's log is build/signoff-GRADE.log, and the 1.0 GHz grade's
# build log build/built-albite_eu.log.
signoff:
	@mkdir -p build
	$(MAKE) --no-print-directory -j $(words $(CONFIGS)) $(addprefix signoff-,$(CONFIGS)); status=$$?; \
	  for grade in $(CONFIGS); do echo "$$grade:"; tail -n 3 build/signoff-$$grade.log; done; exit $$status

$(addprefix signoff-,$(CONFIGS)): signoff-%:
	@mkdir -p build
	$(MAKE) --no-print-directory -j1 GRADE=$* signoff-grade > build/signoff-$*.log 2>&1; status=$$?; \
	  echo "make signoff-$*: exit status $$status" >> build/signoff-$*.log; exit $$status

$(addprefix built-,$(CONFIGS)): built-%:
	@mkdir -p build
	$(MAKE) --no-print-directory -j1 GRADE=$* final views > build/built-$*.log 2>&1; status=$$?; \
	  echo "make built-$*: exit status $$status" >> build/built-$*.log; exit $$status

signoff-$(firstword $(GRADES)) $(addprefix signoff-,$(DERIVATIVES)): built-$(firstword $(GRADES))

signoff-grade: final $(if $(RELEASE_CHANGE),check_base metal-eco patched-synth) views
	flock build/signoff.lock signoff run signoff/$(SIGNOFF_CONFIG).toml --release -j $(SIGNOFF_JOBS) > $(BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -n 40 $(BUILD)/signoff.log; $(MAKE) --no-print-directory checks; checks=$$?; \
	  echo "$(GRADE): sign-off exit status $$status, own checks exit status $$checks"; [ $$status -eq 0 ] && [ $$checks -eq 0 ]

clean:
	rm -rf $(BUILD)

# clock tree, routing and finishing, and the project's own checks
include $(wildcard flow/backend.mk flow/change.mk flow/checks.mk flow/views.mk flow/reports.mk flow/tests.mk)

FORCE:
