# Physical flow of the partition and the engine

saved_default_goal := $(.DEFAULT_GOAL)

FLOW_THREADS ?= $(or $(THREADS),8)
# The layout stages run at a fixed thread count a level, since placement
# and routing repeat exactly only at the same count: the partition at 14
# and the engine at 10, the counts of the signed-off partition p27 and of
# the engine e44 that signoff/pending describes. THREADS and FLOW_THREADS
# set the other tools' threads.
PART_FLOW_THREADS ?= 14
ENGINE_FLOW_THREADS ?= 10
level_threads = $(if $(filter ldpc_part,$(1)),$(PART_FLOW_THREADS),$(ENGINE_FLOW_THREADS))
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(FLOW_ROOT)/flow
FLOW_BUILD := $(FLOW_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PART_BUILD := $(FLOW_BUILD)/ldpc_part
ENGINE_BUILD := $(FLOW_BUILD)/ldpc_engine
PART_SDC ?= $(FLOW_ROOT)/constraints/ldpc_part.func.sdc
ENGINE_SDC ?= $(FLOW_ROOT)/constraints/ldpc_engine.func.sdc

# The functional SDC sources the level's shared files
sdc_files = $(1) $(filter-out %.shift.sdc %.capture.sdc $(1),$(wildcard $(FLOW_ROOT)/constraints/$(2).*.sdc))
PART_SDC_FILES = $(call sdc_files,$(PART_SDC),ldpc_part)
ENGINE_SDC_FILES = $(call sdc_files,$(ENGINE_SDC),ldpc_engine)

# A stage reruns when the content of its inputs changes. Each stage has a
# signature file of input hashes that is rewritten only when it differs.
define sign
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "Inputs of $(notdir $(1)) changed"; fi
endef

# $(1) level, $(2) stage script, $(3) SDC, $(4) log name, $(5) more settings
define openroad_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs
	@echo "Running $(2) for $(1)"
	cd $(FLOW_ROOT) && $(5) FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD)/$(1) FLOW_SDC=$(3) \
	  FLOW_THREADS=$(call level_threads,$(1)) FLOW_HOME=$(FLOW_HOME) PART_VIEWS=$(PART_BUILD)/views \
	  PART_CLOCK_REPORTS=$(PART_BUILD)/reports TMPDIR=/tmp \
	  openroad -no_init -exit -threads $(call level_threads,$(1)) $(FLOW_DIR)/$(2).tcl \
	  > $(FLOW_BUILD)/$(1)/logs/$(4).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/logs/$(4).log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+\] .* not found" $(FLOW_BUILD)/$(1)/logs/$(4).log; then \
	  echo "A constraint matches nothing"; rm -f $(FLOW_BUILD)/$(1)/$(4).odb; exit 1; fi
	@grep -h "^FIGURE" $(FLOW_BUILD)/$(1)/logs/$(4).log || true
endef

FLOW_COMMON := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl
PART_VIEWS_LIBS := $(foreach role,slow typical fast,$(PART_BUILD)/views/ldpc_part_$(role).lib)

# ORFS synthesis. The platform sets DONT_USE_CELLS, so DFFHQx4, which has
# no scan twin, is added on the command line. SLVT buffers and inverters are
# barred to hold SLVT under a third of the cells.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
rtl_files = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(FLOW_ROOT)/designs/$(1).json'))['files']))"))

