SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
BUILD ?= build
OPENROAD ?= openroad
export NUM_THREADS FLOW_HOME

.PHONY: all
all: gds abstract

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
STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_detail_place \
  7_cts 8_global_route 9_detailed_route

# LAYOUT STAGES
# A level's own script is taken where it has one, else the common one.
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)
FLOW_COMMON := flow/common/setup.tcl flow/common/noise_rule.tcl flow/common/package.tcl rtl/common/sarangi_pkg.sv
PART_VIEWS := $(BUILD)/$(PART)/$(PART).lef $(BUILD)/$(PART)/$(PART)_slow.lib

# Results repeat exactly only at a fixed thread count, so each level's stages
# run at their own count whatever NUM_THREADS says.
THREADS_$(PART) := 6
THREADS_$(TOP) := 8

# run_stage LEVEL SCRIPT LOG [ENVIRONMENT]
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(notdir $(basename $(3)))"
	@start=$$SECONDS; \
	$(4) LEVEL=$(1) BUILD_DIR=$(BUILD) NUM_THREADS=$(THREADS_$(1)) $(call pnr_at,$(THREADS_$(1))) $(2) > $(3) 2>&1 || { tail -n 40 $(3); exit 1; }; \
	echo "$(notdir $(basename $(3))) $$((SECONDS - start)) s" >> $(BUILD)/$(1)/stage_times.txt
endef

# Scripts that a stage sources besides the common ones.
STAGE_SOURCES_7_cts := flow/common/scan_order.tcl
STAGE_SOURCES_7_noise := flow/common/noise_screen.py scripts/glitch/glitch.py scripts/glitch/noise_thresholds.toml

