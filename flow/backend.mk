BACKEND_THREADS ?= $(grade_backend_threads_$(GRADE))
BACKEND_SETTINGS := $(TOOL_VERSIONS) threads $(BACKEND_THREADS) core_clk $(CORE_CLK_PERIOD_PS)
BACKEND_SCRIPTS := $(LAYOUT_SCRIPTS) flow/lib/corners.tcl $(BLOCK_DIR)/clock.tcl $(call grade_files,clock.tcl route.tcl eco.tcl)
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
PYTHON ?= python3

.PHONY: clock_tree global_route detail_route eco finish gds routed_picture layout

clock_tree: $(BUILD)/clock_tree/$(DESIGN).odb
global_route: $(BUILD)/global_route/$(DESIGN).odb
detail_route: $(BUILD)/detail_route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds
routed_picture: $(BUILD)/routed.png
layout: gds routed_picture

# The layout stages from the clock tree on run on more threads than those
# before them. The count is private to each target, so that a stage that
# these rebuild keeps its own.
BACKEND_STAGES := clock_tree global_route detail_route eco final
$(foreach stage,$(BACKEND_STAGES),$(BUILD)/$(stage)/$(DESIGN).odb): private THREADS = $(BACKEND_THREADS)

# clock trees, then setup and hold repair at every corner
$(STAMPS)/clock_tree: $(BUILD)/detail_place/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_SCRIPTS) flow/lib/clock_tree.tcl flow/lib/scan_order.tcl $(call grade_files,scan_arrivals.tcl) \
	  $(wildcard $(LAYOUT_HOOKS)/clock_tree.tcl),$(BACKEND_SETTINGS) $(LAYOUT_MODE))

$(BUILD)/clock_tree/$(DESIGN).odb: $(STAMPS)/clock_tree
	$(call layout,clock_tree,$(LAYOUT_MODE))

# global route, with repair on its parasitics
$(STAMPS)/global_route: $(BUILD)/clock_tree/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_SCRIPTS) $(BLOCK_DIR)/route.tcl flow/lib/global_route.tcl,$(BACKEND_SETTINGS) $(LAYOUT_MODE))

$(BUILD)/global_route/$(DESIGN).odb: $(STAMPS)/global_route
	$(call layout,global_route,$(LAYOUT_MODE))

# detailed route and antenna check
$(STAMPS)/detail_route: $(BUILD)/global_route/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_SCRIPTS) $(BLOCK_DIR)/route.tcl flow/lib/detail_route.tcl,$(BACKEND_SETTINGS) $(LAYOUT_MODE))

$(BUILD)/detail_route/$(DESIGN).odb: $(STAMPS)/detail_route
	$(call layout,detail_route,$(LAYOUT_MODE))

# last repairs on extracted wires, in the functional and shift modes as
# sign-off times them
$(STAMPS)/eco: $(BUILD)/detail_route/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_SCRIPTS) $(SHIFT_SDC) $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/eco.tcl flow/lib/eco.tcl,$(BACKEND_SETTINGS) $(REPORT_MODE))

$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco
	$(call layout,eco,$(REPORT_MODE))

# fillers, and the final database, DEF, netlist and SPEF in final/, with
# the stage's log and reports in finish/
$(STAMPS)/finish: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< $(BACKEND_SCRIPTS) $(SHIFT_SDC) $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/eco.tcl flow/lib/finish.tcl,$(BACKEND_SETTINGS) $(REPORT_MODE))

$(BUILD)/final/$(DESIGN).odb: $(STAMPS)/finish
	$(call layout,finish,$(REPORT_MODE))

$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb

# The GDS is merged by KLayout from the final DEF and the cell libraries.
# The final layout's headers carry a fixed date, that of the commit that
# began release 1.3 (2026-12-20 19:56:18 UTC), so that every build of it gives
# the same bytes and a later metal-only change can hold its base to them. A
# change's GDS carries the date of the commit that it is built from, or
# SOURCE_DATE_EPOCH.
GDS_DATE := $(or $(SOURCE_DATE_EPOCH),$(shell git log -1 --format=%ct HEAD 2>/dev/null))
BASE_GDS_DATE := 1797796578

