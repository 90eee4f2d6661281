NUM_THREADS ?= 4

# COMMANDS
SYNTH := gatesyn
PNR   := laypnr -threads $(NUM_THREADS) -exit
# The same at a thread count of its own, for runs that must repeat exactly.
pnr_at = laypnr -threads $(1) -exit
# Settings of the router's own that every layout stage sources.
LAYOUT_HOOK := tools/layout_hook.tcl
export LAYOUT_HOOK
# Settings of the timer's own that the own timing checks source.
TIMER_HOOK := tools/timer_hook.tcl
export TIMER_HOOK
# The router's coupling queries, which the delay bound sources.
COUPLING_QUERIES := tools/coupling_queries.tcl
export COUPLING_QUERIES
SIM   := poppy sim
EQUIV := tools/equiv.sh
NETLIST_EQUIV := tools/netlist_equiv.sh

# SOURCES
# Each level's RTL is the file list of its design JSON, so the list stands in one place.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_lane_part   := $(call design_files,lane_part)
RTL_sarangi_top := $(call design_files,sarangi_top)

# SYNTHESIS
$(eval $(call content_stamp,synth-lane_part,designs/lane_part.json constraints/lane_part.sdc constraints/lane_part_ports.sdc constraints/lane_part_budgets.sdc tools/synth.tcl $(RTL_lane_part)))
build/lane_part/synth.v build/lane_part/synth.sdc &: $(call stamp,synth-lane_part)
	mkdir -p build/lane_part
	SYNTH_THREADS=$(THREADS_lane_part) $(SYNTH) tools/synth.tcl lane_part $(RTL_lane_part) > build/lane_part/synth.log 2>&1 \
	  || { tail -n 30 build/lane_part/synth.log; exit 1; }
	grep -A 9 '^cells' build/lane_part/synth.log

$(eval $(call content_stamp,synth-sarangi_top,designs/sarangi_top.json constraints/sarangi_top.sdc tools/synth.tcl $(RTL_sarangi_top)))
build/sarangi_top/synth.v build/sarangi_top/synth.sdc &: $(call stamp,synth-sarangi_top)
	mkdir -p build/sarangi_top
	SYNTH_THREADS=$(THREADS_sarangi_top) $(SYNTH) tools/synth.tcl sarangi_top $(RTL_sarangi_top) > build/sarangi_top/synth.log 2>&1 \
	  || { tail -n 30 build/sarangi_top/synth.log; exit 1; }
	grep -A 9 '^cells' build/sarangi_top/synth.log

.PHONY: synth
synth: build/lane_part/synth.v build/sarangi_top/synth.v

# EQUIVALENCE
# The netlist defaults to synthesis; the flow points these at its last netlist.
EQUIV_NETLIST_lane_part   ?= build/lane_part/synth.v
EQUIV_NETLIST_sarangi_top ?= build/sarangi_top/synth.v

.PHONY: equiv equiv-lane_part equiv-sarangi_top
equiv: equiv-lane_part equiv-sarangi_top

equiv-lane_part: $(EQUIV_NETLIST_lane_part) build/lane_part/synth.v tools/equiv.sh
	EQUIV_THREADS=$(NUM_THREADS) $(EQUIV) lane_part $(EQUIV_NETLIST_lane_part) $(RTL_lane_part)

equiv-sarangi_top: $(EQUIV_NETLIST_sarangi_top) build/sarangi_top/synth.v
	EQUIV_THREADS=$(NUM_THREADS) $(EQUIV) sarangi_top $(EQUIV_NETLIST_sarangi_top) $(RTL_sarangi_top)

# FOUR-STATE RUNS
# Testbench runs in the four-state simulator: every control output must be known
# once reset has acted, and the RTL's own assertions are live.
FOUR_STATE_TESTS ?= recip core_reset fab_reset ahb hazards
# SIM_ROOT points the runs at a patched copy of the sources (the ECO's).
SIM_ROOT ?=
SIM_RESULTS ?= build/sim
SIM_FILES := $(addprefix $(SIM_ROOT),$(RTL_sarangi_top)) $(wildcard $(SIM_ROOT)sim/macros/*.v) \
  $(wildcard $(SIM_ROOT)sim/cells/*.v) $(SIM_ROOT)tb/sarangi_model.sv $(SIM_ROOT)tb/sarangi_tb.sv

.PHONY: four_state
four_state: $(foreach test,$(FOUR_STATE_TESTS),$(SIM_RESULTS)/$(test).pass)

$(SIM_RESULTS)/%.pass: FORCE
	@mkdir -p $(SIM_RESULTS)
	@rm -f $@
	$(SIM) $(SIM_FILES) --top sarangi_tb --seed 1 +test=$* +period_ns=1.0 > $(SIM_RESULTS)/$*.log 2>&1 \
	  || { tail -n 20 $(SIM_RESULTS)/$*.log; exit 1; }
	@tail -n 1 $(SIM_RESULTS)/$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_RESULTS)/$*.log; exit 1; }
	@touch $@

# ECO SYNTHESIS
# The ECO's patched copy of the partition (designs/lane_part_eco.json, files
# under build/eco/src) is synthesized by the same script with the same settings.
# The script writes into build/LEVEL and reads constraints/ from its working
# folder, so it runs in build/eco/synth, where build/lane_part points to
# build/eco/lane_part and constraints/ to the project's own: the frozen netlist
# in build/lane_part stays as it is.
RTL_lane_part_eco := $(call design_files,lane_part_eco)
ECO_SYNTH_RUN := build/eco/synth

$(eval $(call content_stamp,synth-eco-lane_part,designs/lane_part_eco.json constraints/lane_part.sdc constraints/lane_part_ports.sdc constraints/lane_part_budgets.sdc tools/synth.tcl $(RTL_lane_part_eco)))
# The patched sources exist only once the patches are applied.
$(call stamp,synth-eco-lane_part): build/eco/src/applied

build/eco/lane_part/synth.v build/eco/lane_part/synth.sdc &: $(call stamp,synth-eco-lane_part)
	rm -rf $(ECO_SYNTH_RUN)
	mkdir -p build/eco/lane_part $(ECO_SYNTH_RUN)/build
	ln -s $(abspath build/eco/lane_part) $(ECO_SYNTH_RUN)/build/lane_part
	ln -s $(abspath constraints) $(ECO_SYNTH_RUN)/constraints
	cd $(ECO_SYNTH_RUN) && SYNTH_THREADS=$(THREADS_lane_part) $(SYNTH) $(abspath tools/synth.tcl) lane_part \
	  $(abspath $(RTL_lane_part_eco)) > $(abspath build/eco/lane_part/synth.log) 2>&1 \
	  || { tail -n 30 $(abspath build/eco/lane_part/synth.log); exit 1; }
	grep -A 9 '^cells' build/eco/lane_part/synth.log

.PHONY: eco-synth
eco-synth: build/eco/lane_part/synth.v

# ECO MUTANTS
# One-line mutants of the rounding logic, each run in the four-state simulator.
.PHONY: eco_mutants
eco_mutants: $(BUILD)/eco/src/applied
	tools/eco_mutants.sh $(BUILD)/eco/src
