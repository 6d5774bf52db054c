VIEWS := $(BUILD)/views
VIEWS_SCRATCH := $(BUILD)/views_scratch
FINAL := $(JUDGED_DIR)/$(DESIGN)
TIMING_VIEWS := SS FF shift_SS shift_FF

# Each configuration's abstract is named after its master (the block's for
# both speed grades, which share it), and its timing models and scan
# description after the configuration. The derivative's views carry its own
# master name in the abstract, the models, the netlist, the SPEF and the
# GDS top structure.
grade_master = $(or $(grade_master_$(1)),$(DESIGN))
grade_views = $(call grade_master,$(1)).lef $(foreach view,$(TIMING_VIEWS),$(1)_$(view).lib) $(1).scan
COMMITTED_VIEWS := $(call grade_views,$(GRADE))
ALL_GRADE_VIEWS := $(sort $(foreach grade,$(CONFIGS),$(call grade_views,$(grade))))
VIEW_FILES := $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(addprefix $(VIEWS)/$(MASTER),.v .spef _func.sdc _shift.sdc .gds)

.PHONY: views views-commit pin-table check_views views-driver-comparison

views: $(VIEWS)/check.log

# abstract and timing models of the final layout
$(STAMPS)/views: $(FINAL).odb FORCE
	$(call stamp,$< $(FINAL).spef $(LAYOUT_SCRIPTS) $(SHIFT_SDC) flow/lib/corners.tcl flow/lib/views.tcl,$(TOOL_VERSIONS) $(REPORT_MODE) core_clk $(CORE_CLK_PERIOD_PS))

# Each model comes from a session of its own, one corner and one mode, and
# without the driving cell of the inputs, which would add its delay to every
# arc. The sessions share the stage's log, so they run in turn. Arguments:
# corner, mode, view name.
define timing_view
	@mkdir -p $(VIEWS_SCRATCH)
	sed '/^\s*set_driving_cell/d' constraints/$(DESIGN)_$(2).sdc > $(VIEWS_SCRATCH)/$(GRADE)_$(3).sdc
	$(call layout,views,$(REPORT_MODE) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SCRATCH=$(VIEWS_SCRATCH) \
	  VIEW_LAYOUT=$(JUDGED_DIR) SDC_FILE=$(VIEWS_SCRATCH)/$(GRADE)_$(3).sdc)
	mv $(VIEWS)/log $(VIEWS)/$(3).log
endef

$(VIEWS)/$(GRADE)_SS.lib $(VIEWS)/$(MASTER).lef &: $(STAMPS)/views
	$(call timing_view,slow,func,SS)

$(VIEWS)/$(GRADE)_FF.lib: $(STAMPS)/views | $(VIEWS)/$(GRADE)_SS.lib
	$(call timing_view,fast,func,FF)

# scan shift, where both clocks run at 200 MHz and hold binds at FF
$(VIEWS)/$(GRADE)_shift_SS.lib: $(STAMPS)/views | $(VIEWS)/$(GRADE)_FF.lib
	$(call timing_view,slow,shift,shift_SS)

$(VIEWS)/$(GRADE)_shift_FF.lib: $(STAMPS)/views | $(VIEWS)/$(GRADE)_shift_SS.lib
	$(call timing_view,fast,shift,shift_FF)

# The kit has one set of extraction rules, so one SPEF serves both corners.
# A master of another name than the block's is renamed in each.
ifeq ($(MASTER),$(DESIGN))
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds: $(VIEWS)/$(DESIGN)%: $(FINAL)%
	@mkdir -p $(VIEWS)
	cp $< $@
else
$(VIEWS)/$(MASTER).v $(VIEWS)/$(MASTER).spef: $(VIEWS)/$(MASTER)%: $(FINAL)% scripts/rename_master.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/rename_master.py $< $@ $(DESIGN) $(MASTER)

$(VIEWS)/$(MASTER).gds: $(FINAL).gds scripts/rename_master.py
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/rename_master.py $< $@ $(DESIGN) $(MASTER)
endif

