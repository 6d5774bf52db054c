TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

synthesize = RTL_FILES="$(1)" gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl > $(BUILD)/synth/log 2>&1

# the reference for the equivalence check, from the same copy of the RTL as the netlist
reference = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(call setting,slow_liberty_files)) --remove-port scan_out \
  --findings $(BUILD)/synth/reference.findings -o $(BUILD)/synth/reference.v $(1) > $(BUILD)/synth/reference.log 2>&1

layout = mkdir -p $(BUILD)/$(1) && $(2) laypnr -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/log -exit flow/lib/$(1).tcl > /dev/null

# the router's own commands, for steps that plain OpenROAD builds otherwise
ifneq ($(wildcard tools/hooks),)
export LAYOUT_HOOKS := tools/hooks
endif

size_outline = laypnr -no_splash -threads $(THREADS) -log $(BUILD)/outline.log -exit flow/lib/size_outline.tcl > /dev/null

# four-state simulation of a file list: the list, the top and the log
four_state_simulation = poppy sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) > $(3) 2>&1

# The placed netlist against the RTL. The checker refuses paths through
# links, so it runs in the real build folder with its inputs one folder
# below. The scan outputs come off both sides and scan_en is held low, which
# takes the chains out of the comparison.
equivalence_dir = $(realpath $(BUILD))/eqcheck
equivalence_libraries = $(call setting,slow_liberty_files)

define equivalence
	rm -rf $(equivalence_dir) && mkdir -p $(equivalence_dir)/input
	cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(equivalence_dir)/input/
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out;/wire $$1scan_out;/' \
	  $(BUILD)/$(1)/$(DESIGN).v > $(equivalence_dir)/input/netlist.v
	cp -r $(BUILD)/synth/stages $(equivalence_dir)/input/stages
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBRARIES@|$(call yaml_list,$(equivalence_libraries))|" \
	  -e "s|@IGNORED@|$(call yaml_list,$(call setting,tap_cell))|" tools/eqcheck.yaml > $(equivalence_dir)/job.yaml
	cd $(equivalence_dir) && eqcheck --config job.yaml > log 2>&1
endef

.PHONY: eqcheck
eqcheck: equivalence
