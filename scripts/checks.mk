# SCAN SHIFT
# Every chain of a level's netlist is walked from scan_out back to scan_in and
# must hold the flops of scan_chains.txt in their order, and then a pattern is
# shifted through it. The top runs flat, with the partition's netlist in each
# of its instances.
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

# FLAT TIMING
# The top's netlist with the routed partition's netlist in every instance, each
# level with the parasitics of its own sign-off run, in both modes at SS and FF.
# A netlist that its parasitics do not match fails whatever its slack
# (scripts/flat_design.tcl).
FLAT_CASES := func-slow func-fast shift-slow shift-fast

.PHONY: flat_timing
flat_timing: $(foreach case,$(FLAT_CASES),flat_timing-$(case))

flat_timing-%: FORCE
	@mkdir -p $(BUILD)/flat
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  $(PNR) scripts/flat_timing.tcl > $(BUILD)/flat/$*.log 2>&1; \
	status=$$?; grep -E '^FLAT' $(BUILD)/flat/$*.log; exit $$status

# FLOW VIEWS
# The flow's own netlists, DEF and parasitics, linked where the flat checks look
# for a sign-off run's (SIGNOFF_OUT=build/flow_views), one SPEF for every
# corner as in those runs. A planted fault's copy of the build was seen to
# lack the partition's sign-off run, so the flat and clock faults time these.
# A link is made only where nothing stands, so a fault's edited file stays.
FLOW_VIEWS := $(BUILD)/flow_views

.PHONY: flow_views
flow_views:
	@for level in $(LEVELS); do \
	  mkdir -p $(FLOW_VIEWS)/$$level/layout $(FLOW_VIEWS)/$$level/parasitics; \
	  for view in layout/final.v layout/final.def parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	    source=final.$${view##*.}; [ "$${view##*.}" = spef ] && source=final_coupled.spef; \
	    [ -e $(FLOW_VIEWS)/$$level/$$view ] || [ -L $(FLOW_VIEWS)/$$level/$$view ] \
	      || ln -s ../../../$$level/$$source $(FLOW_VIEWS)/$$level/$$view; \
	  done; \
	done

# PORT BUDGETS
# Measures the partition's port shares on the flat routed design, setup at SS
# and hold at FF, prints the margin each committed budget keeps and fails
# where one keeps less than its generation margin (50 ps setup, 20 ps hold)
# or the two ends of a link overlap. The budgets generated from this pair are
# written to $(BUILD)/budgets/lane_part_budgets.sdc; copying them over
# constraints/lane_part_budgets.sdc is a deliberate step, followed by
# scripts/budget_ports.py for the sign-off port entries.
.PHONY: port_budgets
port_budgets:
	@mkdir -p $(BUILD)/budgets
	@for corner in slow fast; do \
	  CORNER=$$corner BUDGET_TABLES=$(BUILD)/budgets \
	    $(PNR) scripts/port_budgets.tcl > $(BUILD)/budgets/port_budgets_$$corner.log 2>&1; \
	  status=$$?; grep -E '^BUDGET' $(BUILD)/budgets/port_budgets_$$corner.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# CLOCK INSERTION
# The partitions' clock pins and registers against the top's registers in the
# assembled design, one corner a session.
.PHONY: clock_insertion
clock_insertion: clock_insertion-slow clock_insertion-typical clock_insertion-fast

clock_insertion-%: FORCE
	@mkdir -p $(BUILD)/flat
	@CORNER=$* $(PNR) scripts/clock_insertion.tcl > $(BUILD)/flat/clock_$*.log 2>&1; \
	status=$$?; grep -E '^CLOCK' $(BUILD)/flat/clock_$*.log; exit $$status

# PLANTED FAULTS
# A fault's layout script damages a built database in a copy of the build.
.PHONY: edit_layout
edit_layout:
	$(if $(EDIT_SCRIPT),,$(error EDIT_SCRIPT is not set))
	$(PNR) $(EDIT_SCRIPT)

# CELL CLASSES
# Placed cells of each level's database by class, and of the whole block with
# the partition's table counted once for every instance. Fails on a cell that
# fits no class or a missing database.
CELL_STAGE ?= final

.PHONY: cell_classes cell_classes-$(PART) cell_classes-$(TOP)
cell_classes: cell_classes-$(TOP)

cell_classes-$(PART): FORCE
	@rm -f $(BUILD)/$(PART)/cell_classes_$(CELL_STAGE).txt
	@LEVEL=$(PART) BUILD_DIR=$(BUILD) CELL_STAGE=$(CELL_STAGE) \
	  $(PNR) scripts/cell_classes.tcl > $(BUILD)/$(PART)/cell_classes.log 2>&1; \
	status=$$?; grep -E '^CELLS|^Error' $(BUILD)/$(PART)/cell_classes.log; exit $$status

cell_classes-$(TOP): cell_classes-$(PART)
	@LEVEL=$(TOP) BUILD_DIR=$(BUILD) CELL_STAGE=$(CELL_STAGE) \
	  $(PNR) scripts/cell_classes.tcl > $(BUILD)/$(TOP)/cell_classes.log 2>&1; \
	status=$$?; grep -E '^CELLS|^Error' $(BUILD)/$(TOP)/cell_classes.log; exit $$status

# HOLD CAUSES
# Endpoints that the hold buffers of a stage serve, and the hold slack they
# had without them, by endpoint class and cause. HOLD_MODE is func or shift.
HOLD_STAGE ?= 7_cts
HOLD_MODE ?= func

.PHONY: hold_causes
hold_causes: $(foreach level,$(LEVELS),hold_causes-$(level))

hold_causes-%: FORCE
	@CORNERS="slow fast" LEVEL=$* BUILD_DIR=$(BUILD) HOLD_STAGE=$(HOLD_STAGE) HOLD_MODE=$(HOLD_MODE) \
	  $(PNR) scripts/hold_causes.tcl > $(BUILD)/$*/hold_causes_$(HOLD_STAGE)_$(HOLD_MODE).log 2>&1; \
	status=$$?; grep -E '^HOLD|^Error' $(BUILD)/$*/hold_causes_$(HOLD_STAGE)_$(HOLD_MODE).log; exit $$status

# REPAIR CAUSES
# Timing repair cells of a stage by the path they serve and the shape and
# slack of their net at SS, and the design timed again without the repair's
# buffers.
REPAIR_STAGE ?= final

.PHONY: repair_causes
repair_causes: $(foreach level,$(LEVELS),repair_causes-$(level))

repair_causes-%: FORCE
	@LEVEL=$* BUILD_DIR=$(BUILD) REPAIR_STAGE=$(REPAIR_STAGE) \
	  $(PNR) scripts/repair_causes.tcl > $(BUILD)/$*/repair_causes_$(REPAIR_STAGE).log 2>&1; \
	status=$$?; grep -E '^REPAIR|^Error' $(BUILD)/$*/repair_causes_$(REPAIR_STAGE).log; exit $$status