# the configuration's constraints, with the core_clk period that they read set first
$(VIEWS)/$(MASTER)_func.sdc $(VIEWS)/$(MASTER)_shift.sdc: $(VIEWS)/$(MASTER)_%.sdc: constraints/$(DESIGN)_%.sdc $(GRADE_DESIGN)
	@mkdir -p $(VIEWS)
	{ echo "# the $(GRADE) configuration: core_clk at $(CORE_CLK_PERIOD_PS) ps, from $(GRADE_DESIGN)"; \
	  echo "set ::env(CORE_CLK_PERIOD_PS) $(CORE_CLK_PERIOD_PS)"; cat $<; } > $@

# The chains are traced through the final netlist, since the layout may
# reorder them after the listing, and must agree with the listing.
$(VIEWS)/$(GRADE).scan: $(FINAL).v $(BUILD)/scan/chains.txt $(FUNC_SDC) $(SHIFT_SDC) flow/lib/scan_description.tcl
	@mkdir -p $(VIEWS)
	tclsh flow/lib/scan_description.tcl $(FINAL).v $(BUILD)/scan/chains.txt $(FUNC_SDC) $(SHIFT_SDC) $@ \
	  > $(VIEWS)/scan.log 2>&1; status=$$?; cat $(VIEWS)/scan.log; exit $$status

# a mode's models and the constraints that their sessions read, at SS and FF
model_group = $(1) $(foreach corner,SS FF,$(VIEWS)/$(GRADE)_$(2)$(corner).lib $(VIEWS_SCRATCH)/$(GRADE)_$(2)$(corner)_read.sdc)

# pins against the netlist's ports, arcs against each port's clock, and each
# mode's slow clock-to-output and minimum period against the fast one's
define views_check
	@rm -f $(VIEWS)/check.log
	tclsh flow/lib/views_check.tcl $(VIEWS)/$(MASTER).lef $(VIEWS)/$(MASTER).v \
	  $(call model_group,func,) $(call model_group,shift,shift_) > $(VIEWS)/check.log.new 2>&1; status=$$?; \
	  cat $(VIEWS)/check.log.new; [ $$status -eq 0 ] && tail -n 1 $(VIEWS)/check.log.new | grep -q '^CHECK views PASS$$' \
	  && mv $(VIEWS)/check.log.new $(VIEWS)/check.log
endef

$(VIEWS)/check.log: $(VIEW_FILES) flow/lib/views_check.tcl
	$(views_check)

check_views: $(call as_built,$(VIEW_FILES))
	$(views_check)