# A level's settings and the procedures its stages share.
level_files = $(filter-out $(wildcard flow/$(1)/[0-9]*.tcl),$(wildcard flow/$(1)/*.tcl))

# stage_rule LEVEL STAGE INPUT EXTRA [ENVIRONMENT]
define stage_rule
$(call content_stamp,$(1)-$(2),$(call stage_script,$(1),$(2)) $(call level_files,$(1)) $(FLOW_COMMON) $(STAGE_SOURCES_$(2)))
$(BUILD)/$(1)/$(2).odb: $(3) $(call stamp,$(1)-$(2)) $(4)
	$$(call run_stage,$(1),$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/$(2).log,$(5))
endef

# The noise screen's trial route keeps only its list of nets for the next
# stage (flow/common/7_noise.tcl), so its target is that list.
# noise_rule LEVEL EXTRA [ENVIRONMENT]
define noise_rule
$(call content_stamp,$(1)-7_noise,$(call stage_script,$(1),7_noise) $(call level_files,$(1)) $(FLOW_COMMON) $(STAGE_SOURCES_7_noise))
$(BUILD)/$(1)/7_noise_nets.txt: $(BUILD)/$(1)/7_cts.odb $(call stamp,$(1)-7_noise) $(2)
	$$(call run_stage,$(1),$(call stage_script,$(1),7_noise),$(BUILD)/$(1)/7_noise.log,CORNER=fast $(3))
endef

# The top's stages read the partition's slow and fast timing views, and its
# layout stages time the partition by its budget views (flow/common/budget_view.py),
# so that the top keeps each port budget's margin whatever the partition does
# within its budget. Sign-off and the top's final reports take the views as
# built.
BUDGET_VIEWS := $(foreach corner,slow fast,$(BUILD)/$(PART)/$(PART)_$(corner)_budget.lib)
level_inputs = $(if $(filter $(TOP),$(1)),$(PART_VIEWS) $(BUILD)/$(PART)/$(PART)_fast.lib $(BUDGET_VIEWS))
STAGE_ENV_$(TOP) := BLOCK_VIEW=budget

# From the clock tree on, setup and hold are repaired at both corners at once.
TREE_CORNERS := CORNERS="slow fast"

$(foreach level,$(LEVELS),\
  $(eval $(call stage_rule,$(level),1_floorplan,$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/synth.sdc,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),2_pdn,$(BUILD)/$(level)/1_floorplan.odb,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),3_scan_swap,$(BUILD)/$(level)/2_pdn.odb,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),4_global_place,$(BUILD)/$(level)/3_scan_swap.odb,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),5_scan_stitch,$(BUILD)/$(level)/4_global_place.odb,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),6_detail_place,$(BUILD)/$(level)/5_scan_stitch.odb,$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),7_cts,$(BUILD)/$(level)/6_detail_place.odb,$(call level_inputs,$(level)),$(TREE_CORNERS) $(STAGE_ENV_$(level)))) \
  $(eval $(call noise_rule,$(level),$(call level_inputs,$(level)),$(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),8_global_route,$(BUILD)/$(level)/7_cts.odb,$(BUILD)/$(level)/7_noise_nets.txt $(call level_inputs,$(level)),$(TREE_CORNERS) $(STAGE_ENV_$(level)))) \
  $(eval $(call stage_rule,$(level),9_detailed_route,$(BUILD)/$(level)/8_global_route.odb,$(call level_inputs,$(level)),$(TREE_CORNERS) $(STAGE_ENV_$(level)))))

# FINAL VIEWS
# Database, DEF and netlist for sign-off, the parasitics of the routed layout
# for the partition's timing views, and the same with every coupling kept for
# the checks that time the flow's own views.
$(eval $(call content_stamp,final,flow/common/10_final.tcl $(FLOW_COMMON)))

$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef $(BUILD)/%/final_coupled.spef &: \
    $(BUILD)/%/9_detailed_route.odb $(call stamp,final)
	$(call run_stage,$*,flow/common/10_final.tcl,$(BUILD)/$*/10_final.log,$(TREE_CORNERS))

# GDS
# The cells' own layouts replace their LEF views. The SRAMs have no layout in
# the kit and stay abstracts, as the sign-off decks expect of the kit's macros.
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_lane_part := $(PLATFORM)/lef/fakeram_256x64.lef
MACRO_LEFS_sarangi_top := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
  $(BUILD)/$(PART)/$(PART).lef
MACRO_GDS_sarangi_top := $(BUILD)/$(PART)/final.gds

.SECONDEXPANSION:
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/stream_gds.py $$(MACRO_GDS_$$*)
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --def $(BUILD)/$*/final.def --top $* --output $@ --allow-empty 'fakeram.*' \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$*),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(MACRO_GDS_$*),--gds $(gds)) > $(BUILD)/$*/stream.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/stream.log; exit 1; }
	@grep -E '^(STREAM|note)' $(BUILD)/$*/stream.log

.PHONY: final gds
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own, from the
# routed partition and its extracted parasitics.
$(eval $(call content_stamp,abstract,flow/common/11_abstract.tcl $(FLOW_COMMON)))

$(PART_VIEWS) &: $(BUILD)/$(PART)/final.odb $(call stamp,abstract)
	$(call run_stage,$(PART),flow/common/11_abstract.tcl,$(BUILD)/$(PART)/11_abstract_slow.log,CORNER=slow)

$(BUILD)/$(PART)/$(PART)_%_budget.lib: $(BUILD)/$(PART)/$(PART)_%.lib flow/common/budget_view.py \
    constraints/lane_part_budgets.sdc constraints/lane_part_ports.sdc constraints/lane_part.sdc
	python3 flow/common/budget_view.py --lib $< --output $@ --corner $* --budgets constraints/lane_part_budgets.sdc \
	  --ports constraints/lane_part_ports.sdc --constraints constraints/lane_part.sdc

$(BUILD)/$(PART)/$(PART)_%.lib: $(BUILD)/$(PART)/final.odb $(call stamp,abstract)
	$(call run_stage,$(PART),flow/common/11_abstract.tcl,$(BUILD)/$(PART)/11_abstract_$*.log,CORNER=$*)

.PHONY: abstract
abstract: $(PART_VIEWS) $(BUILD)/$(PART)/$(PART)_fast.lib $(BUILD)/$(PART)/$(PART)_typical.lib