# $(1) level, $(2) SDC, $(3) sources
define synth_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/synth $(FLOW_BUILD)/$(1)/orfs
	@echo "Synthesizing $(1)"
	$(MAKE) -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs RESULTS_DIR=$(FLOW_BUILD)/$(1)/synth \
	  SDC_FILE=$(2) VERILOG_FILES="$(3)" "DONT_USE_CELLS=$(ORFS_DONT_USE)" NUM_CORES=$(call level_threads,$(1)) TMPDIR=/tmp \
	  do-yosys-canonicalize do-yosys > $(FLOW_BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@if grep -q "ldpc_part #(" $(FLOW_BUILD)/$(1)/synth/1_2_yosys.v; then \
	  echo "The partition black box carries a parameter"; exit 1; fi
	cp $(FLOW_BUILD)/$(1)/synth/1_2_yosys.v $(FLOW_BUILD)/$(1)/synth/1_synth.v
	@grep -A3 "Chip area for top module" $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt | head -1
endef

.PHONY: FORCE
FORCE:

# partition synthesis
PART_RTL ?= $(call rtl_files,ldpc_part)

$(PART_BUILD)/sig/1_synth: FORCE
	$(call sign,$@,$(PART_RTL) $(FLOW_DIR)/ldpc_part/config.mk,$(ORFS_DONT_USE))

$(PART_BUILD)/synth/1_synth.v: $(PART_BUILD)/sig/1_synth
	@mkdir -p $(PART_BUILD)/logs
	$(call synth_stage,ldpc_part,$(PART_SDC),$(PART_RTL))

# engine synthesis, with the partition as a black box
ENGINE_RTL ?= $(call rtl_files,ldpc_engine)

$(ENGINE_BUILD)/sig/1_synth: FORCE
	$(call sign,$@,$(ENGINE_RTL) $(FLOW_DIR)/ldpc_engine/config.mk $(FLOW_DIR)/synth_blackbox.tcl,$(ORFS_DONT_USE))

$(ENGINE_BUILD)/synth/1_synth.v: $(ENGINE_BUILD)/sig/1_synth
	@mkdir -p $(ENGINE_BUILD)/logs
	$(call synth_stage,ldpc_engine,$(ENGINE_SDC),$(ENGINE_RTL))

# OpenROAD stages, each saving a database
# $(1) level, $(2) SDC, $(3) database, $(4) script, $(5) inputs, $(6) SDC files,
# $(7) settings passed to the stage, which count among its inputs
define database_stage
$(FLOW_BUILD)/$(1)/sig/$(3): $(5) $(FLOW_DIR)/$(4).tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1)/settings.tcl $(6) FORCE
	$$(call sign,$$@,$(5) $(FLOW_DIR)/$(4).tcl $(FLOW_COMMON) $(FLOW_DIR)/$(1)/settings.tcl $(6),$(7))

$(FLOW_BUILD)/$(1)/$(3).odb: $(FLOW_BUILD)/$(1)/sig/$(3)
	$$(call openroad_stage,$(1),$(4),$(2),$(3),$(7))
endef

$(eval $(call database_stage,ldpc_part,$(PART_SDC),2_1_floorplan,floorplan,$(PART_BUILD)/synth/1_synth.v,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),2_2_macros,macro_place,$(PART_BUILD)/2_1_floorplan.odb,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),2_3_pins,pin_place,$(PART_BUILD)/2_2_macros.odb,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),2_4_grid,power_grid,$(PART_BUILD)/2_3_pins.odb,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),3_1_scan,scan_insert,$(PART_BUILD)/2_4_grid.odb $(FLOW_ROOT)/rtl/ldpc_pkg.sv $(FLOW_DIR)/scan_chains.tcl,$(PART_SDC_FILES)))
$(eval $(call database_stage,ldpc_part,$(PART_SDC),3_2_place,global_place,$(PART_BUILD)/3_1_scan.odb $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/ldpc_part/layer_rc.tcl,$(PART_SDC_FILES)))

$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),2_1_floorplan,floorplan,$(ENGINE_BUILD)/synth/1_synth.v $(PART_BUILD)/views/ldpc_part.lef,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),2_2_macros,macro_place,$(ENGINE_BUILD)/2_1_floorplan.odb,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),2_3_pins,pin_place,$(ENGINE_BUILD)/2_2_macros.odb,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),2_4_grid,power_grid,$(ENGINE_BUILD)/2_3_pins.odb,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),3_1_scan,scan_insert,$(ENGINE_BUILD)/2_4_grid.odb $(FLOW_ROOT)/rtl/ldpc_pkg.sv $(FLOW_DIR)/scan_chains.tcl,$(ENGINE_SDC_FILES)))
$(eval $(call database_stage,ldpc_engine,$(ENGINE_SDC),3_2_place,global_place,$(ENGINE_BUILD)/3_1_scan.odb $(FLOW_DIR)/scan_chains.tcl $(PART_VIEWS_LIBS) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/ldpc_engine/layer_rc.tcl $(FLOW_DIR)/ldpc_engine/scan_ends.tcl,$(ENGINE_SDC_FILES)))
include $(FLOW_DIR)/backend.mk

# Partition views for the engine, one corner a session. They come from the
# finished partition, with its extracted wires; PART_VIEW_SOURCE=3_2_place
# takes them from the placed one, for an early look at the engine.
PART_VIEW_SOURCE ?= final
PART_VIEW_INPUTS = $(PART_BUILD)/$(PART_VIEW_SOURCE).odb $(if $(filter final,$(PART_VIEW_SOURCE)),$(PART_BUILD)/final.spef)

$(PART_BUILD)/sig/views: $(PART_VIEW_INPUTS) $(FLOW_DIR)/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/ldpc_part/settings.tcl $(PART_SDC_FILES) FORCE
	$(call sign,$@,$(PART_VIEW_INPUTS) $(FLOW_DIR)/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/ldpc_part/settings.tcl $(PART_SDC_FILES))