$(STAMPS)/gds: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/final/$(DESIGN).def $(BUILD)/finish/stream.args flow/lib/stream_gds.py,date $(BASE_GDS_DATE))

$(BUILD)/final/$(DESIGN).gds: $(STAMPS)/gds
	$(PYTHON) flow/lib/stream_gds.py @$(BUILD)/finish/stream.args --date $(BASE_GDS_DATE) > $(BUILD)/finish/stream.log 2>&1

$(BUILD)/routed.png: $(BUILD)/final/$(DESIGN).odb flow/lib/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/routed_picture.tcl > $(BUILD)/routed_picture.log 2>&1

# the committed picture of the routed block, at the width the README shows,
# one for each grade (doc/layout.png, doc/layout_1100.png)
.PHONY: layout-picture
layout-picture: $(BUILD)/routed.png
	convert $< -resize 960x doc/layout$(patsubst $(DESIGN)%,%,$(GRADE)).png

# A metal-only change on the final layout, named after its script in eco/
# (make metal-eco METAL_ECO=NAME). The script reconnects spare cells, only
# the nets that it touches are routed again, and the result gets a GDS and
# a sign-off run of its own, whose frozen check holds the base layers to the
# final layout.
ECO_DIR := $(BUILD)/metal_eco/$(METAL_ECO)

# the committed list of the spares that a change takes
METAL_ECO_SPARES = eco/$(METAL_ECO).spares

.PHONY: metal-eco metal-eco-signoff

metal-eco: $(ECO_DIR)/$(DESIGN).gds

$(STAMPS)/metal_eco_$(METAL_ECO): $(BUILD)/final/$(DESIGN).odb FORCE
	@test -n "$(METAL_ECO)" || { echo "METAL_ECO names no change in eco/"; exit 1; }
	$(call stamp,$< eco/$(METAL_ECO).tcl $(BACKEND_SCRIPTS) $(SHIFT_SDC) $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/eco.tcl \
	  flow/lib/metal_eco.tcl,$(BACKEND_SETTINGS) $(REPORT_MODE))

$(ECO_DIR)/$(DESIGN).odb: private THREADS = $(BACKEND_THREADS)
$(ECO_DIR)/$(DESIGN).odb: $(STAMPS)/metal_eco_$(METAL_ECO)
	$(call layout,metal_eco,$(REPORT_MODE) METAL_ECO=$(METAL_ECO))
	mv $(BUILD)/metal_eco/log $(ECO_DIR)/log

$(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).v $(ECO_DIR)/$(DESIGN).spef: $(ECO_DIR)/$(DESIGN).odb

