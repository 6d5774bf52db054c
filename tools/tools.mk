TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

synthesize = RTL_FILES="$(1)" gatesyn --run-record $(BUILD_DIR)/synth/run.json tools/synth.tcl > $(BUILD_DIR)/synth/log 2>&1

# the reference for the equivalence check, from the same copy of the RTL as the netlist
reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(call setting,slow_liberty_files)) --remove-port scan_out \
  --findings $(BUILD_DIR)/synth/reference.findings -o $(BUILD_DIR)/synth/reference.v $(1) > $(BUILD_DIR)/synth/reference.log 2>&1

layout = mkdir -p $(BUILD)/$(1) && $(2) laypnr -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/log -exit flow/lib/$(1).tcl > /dev/null

# the router's own commands, for steps that plain OpenROAD builds otherwise
ifneq ($(wildcard tools/hooks),)
export LAYOUT_HOOKS := tools/hooks
endif

size_outline = laypnr -no_splash -threads $(THREADS) -log $(BUILD)/outline.log -exit flow/lib/size_outline.tcl > /dev/null

# four-state simulation of a file list: the list, the top and the log
four_state_simulation = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# a check of the layout in OpenROAD's Tcl, on the files that the environment
# names: the script and the log
layout_check = laypnr -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# simulation models of the standard cells: the Liberty files, the output and
# the log. Clock gates get no model, because their function is a state table.
cell_models = gatesyn models $(addprefix --lib ,$(1)) -o $(2) > $(3) 2>&1

# a testbench with a C++ harness, compiled: the files, the top, the include
# folder, the build folder and the log
compiled_bench = poppy verilate --cc --exe --build --timing -j $(THREADS) -O1 --top-module $(2) \
  --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -I$(3) --Mdir $(4) -o bench $(1) > $(5) 2>&1

# its run from a random start state: the build folder and the log
compiled_run = $(1)/bench +verilator+rand+reset+2 +verilator+seed+1 > $(2) 2>&1

# a self-checking testbench compiled to a program: the build folder, the
# program's name, the top, then defines and files
compiled_program = poppy verilate --binary --timing -Wno-fatal -Mdir $(1) -o $(2) --top $(3) $(4)

# A netlist against the RTL that a synthesis folder was made from: the
# netlist, the synthesis folder and the work folder. The checker refuses
# paths through links, so the work folder must be a real path, with the
# inputs one folder below. The scan outputs come off both sides and scan_en
# is held low, which takes the chains out of the comparison.
equivalence_libraries = $(call setting,slow_liberty_files)

define equivalence
	rm -rf $(3) && mkdir -p $(3)/input
	cp $(2)/reference.v $(2)/reference.v.boxes $(3)/input/
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $$1scan_out;/' \
	  $(1) > $(3)/input/netlist.v
	cp -r $(2)/stages $(3)/input/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBRARIES@|$(call yaml_list,$(equivalence_libraries))|" \
	  -e "s|@IGNORED@|$(call yaml_list,$(call setting,tap_cell))|" tools/eqcheck.yaml > $(3)/job.yaml
	cd $(3) && eqcheck --config job.yaml > log 2>&1
endef

.PHONY: eqcheck
eqcheck: equivalence
