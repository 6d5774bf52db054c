# A change of function made in metal has its RTL and testbench changes as
# patches in eco/ (NAME.*.patch), applied to a copy of the committed sources.
# The copy's model writes its cases again, and the copy is synthesized into
# the reference netlist of the changed layout.
PATCHED := $(BUILD)/patched/$(METAL_ECO)
CHANGE_PATCHES := $(sort $(wildcard eco/$(METAL_ECO).*.patch))
BENCH_SOURCES := $(sort $(wildcard tb/*.sv tb/cells/*.sv model/*.py))
PATCHED_RTL := $(addprefix $(PATCHED)/synth/rtl/,$(notdir $(RTL_FILES)))

.PHONY: patched patched-synth metal-eco-equivalence check_base

patched: $(PATCHED)/design.json
patched-synth: $(PATCHED)/synth/$(DESIGN).v

$(STAMPS)/patched_$(METAL_ECO): FORCE
	@test -n "$(CHANGE_PATCHES)" || { echo "eco/ holds no patches of $(METAL_ECO)"; exit 1; }
	$(call stamp,$(CHANGE_PATCHES) $(RTL_FILES) $(BENCH_SOURCES) design.json scripts/change_design.py,)

$(PATCHED)/design.json: $(STAMPS)/patched_$(METAL_ECO)
	rm -rf $(PATCHED) && mkdir -p $(PATCHED)/tests/cases
	cp -r rtl tb model $(PATCHED)/
	for patch in $(CHANGE_PATCHES); do \
	  patch -p1 -N --no-backup-if-mismatch -d $(PATCHED) < $$patch > $(PATCHED)/patch.log 2>&1 \
	    || { cat $(PATCHED)/patch.log; echo "$$patch does not apply"; exit 1; }; \
	done
	cd $(PATCHED) && $(PYTHON) model/gen_cases.py --out tests/cases > gen_cases.log 2>&1 || { cat gen_cases.log; exit 1; }
	$(PYTHON) scripts/change_design.py design.json $(PATCHED) > $@.new && mv $@.new $@

$(PATCHED)/synth/$(DESIGN).v: private BUILD_DIR = $(PATCHED)
$(PATCHED)/synth/$(DESIGN).v: $(PATCHED)/design.json $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(BLOCK_DIR)/setup.tcl \
  $(call grade_files,setup.tcl)
	rm -rf $(PATCHED)/synth && mkdir -p $(PATCHED)/synth/rtl
	cp $(addprefix $(PATCHED)/rtl/,$(notdir $(RTL_FILES))) $(PATCHED)/synth/rtl/
	$(call synthesize,$(PATCHED_RTL))
	$(call reference,$(PATCHED_RTL))

# the changed layout's netlist against the patched RTL
metal-eco-equivalence: $(call as_built,$(ECO_DIR)/$(DESIGN).v $(PATCHED)/synth/$(DESIGN).v)
	$(call equivalence,$(ECO_DIR)/$(DESIGN).v,$(PATCHED)/synth,$(realpath $(BUILD))/equivalence_$(METAL_ECO))

# A grade released before, and the base of a metal-only change, must be the
# released layout, byte for byte, as the record of its release gives it.
# The 1.0 GHz grade is release 1.3's layout; the 1.1 GHz grade has no
# release before 1.4.
BASE_RECORD := $(grade_base_record_$(GRADE))

check_base: $(call as_built,$(addprefix $(BUILD)/final/$(DESIGN),.v .spef .gds))
	@test -n "$(BASE_RECORD)" || { echo "CHECK base FAIL the $(GRADE) grade has no release record to compare with"; exit 1; }
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_base.py $(BASE_RECORD) $(addprefix $(BUILD)/final/$(DESIGN),.v .spef .gds) \
	  > $(CHECKS)/base.log 2>&1; status=$$?; cat $(CHECKS)/base.log; $(call passed,$(CHECKS)/base.log)