$(STAMPS)/metal_eco_$(METAL_ECO)_gds: $(ECO_DIR)/$(DESIGN).odb FORCE
	$(call stamp,$(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/stream.args flow/lib/stream_gds.py,date $(GDS_DATE))

$(ECO_DIR)/$(DESIGN).gds: $(STAMPS)/metal_eco_$(METAL_ECO)_gds
	@test -n "$(GDS_DATE)" || { echo "no commit date for the GDS headers: set SOURCE_DATE_EPOCH"; exit 1; }
	$(PYTHON) flow/lib/stream_gds.py @$(ECO_DIR)/stream.args --date $(GDS_DATE) > $(ECO_DIR)/stream.log 2>&1

# A change with a configuration of its own (signoff/DESIGN_NAME.toml) is
# judged by it, and one without by the general one on its layout. The first
# run of a change takes RECORD=1, which writes its figures to the record, for
# the runs after it to be compared with.
ECO_CONFIG = $(if $(wildcard signoff/$(GRADE)_$(METAL_ECO).toml),signoff/$(GRADE)_$(METAL_ECO).toml,signoff/$(GRADE)_eco.toml -D layout=$(ECO_DIR))

metal-eco-signoff: $(ECO_DIR)/$(DESIGN).gds $(if $(CHANGE_PATCHES),$(PATCHED)/synth/$(DESIGN).v) views
	signoff run $(ECO_CONFIG) -j $(THREADS) --out build/signoff/$(GRADE)_$(METAL_ECO) \
	  $(if $(RECORD),--record) \
	  > $(BUILD)/signoff_eco_$(METAL_ECO).log 2>&1; status=$$?; tail -n 40 $(BUILD)/signoff_eco_$(METAL_ECO).log; exit $$status

# Each clock leaf's arrival at the fast corner on the final layout, which
# the scan order of the grade's next build takes in place of the tree's
# estimate. The table is committed in the grade's own settings.
.PHONY: scan-arrivals
scan-arrivals: $(call as_built,$(BUILD)/final/$(DESIGN).odb)
	@test -n "$(GRADE_DIR)" || { echo "the $(GRADE) grade keeps no settings of its own"; exit 1; }
	$(call layout,scan_arrivals,$(REPORT_MODE) SCAN_ARRIVALS_OUT=$(GRADE_DIR)/scan_arrivals.tcl)
	tail -n 1 $(BUILD)/scan_arrivals/log

# The committed map of the spare islands of the released layout, as a table
# and a picture, with the spares that its change takes marked and the free
# ones counted by island and kind. The speed grades share the block's map;
# the derivative's has its name as a suffix.
.PHONY: spare-map
spare-map: $(call as_built,$(JUDGED_DIR)/$(DESIGN).def) scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py $(JUDGED_DIR)/$(DESIGN).def $(call setting,spare_prefix) \
	  doc/spare_islands$(patsubst $(DESIGN)%,%,$(GRADE)).rst doc/spare_islands$(patsubst $(DESIGN)%,%,$(GRADE)).png $(addprefix --lef ,$(call setting,cell_lefs) $(call setting,macro_lefs)) \
	  $(if $(RELEASE_CHANGE),--taken eco/$(RELEASE_CHANGE).spares) $(if $(filter $(GRADE),$(DERIVATIVES)),--title "Albite-EU spare island map of $(GRADE)")

# What a metal-only change alters against the final layout: connections,
# wires, cells, and the GDS layers, which name the masks that it needs, then
# the capacitance of the nets that it did not touch. The layer names come
# from the kit's layer map.
LAYER_MAP := $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: metal-eco-compare
metal-eco-compare: $(call as_built,$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds \
  $(ECO_DIR)/$(DESIGN).def $(ECO_DIR)/$(DESIGN).gds) scripts/compare_layouts.py scripts/compare_parasitics.py
	$(PYTHON) scripts/compare_layouts.py $(BUILD)/final/$(DESIGN).def $(ECO_DIR)/$(DESIGN).def \
	  $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds $(ECO_DIR)/compare.txt \
	  --layer-map $(LAYER_MAP) --threads $(THREADS) > $(ECO_DIR)/compare.log 2>&1; \
	  status=$$?; cat $(ECO_DIR)/compare.log; [ $$status -eq 0 ]
	$(PYTHON) scripts/compare_parasitics.py $(BUILD)/final/$(DESIGN).spef $(ECO_DIR)/$(DESIGN).spef \
	  --skip $(ECO_DIR)/touched_nets.txt > $(ECO_DIR)/compare_parasitics.txt; status=$$?; \
	  cat $(ECO_DIR)/compare_parasitics.txt; exit $$status

# The committed picture of the metal that the release's change redraws, in
# red over the routing of M2 to M6 around it. The window holds every shape
# that the revision register changed.
CHANGE_WINDOW := 56 0.5 74 14

.PHONY: change-picture
change-picture: $(call as_built,$(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds) scripts/change_picture.py
	$(PYTHON) scripts/change_picture.py $(BUILD)/final/$(DESIGN).gds $(ECO_DIR)/$(DESIGN).gds doc/$(METAL_ECO).png \
	  --window $(CHANGE_WINDOW)