# STAGE TARGETS
stage_targets = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(1).odb)

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place cts global_route detailed_route
floorplan: $(call stage_targets,1_floorplan)
pdn: $(call stage_targets,2_pdn)
scan_swap: $(call stage_targets,3_scan_swap)
global_place: $(call stage_targets,4_global_place)
scan_stitch: $(call stage_targets,5_scan_stitch)
detail_place: $(call stage_targets,6_detail_place)
cts: $(call stage_targets,7_cts)
global_route: $(call stage_targets,8_global_route)
detailed_route: $(call stage_targets,9_detailed_route)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),\
  $(eval .PHONY: $(level)-$(stage)) \
  $(eval $(level)-$(stage): $(BUILD)/$(level)/$(stage).odb)) \
  $(eval .PHONY: $(level)-final $(level)-gds) \
  $(eval $(level)-final: $(BUILD)/$(level)/final.def) \
  $(eval $(level)-gds: $(BUILD)/$(level)/final.gds))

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
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

# The full-size image keeps every row visible; the committed copy is reduced.
runs/%_placed.png: $(BUILD)/%/6_detail_place.odb flow/common/picture.tcl $(PART_VIEWS)
	@mkdir -p runs
	LEVEL=$* BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/$*/6_detail_place.def PICTURE=$(BUILD)/$*/placed_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/placed_full.png -resize 600x600 -colors 64 $@

runs/%_routed.png: $(BUILD)/%/final.def flow/common/picture.tcl $(PART_VIEWS)
	@mkdir -p runs
	LEVEL=$* BUILD_DIR=$(BUILD) PICTURE_DEF=$(BUILD)/$*/final.def PICTURE=$(BUILD)/$*/routed_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture_routed.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture_routed.log; exit 1; }
	convert $(BUILD)/$*/routed_full.png -resize 600x600 -colors 64 $@

# BUMPS
# Feed points of the supply bumps for the top's drop analysis, pasted into the
# [power] table of its sign-off configuration.
$(BUILD)/$(TOP)/bump_sources.toml: $(BUILD)/$(TOP)/final.def flow/common/bump_sources.py
	python3 flow/common/bump_sources.py $< > $@

# SIGN-OFF
# A whole run takes about twenty minutes and much of the memory at this size,
# so one runs at a time.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=


define signoff_rule
.PHONY: signoff-$(1)
signoff-$(1): $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

# The project's own checks on the final databases and on the sign-off runs'
# netlists and parasitics. Each runs even when an earlier one fails.
FINAL_CHECKS := four_state scan_shift vt_share flat_timing clock_insertion port_budgets \
  coupled_timing glitch noise_check noise_faults check_floorplan-$(PART) check_floorplan-$(TOP)

.PHONY: final_checks signoff
final_checks:
	@failed=; for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=final VT_STAGE=final CHECK_STAGE=final \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Every level to GDS, the ECO included, the four sign-off runs one after
# another and the own checks of the frozen and the ECO'd design. A failure
# does not stop the later steps; all are listed at the end.
SIGNOFF_STEPS := layouts signoff-$(PART) signoff-$(TOP) final_checks \
  signoff-$(PART)_eco signoff-$(TOP)_eco final_checks_eco

# Every layout and view is built first, since the planted faults of one
# level's run may check the other level's results in their copies.
.PHONY: layouts
layouts: gds abstract eco-lane_part $(BUILD)/eco/$(TOP)/final.gds $(BUILD)/eco/$(TOP)/final.def

signoff:
	@failed=; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The same with the release bars at each level, where nothing may be open.
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

.PHONY: clean-layout
clean-layout:
	rm -f $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(BUILD)/$(level)/$(stage).*) \
	  $(BUILD)/$(level)/final.*)

include scripts/checks.mk
include scripts/coupled.mk
include scripts/glitch.mk
include scripts/noise/immunity.mk
include scripts/noise/check.mk
include scripts/noise/correlate.mk
include eco/eco.mk
include scripts/handoff.mk