# The abstract, the timing models and the scan description are committed in
# views/, where sign-off compares them with the ones just built. The pin
# table of the integration notes is renewed from the speed grades' committed
# abstract. A file in views/ that is no view of any configuration by its
# exact name is stale, so that committing one configuration's views leaves
# the others' in place.
STALE_VIEWS = $(filter-out $(addprefix views/,$(ALL_GRADE_VIEWS)),$(wildcard views/*))

views-commit: views
	@mkdir -p views
	$(if $(STALE_VIEWS),rm -f $(STALE_VIEWS))
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	$(MAKE) --no-print-directory pin-table

# one set of tables for the speed grades' abstract and one for each
# derivative's, each between markers that name its abstract
DERIVATIVE_ABSTRACTS = $(wildcard $(foreach grade,$(DERIVATIVES),views/$(call grade_master,$(grade)).lef))

pin-table: views/$(DESIGN).lef flow/lib/pin_table.tcl
	for abstract in $< $(DERIVATIVE_ABSTRACTS); do tclsh flow/lib/pin_table.tcl $$abstract doc/integration.rst || exit 1; done

# Models written from the constraints as they stand, with the inputs' driving
# cells, against the flow's own. They show what the driver adds to each arc
# and are no hand-off view. Their sessions share the log of the flow's own, so
# they run after those and in turn.
VIEWS_DRIVER := $(BUILD)/views_driver
DRIVER_MODELS := $(foreach view,$(TIMING_VIEWS),$(VIEWS_DRIVER)/$(GRADE)_$(view).lib)
FLOW_MODELS := $(foreach view,$(TIMING_VIEWS),$(VIEWS)/$(GRADE)_$(view).lib)
view_mode = $(if $(filter shift_%,$(1)),shift,func)

views-driver-comparison: $(VIEWS_DRIVER)/comparison.txt

$(DRIVER_MODELS): $(VIEWS_DRIVER)/$(GRADE)_%.lib: $(call as_built,$(STAMPS)/views) flow/lib/views.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  | $(call as_built,$(FLOW_MODELS))
	@mkdir -p $(VIEWS_DRIVER)
	$(call layout,views,$(REPORT_MODE) VIEW_CORNER=$(if $(filter %SS,$*),slow,fast) VIEW_MODE=$(call view_mode,$*) VIEW_LAYOUT=$(JUDGED_DIR) \
	  VIEW_SCRATCH=$(VIEWS_DRIVER) VIEW_DIR=$(VIEWS_DRIVER) SDC_FILE=constraints/$(DESIGN)_$(call view_mode,$*).sdc)
	mv $(VIEWS)/log $(VIEWS_DRIVER)/$*.log

$(VIEWS_DRIVER)/$(GRADE)_FF.lib: | $(VIEWS_DRIVER)/$(GRADE)_SS.lib
$(VIEWS_DRIVER)/$(GRADE)_shift_SS.lib: | $(VIEWS_DRIVER)/$(GRADE)_FF.lib
$(VIEWS_DRIVER)/$(GRADE)_shift_FF.lib: | $(VIEWS_DRIVER)/$(GRADE)_shift_SS.lib

# values at the smallest transition and a 10 fF load
$(VIEWS_DRIVER)/comparison.txt: $(DRIVER_MODELS) $(call as_built,$(FLOW_MODELS)) scripts/compare_model_arcs.py
	$(PYTHON) scripts/compare_model_arcs.py --labels with_driver without $(VIEWS_DRIVER) $(VIEWS) > $@.new
	mv $@.new $@
	cat $@

# A configuration's models against those of a release, taken from that
# release's commit, on arcs of every interface and both clocks, at a 20 ps
# transition and a 10 fF load: by default the 1.0 GHz grade's of release 1.6,
# and with BASE_RELEASE_VIEW=GRADE those of the same configuration
BASE_RELEASE_COMMIT ?= 5421cf8
BASE_RELEASE_LABEL ?= 1.6
BASE_RELEASE_VIEW ?= $(DESIGN)
VIEWS_RELEASE := $(BUILD)/views_release
RELEASE_ARCS := check:core_clk:iss_valid check:core_clk:iss_data[0] output:core_clk:iss_ready output:core_clk:cmp_valid \
  check:core_clk:fill_valid check:core_clk:fill_data[0] output:core_clk:fill_ready output:core_clk:rdo_valid \
  output:core_clk:rdo_data[0] check:core_clk:rdo_ready check:core_clk:rdo_req_valid output:core_clk:rdo_req_ready \
  check:cfg_clk:csr_addr[0] check:cfg_clk:csr_req check:cfg_clk:csr_wdata[0] output:cfg_clk:csr_rdata[0] \
  output:cfg_clk:csr_rdata[1] output:cfg_clk:csr_ack

.PHONY: views-release-comparison
views-release-comparison: $(call as_built,$(FLOW_MODELS)) scripts/compare_model_arcs.py
	@mkdir -p $(VIEWS_RELEASE)/base
	for view in $(TIMING_VIEWS); do \
	  git show $(BASE_RELEASE_COMMIT):views/$(BASE_RELEASE_VIEW)_$$view.lib > $(VIEWS_RELEASE)/base/$(GRADE)_$$view.lib || exit 1; \
	done
	$(PYTHON) scripts/compare_model_arcs.py --labels $(BASE_RELEASE_LABEL) $(GRADE) --slew 20 $(addprefix --arc ,$(RELEASE_ARCS)) \
	  $(VIEWS_RELEASE)/base $(VIEWS) > $(VIEWS_RELEASE)/comparison.txt
	cat $(VIEWS_RELEASE)/comparison.txt