$(PART_BUILD)/views/ldpc_part.lef: $(PART_BUILD)/sig/views
	@mkdir -p $(PART_BUILD)/views
	$(call openroad_stage,ldpc_part,views,$(PART_SDC),views_SS,FLOW_VIEW_CORNER=SS FLOW_VIEW_SOURCE=$(PART_VIEW_SOURCE))
	$(call openroad_stage,ldpc_part,views,$(PART_SDC),views_TT,FLOW_VIEW_CORNER=TT FLOW_VIEW_SOURCE=$(PART_VIEW_SOURCE))
	$(call openroad_stage,ldpc_part,views,$(PART_SDC),views_FF,FLOW_VIEW_CORNER=FF FLOW_VIEW_SOURCE=$(PART_VIEW_SOURCE))

$(PART_VIEWS_LIBS): $(PART_BUILD)/views/ldpc_part.lef

# layout pictures of the placed levels, cells coloured by unit
# $(1) level
define image_stage
	@echo "Drawing the placed $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1)/reports
	cd $(FLOW_ROOT) && PICTURE_ODB=$(FLOW_BUILD)/$(1)/3_2_place.odb PICTURE_TSV=$(FLOW_BUILD)/$(1)/reports/3_2_place.tsv \
	  openroad -no_init -exit $(FLOW_ROOT)/scripts/layout_picture.tcl > $(FLOW_BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/$(1)/logs/image.log; exit 1; }
	cd $(FLOW_ROOT) && $(PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/$(1)/reports/3_2_place.tsv \
	  $(FLOW_BUILD)/$(1)/reports/3_2_place.png
endef

$(PART_BUILD)/reports/3_2_place.png: $(PART_BUILD)/3_2_place.odb $(FLOW_ROOT)/scripts/layout_picture.tcl $(FLOW_ROOT)/scripts/layout_picture.py
	$(call image_stage,ldpc_part)

$(ENGINE_BUILD)/reports/3_2_place.png: $(ENGINE_BUILD)/3_2_place.odb $(FLOW_ROOT)/scripts/layout_picture.tcl $(FLOW_ROOT)/scripts/layout_picture.py
	$(call image_stage,ldpc_engine)

# floorplan and scan check
# $(1) level, $(2) database, $(3) settings, $(4) more settings
check_command = cd $(FLOW_ROOT) && $(4) CHECK_LEVEL=$(1) CHECK_ODB=$(2) CHECK_SETTINGS=$(3) \
  CHECK_CHAINS=$(FLOW_BUILD)/$(1)/scan/chains.txt \
  openroad -no_init -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

define check_stage
	@echo "Checking $(2) with $(3)"
	$(call check_command,$(1),$(2),$(3))
endef

.PHONY: part-synth part-floorplan part-place part-views part-check part-check-wrong
.PHONY: engine-synth engine-floorplan engine-place engine-check flow-ci part-image engine-image

part-synth: $(PART_BUILD)/synth/1_synth.v
part-floorplan: $(PART_BUILD)/2_4_grid.odb
part-place: $(PART_BUILD)/3_2_place.odb
part-views: $(PART_BUILD)/views/ldpc_part.lef $(PART_VIEWS_LIBS)
part-check: part-place
	$(call check_stage,ldpc_part,$(PART_BUILD)/3_2_place.odb,$(FLOW_DIR)/settings.tcl)

# The check must refuse settings that are off target, on both wrong values
part-check-wrong: part-place
	@echo "Checking that off-target settings are refused"
	@if $(call check_command,ldpc_part,$(PART_BUILD)/3_2_place.odb,$(FLOW_ROOT)/tests/cases/floorplan_settings_wrong.tcl,CHECK_SETTINGS_ONLY=1) \
	  > $(PART_BUILD)/reports/check_wrong.txt; then echo "Floorplan check passed off-target settings"; exit 1; fi
	@grep -q "utilization setting *FAIL" $(PART_BUILD)/reports/check_wrong.txt
	@grep -q "max routing layer setting *FAIL" $(PART_BUILD)/reports/check_wrong.txt
	@echo "Floorplan check refused the off-target utilization and routing layer"

part-image: $(PART_BUILD)/reports/3_2_place.png
engine-image: $(ENGINE_BUILD)/reports/3_2_place.png

engine-synth: $(ENGINE_BUILD)/synth/1_synth.v
engine-floorplan: $(ENGINE_BUILD)/2_4_grid.odb
engine-place: $(ENGINE_BUILD)/3_2_place.odb
engine-check: engine-place
	$(call check_stage,ldpc_engine,$(ENGINE_BUILD)/3_2_place.odb,$(FLOW_DIR)/settings.tcl)

flow-ci: part-check part-check-wrong

.DEFAULT_GOAL := $(saved_default_goal)
