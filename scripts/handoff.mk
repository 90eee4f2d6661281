# HAND-OFF
# The views that chip integration takes, from the ECO'd design, copied into
# $(HANDOFF) with a manifest. They are packed as the ECO's rules and the
# sign-off runs left them, so that the hand-off holds exactly what sign-off
# judged: nothing here makes them again, and a view that is missing or empty
# fails the target. Only the block's own LEF and Liberty, which no other rule
# writes, are made here.
HANDOFF := $(BUILD)/handoff
SIGNOFF_RUNS := $(BUILD)/signoff
HANDOFF_RUNS := $(PART)_eco $(TOP)_eco
VIEW_CORNERS := slow typical fast
SPEF_CORNERS := SS TT FF

# BLOCK VIEWS
# The abstract stage for the top, one corner a session, on the top's routed
# database and its own parasitics, with the ECO'd partition's LEF and Liberty
# for the four instances. It runs with BUILD_DIR at $(ECO), so the stage finds
# the ECO'd partition as $(ECO)/$(PART) and writes into $(ECO_TOP); the top's
# database, parasitics and constraints are linked there from the frozen top's
# folder, which stays as it is. The inputs count by their content alone, so
# that nothing here asks for a layout to be made again.
ECO_TOP_LINKS := final.odb final.spef synth.sdc
ECO_TOP_VIEWS := $(ECO_TOP)/$(TOP).lef $(ECO_TOP)/$(TOP)_slow.lib
ECO_TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/$(TOP)_$(corner).lib)

$(eval $(call content_stamp,eco-top-start,$(addprefix $(BUILD)/$(TOP)/,$(ECO_TOP_LINKS)) $(ECO_PART)/$(PART).lef $(ECO_LIBS)))
$(eval $(call content_stamp,eco-top-abstract,flow/common/11_abstract.tcl flow/$(TOP)/settings.tcl $(FLOW_COMMON)))

# run_top_abstract CORNER
define run_top_abstract
	@mkdir -p $(ECO_TOP)
	@for file in $(ECO_TOP_LINKS); do ln -sfn ../../$(TOP)/$$file $(ECO_TOP)/$$file; done
	@echo "eco $(TOP): 11_abstract_$(1)"
	@CORNER=$(1) LEVEL=$(TOP) BUILD_DIR=$(ECO) $(ECO_PNR) flow/common/11_abstract.tcl \
	  > $(ECO_TOP)/11_abstract_$(1).log 2>&1 || { tail -n 40 $(ECO_TOP)/11_abstract_$(1).log; exit 1; }
endef

$(ECO_TOP_VIEWS) &: $(call stamp,eco-top-start) $(call stamp,eco-top-abstract)
	$(call run_top_abstract,slow)

$(ECO_TOP)/$(TOP)_%.lib: $(call stamp,eco-top-start) $(call stamp,eco-top-abstract)
	$(call run_top_abstract,$*)

.PHONY: eco-top-views
eco-top-views: $(ECO_TOP_VIEWS) $(ECO_TOP_LIBS)

# FLAT NETLIST
# The top's netlist and the ECO'd partition's module in one file. The top must
# instantiate the partition once for each of the package's PARTS, and nothing
# but standard cells and SRAMs may be left undefined.
PARTS := $(shell sed -n 's/^ *localparam int PARTS *= *\([0-9]*\);.*/\1/p' rtl/common/sarangi_pkg.sv)
ECO_FLAT_NETLIST := $(ECO_TOP)/$(TOP)_flat.v
FLAT_NETLIST_OPTIONS := --top $(TOP) --instances $(PART)=$(PARTS) \
  --cells $(filter %_1x_220121a.lef,$(CELL_LEFS)) \
  --macros $(MACRO_LEFS_$(PART)) $(filter-out $(BUILD)/%,$(MACRO_LEFS_$(TOP)))

# VIEWS
# handoff_view NAME SOURCE CONTENT, with no comma in CONTENT
handoff_view = --view '$(1)' '$(2)' '$(3)'
handoff_report = --report '$(1)' '$(2)' '$(3)' '$(4)'

