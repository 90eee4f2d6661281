# SCAN SHIFT
# A pattern is shifted through every chain of a level's netlist. The top runs
# flat, with the partition's netlist in each of its instances.
SCAN_STAGE ?= 6_detail_place

.PHONY: scan_shift scan_shift-$(PART) scan_shift-$(TOP)
scan_shift: $(foreach level,$(LEVELS),scan_shift-$(level))

scan_shift-$(PART): $(BUILD)/$(PART)/$(SCAN_STAGE).odb
	SCAN_SHIFT_WORK=$(BUILD)/scan_shift/$(PART) \
	  scripts/scan_shift/run.sh $(PART) $(BUILD)/$(PART)/$(SCAN_STAGE).v

scan_shift-$(TOP): $(BUILD)/$(TOP)/$(SCAN_STAGE).odb $(BUILD)/$(PART)/$(SCAN_STAGE).odb
	SCAN_SHIFT_WORK=$(BUILD)/scan_shift/$(TOP) \
	  scripts/scan_shift/run.sh $(TOP) $(BUILD)/$(TOP)/$(SCAN_STAGE).v $(BUILD)/$(PART)/$(SCAN_STAGE).v

# THRESHOLD SHARE
# SLVT is capped at 28% of the cells of each level and of the whole design.
VT_STAGE ?= 6_detail_place

.PHONY: vt_share
vt_share: $(BUILD)/$(TOP)/$(VT_STAGE).odb $(BUILD)/$(PART)/$(VT_STAGE).odb
	python3 scripts/check_vt_share.py $(BUILD)/$(TOP)/$(VT_STAGE).v $(BUILD)/$(PART)/$(VT_STAGE).v
