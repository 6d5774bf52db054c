# Configurations. Each speed grade and the portrait derivative has its own
# design description, whose core_clk period the constraints, synthesis and
# the layout take, its own build folder (build/GRADE), sign-off
# configuration (signoff/GRADE.toml) and committed timing models, and
# settings of its own only where they differ from the block's:
# flow/GRADE/NAME.tcl is read after flow/DESIGN/NAME.tcl, or in its place
# where the configuration's setup.tcl lists it in replaced_block_files.
# GRADE names the configuration. The outline, pins, macros, spare islands
# and scan chains are the block's in both speed grades, so one abstract
# serves them; the derivative has a layout, abstract and master of its own.
GRADES := albite_eu albite_eu_1100
DERIVATIVES := albite_eu_portrait
CONFIGS := $(GRADES) $(DERIVATIVES)
GRADE ?= albite_eu
ifeq ($(filter $(GRADE),$(CONFIGS)),)
$(error GRADE=$(GRADE) is none of $(CONFIGS))
endif

# 1.0 GHz, as released at 1.3
grade_design_albite_eu := design.json
# 1.1 GHz
grade_design_albite_eu_1100 := design_1100.json
# the portrait slot at 1.0 GHz: the 1.0 GHz grade's function, period and testbench
grade_design_albite_eu_portrait := design.json

# Hand-off views carry the master name of their layout: the block's for both
# speed grades, and a name of its own for the derivative, so that a level
# above can hold both masters. Sign-off judges every layout under the
# block's name.
grade_master_albite_eu_portrait := albite_eu_portrait

# The abstract whose pin places a configuration's floorplan keeps (make
# pin-places): the block's of release 1.2, which both speed grades share,
# and the derivative's of release 1.5, its first.
pin_source_commit_albite_eu := a3cec9e
pin_source_release_albite_eu := 1.2
pin_source_commit_albite_eu_portrait := 236d7f4
pin_source_release_albite_eu_portrait := 1.5

# Share of SLVT cells that the own Vt check holds each grade to: release
# 1.3's for the 1.0 GHz grade, the specification's limit for the 1.1 GHz one.
grade_slvt_target_albite_eu := 12.40
grade_slvt_target_albite_eu_1100 := 35.0
grade_slvt_target_albite_eu_portrait := 12.40

GRADE_DESIGN := $(grade_design_$(GRADE))
GRADE_DIR := $(if $(filter-out $(DESIGN),$(GRADE)),flow/$(GRADE))
SLVT_TARGET := $(grade_slvt_target_$(GRADE))
MASTER := $(or $(grade_master_$(GRADE)),$(DESIGN))
CORE_CLK_PERIOD_PS := $(shell python3 scripts/clock_period.py $(GRADE_DESIGN) core_clk)
ifeq ($(CORE_CLK_PERIOD_PS),)
$(error no core_clk period in $(GRADE_DESIGN))
endif

# a grade's own settings files, which the stamps of the stages that read
# the block's file of the same name include
grade_files = $(if $(GRADE_DIR),$(wildcard $(addprefix $(GRADE_DIR)/,$(1))))

export GRADE GRADE_DIR CORE_CLK_PERIOD_PS SLVT_TARGET MASTER

# Thread counts, pinned so that a run repeats exactly: those of the stages
# up to placement, then of the clock tree on. The 1.0 GHz grade keeps the
# counts that built release 1.3, and the 1.1 GHz grade those of release
# 1.4, since the stamps hash them; the two grades' release runs go side by
# side. The derivative's build starts when the 1.0 GHz grade's ends.
grade_threads_albite_eu := 4
grade_backend_threads_albite_eu := 8
grade_threads_albite_eu_1100 := 4
grade_backend_threads_albite_eu_1100 := 6
grade_threads_albite_eu_portrait := 4
grade_backend_threads_albite_eu_portrait := 6

# The whole sign-off runs take turns, so each takes 8 jobs.
SIGNOFF_JOBS ?= 8

# The record of the release whose layout a configuration must rebuild byte
# for byte (make check_base), as grade_base_record_GRADE. None has one, since
# the RTL of release 1.6 gives every configuration a new layout.