HANDOFF_VIEWS := \
  $(call handoff_view,gds/$(PART).gds,$(ECO_PART)/final.gds,partition layout after the rounding ECO; SRAMs as abstracts) \
  $(call handoff_view,gds/$(TOP).gds,$(ECO_TOP)/final.gds,block layout with the partition after the ECO in its four instances; SRAMs as abstracts) \
  $(call handoff_view,netlist/$(TOP)_flat.v,$(ECO_FLAT_NETLIST),netlist of the whole block: the top and the partition module after the ECO) \
  $(call handoff_view,netlist/$(TOP).v,$(BUILD)/$(TOP)/final.v,netlist of the top level) \
  $(call handoff_view,netlist/$(PART).v,$(ECO_PART)/final.v,netlist of the partition after the ECO) \
  $(call handoff_view,lef/$(PART).lef,$(ECO_PART)/$(PART).lef,abstract of the partition after the ECO) \
  $(call handoff_view,lef/$(TOP).lef,$(ECO_TOP)/$(TOP).lef,abstract of the block) \
  $(foreach corner,$(VIEW_CORNERS), \
    $(call handoff_view,lib/$(PART)_$(corner).lib,$(ECO_PART)/$(PART)_$(corner).lib,timing model of the partition after the ECO at the $(corner) corner) \
    $(call handoff_view,lib/$(TOP)_$(corner).lib,$(ECO_TOP)/$(TOP)_$(corner).lib,timing model of the block at the $(corner) corner)) \
  $(foreach corner,$(SPEF_CORNERS), \
    $(call handoff_view,spef/$(PART)_$(corner).spef,$(SIGNOFF_RUNS)/$(PART)_eco/parasitics/$(corner).spef,parasitics of the partition after the ECO at $(corner) from its sign-off run) \
    $(call handoff_view,spef/$(TOP)_$(corner).spef,$(SIGNOFF_RUNS)/$(TOP)_eco/parasitics/$(corner).spef,parasitics of the top level at $(corner) from the sign-off run of the block after the ECO)) \
  $(call handoff_view,constraints/$(PART).sdc,constraints/$(PART).sdc,partition constraints in func mode; sources the port groups and budgets) \
  $(call handoff_view,constraints/$(PART)_ports.sdc,constraints/$(PART)_ports.sdc,partition port groups) \
  $(call handoff_view,constraints/$(PART)_budgets.sdc,constraints/$(PART)_budgets.sdc,partition port budgets) \
  $(call handoff_view,constraints/$(PART)_shift.sdc,constraints/$(PART)_shift.sdc,partition constraints in shift mode; sources the port groups and budgets) \
  $(call handoff_view,constraints/$(TOP).sdc,constraints/$(TOP).sdc,block constraints in func mode) \
  $(call handoff_view,constraints/$(TOP)_shift.sdc,constraints/$(TOP)_shift.sdc,block constraints in shift mode) \
  $(foreach case,$(FLAT_CASES), \
    $(call handoff_report,timing/flat_$(case).log,$(BUILD)/flat_eco/$(case).log,flat timing of the block after the ECO: $(case),^FLAT )) \
  $(foreach corner,$(VIEW_CORNERS), \
    $(call handoff_report,timing/clock_$(corner).log,$(BUILD)/flat_eco/clock_$(corner).log,clock insertion of the block after the ECO at the $(corner) corner,^CLOCK \w+ partition pin skew)) \
  $(call handoff_view,timing/coupling_bound.txt,$(BUILD)/coupled_eco/report.txt,delay bound under crosstalk of each level and of the block after the ECO) \
  $(call handoff_view,noise/peak_noise.md,$(BUILD)/glitch_eco/glitch_report.md,peak-noise bound of every net of the block after the ECO)

# The budget tables are measured again on the ECO'd pair by make
# eco_port_budgets, and packed when that has run.
HANDOFF_OPTIONAL := $(foreach corner,slow fast,\
  --optional 'budgets/$(PART)_ports_$(corner).tsv' '$(BUILD)/budgets_eco/$(PART)_ports_$(corner).tsv' \
    'port budget table of the pair after the ECO at the $(corner) corner')

.PHONY: handoff
handoff: $(ECO_TOP_VIEWS) $(ECO_TOP_LIBS)
	@rm -f $(ECO_FLAT_NETLIST)
	@status=0; \
	$(PYTHON_EXE) scripts/flat_netlist.py $(BUILD)/$(TOP)/final.v $(ECO_PART)/final.v $(FLAT_NETLIST_OPTIONS) \
	  --output $(ECO_FLAT_NETLIST) || status=1; \
	$(PYTHON_EXE) scripts/handoff.py $(HANDOFF) $(addprefix --run $(SIGNOFF_RUNS)/,$(HANDOFF_RUNS)) \
	  $(HANDOFF_VIEWS) $(HANDOFF_OPTIONAL) || status=1; \
	exit $$status
