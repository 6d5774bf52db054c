VIEWS := $(BUILD)/views
VIEWS_SCRATCH := build/views
FINAL := $(BUILD)/final/$(DESIGN)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef _SS.lib _FF.lib .v .spef _func.sdc _shift.sdc .gds)

.PHONY: views

views: $(VIEWS)/check.log

# abstract and timing models of the final layout
$(STAMPS)/views: $(FINAL).odb FORCE
	$(call stamp,$< $(FINAL).spef $(LAYOUT_SCRIPTS) flow/lib/corners.tcl flow/lib/views.tcl,$(TOOL_VERSIONS) $(REPORT_MODE))

# Each corner's model comes from a session of its own, in the functional
# mode and without the driving cell of the inputs, which would add its delay
# to every arc. The sessions share the stage's log, so they run in turn.
define timing_view
	@mkdir -p $(VIEWS_SCRATCH)
	sed '/^\s*set_driving_cell/d' $(FUNC_SDC) > $(VIEWS_SCRATCH)/$(DESIGN)_$(2)_func.sdc
	$(call layout,views,$(REPORT_MODE) VIEW_CORNER=$(1) VIEW_SCRATCH=$(VIEWS_SCRATCH) SDC_FILE=$(VIEWS_SCRATCH)/$(DESIGN)_$(2)_func.sdc)
	mv $(VIEWS)/log $(VIEWS)/$(2).log
endef

$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN).lef &: $(STAMPS)/views
	$(call timing_view,slow,SS)

$(VIEWS)/$(DESIGN)_FF.lib: $(STAMPS)/views | $(VIEWS)/$(DESIGN)_SS.lib
	$(call timing_view,fast,FF)

# The kit has one set of extraction rules, so one SPEF serves both corners.
$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds: $(VIEWS)/$(DESIGN)%: $(FINAL)%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

# pins against the netlist's ports, arcs against each port's clock, and the
# slow model's clock-to-output and minimum period against the fast one's
$(VIEWS)/check.log: $(VIEW_FILES) flow/lib/views_check.tcl
	@rm -f $@
	tclsh flow/lib/views_check.tcl $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
	  $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS_SCRATCH)/$(DESIGN)_SS_read.sdc \
	  $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS_SCRATCH)/$(DESIGN)_FF_read.sdc > $@.new 2>&1; status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] && tail -n 1 $@.new | grep -q '^CHECK views PASS$$' && mv $@.new $@
