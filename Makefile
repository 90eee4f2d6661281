SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
BUILD ?= build
OPENROAD ?= openroad
export NUM_THREADS FLOW_HOME

.PHONY: all
all: detail_place abstract

# CONTENT STAMPS
# Every checkout lays the sources anew while build/ is kept, so a result depends
# on a hash of its sources, which changes only with their content.
# content_stamp NAME FILES
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef
stamp = $(BUILD)/stamps/$(1).sha

.PHONY: FORCE
FORCE:

include tools/tools.mk

PART := lane_part
TOP := sarangi_top
LEVELS := $(PART) $(TOP)
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place

# LAYOUT STAGES
# A level's own script is taken where it has one, else the common one.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
FLOW_COMMON := flow/common/setup.tcl flow/common/package.tcl rtl/common/sarangi_pkg.sv
PART_VIEWS := $(BUILD)/$(PART)/$(PART).lef $(BUILD)/$(PART)/$(PART)_slow.lib

# run_stage LEVEL SCRIPT LOG [ENVIRONMENT]
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(notdir $(basename $(3)))"
	@start=$$SECONDS; \
	$(4) LEVEL=$(1) BUILD_DIR=$(BUILD) $(PNR) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }; \
	echo "$(notdir $(basename $(3))) $$((SECONDS - start)) s" >> $(BUILD)/$(1)/stage_times.txt
endef

# stage_rule LEVEL STAGE INPUT EXTRA
define stage_rule
$(call content_stamp,$(1)-$(2),$(call stage_script,$(1),$(2)) flow/$(1)/settings.tcl $(FLOW_COMMON))
$(BUILD)/$(1)/$(2).odb: $(3) $(call stamp,$(1)-$(2)) $(4)
	$$(call run_stage,$(1),$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/$(2).log)
endef

level_inputs = $(if $(filter $(TOP),$(1)),$(PART_VIEWS))

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rule,$(level),1_floorplan,$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/synth.sdc,$(call level_inputs,$(level)))) \
  $(eval $(call stage_rule,$(level),2_pdn,$(BUILD)/$(level)/1_floorplan.odb,$(call level_inputs,$(level)))) \
  $(eval $(call stage_rule,$(level),3_scan_swap,$(BUILD)/$(level)/2_pdn.odb,$(call level_inputs,$(level)))) \
  $(eval $(call stage_rule,$(level),4_global_place,$(BUILD)/$(level)/3_scan_swap.odb,$(call level_inputs,$(level)))) \
  $(eval $(call stage_rule,$(level),5_scan_stitch,$(BUILD)/$(level)/4_global_place.odb,$(call level_inputs,$(level)))) \
  $(eval $(call stage_rule,$(level),6_detail_place,$(BUILD)/$(level)/5_scan_stitch.odb,$(call level_inputs,$(level)))))

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own.
$(eval $(call content_stamp,abstract,flow/common/7_abstract.tcl $(FLOW_COMMON)))

$(PART_VIEWS) &: $(BUILD)/$(PART)/6_detail_place.odb $(call stamp,abstract)
	$(call run_stage,$(PART),flow/common/7_abstract.tcl,$(BUILD)/$(PART)/7_abstract_slow.log,CORNER=slow)

$(BUILD)/$(PART)/$(PART)_%.lib: $(BUILD)/$(PART)/6_detail_place.odb $(call stamp,abstract)
	$(call run_stage,$(PART),flow/common/7_abstract.tcl,$(BUILD)/$(PART)/7_abstract_$*.log,CORNER=$*)

.PHONY: abstract
abstract: $(PART_VIEWS) $(BUILD)/$(PART)/$(PART)_fast.lib $(BUILD)/$(PART)/$(PART)_typical.lib

# STAGE TARGETS
stage_targets = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(1).odb)

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place
floorplan: $(call stage_targets,1_floorplan)
pdn: $(call stage_targets,2_pdn)
scan_swap: $(call stage_targets,3_scan_swap)
global_place: $(call stage_targets,4_global_place)
scan_stitch: $(call stage_targets,5_scan_stitch)
detail_place: $(call stage_targets,6_detail_place)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval .PHONY: $(level)-$(stage)) \
  $(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)))

# FLOORPLAN CHECK
CHECK_STAGE ?= 6_detail_place

.PHONY: check_floorplan
check_floorplan: $(foreach level,$(LEVELS),check_floorplan-$(level))

$(eval $(call content_stamp,check_floorplan,scripts/check_floorplan.tcl))
$(eval $(call content_stamp,check_stage,flow/common/check_stage.tcl))

check_floorplan-%: $(BUILD)/%/$(CHECK_STAGE).odb $(call stamp,check_floorplan)
	@LEVEL=$* BUILD_DIR=$(BUILD) CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/$*/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(CHECK|Error)' $(BUILD)/$*/check_floorplan.log; \
	[ $$status -eq 0 ] || { echo "$*: floorplan check failed"; exit 1; }

# STAGE CHECK
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
.PHONY: check_stage
check_stage: $(foreach level,$(LEVELS),check_stage-$(level))

check_stage-%: $(BUILD)/%/$(CHECK_STAGE).odb $(call stamp,check_stage)
	@LEVEL=$* BUILD_DIR=$(BUILD) CHECK_STAGE=$(CHECK_STAGE) \
	  $(PNR) flow/common/check_stage.tcl > $(BUILD)/$*/check_stage.log 2>&1; \
	status=$$?; grep -E '^(CHECK|Error)' $(BUILD)/$*/check_stage.log; \
	[ $$status -eq 0 ] || { echo "$*: stage check failed"; exit 1; }
	@! grep -E 'STA-[0-9]+\].*(not found|does nothing)' $(BUILD)/$*/check_stage.log

# PICTURES
.PHONY: pictures
pictures: runs/$(PART)_placed.png runs/$(TOP)_placed.png

# The full-size image keeps every row visible; the committed copy is reduced.
runs/%_placed.png: $(BUILD)/%/6_detail_place.odb flow/common/picture.tcl $(PART_VIEWS)
	@mkdir -p runs
	LEVEL=$* BUILD_DIR=$(BUILD) PICTURE=$(BUILD)/$*/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/placed_full.png -resize 600x600 -colors 64 $@

.PHONY: clean-layout
clean-layout:
	rm -f $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).*))

include scripts/checks.mk
