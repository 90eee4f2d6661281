# ECO SOURCES
# The frozen RTL, testbench and models stay as they are. The ECO's patches are
# applied, in name order, to a copy of them under $(ECO)/src, from which the
# ECO is simulated, synthesized and signed off.
ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(wildcard rtl/*/*.sv tb/*.sv sim/*/*.v)

$(eval $(call content_stamp,eco-src,$(ECO_PATCHES) $(ECO_COPIED)))

$(ECO)/src/applied: $(call stamp,eco-src)
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r --parents $(ECO_COPIED) $(ECO)/src/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO)/src -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src
eco-src: $(ECO)/src/applied

# ECO OF THE ROUTED PARTITION
# The patched RTL's netlist ($(ECO)/lane_part/synth.v, synthesized by the rule in
# tools/tools.mk) goes into the signed-off routed partition as an ECO: a formal
# comparison of the frozen and the patched netlists names the registers whose
# next state changed, and the stages in flow/eco/ patch, route, repair and
# finish the layout in $(ECO)/lane_part, with the file names of the frozen
# build. Each stage saves its database and reruns only when its input or the
# content of its scripts changes.
ECO_PART := $(ECO)/$(PART)
# Results repeat exactly only at a fixed thread count, so the ECO's layout
# stages run at four threads whatever NUM_THREADS says.
ECO_THREADS := 4
ECO_PNR := NUM_THREADS=$(ECO_THREADS) $(call pnr_at,$(ECO_THREADS))
ECO_START := $(BUILD)/$(PART)/final.odb
ECO_COMMON := flow/eco/setup.tcl flow/$(PART)/settings.tcl $(FLOW_COMMON)

# The frozen partition is an input by its content alone, so that nothing here
# asks for it to be made again.
$(eval $(call content_stamp,eco-start,$(ECO_START) $(BUILD)/$(PART)/final.spef $(BUILD)/$(PART)/final.def $(BUILD)/$(PART)/synth.v))

# run_eco_stage SCRIPT LOG [ENVIRONMENT]
define run_eco_stage
	@mkdir -p $(ECO_PART)
	@echo "eco $(PART): $(notdir $(basename $(2)))"
	@start=$$SECONDS; \
	$(3) LEVEL=$(PART) BUILD_DIR=$(ECO) ECO_START=$(ECO_START) $(ECO_PNR) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; \
	echo "$(notdir $(basename $(2))) $$((SECONDS - start)) s" >> $(ECO_PART)/stage_times.txt
endef

# CHANGED REGISTERS
# The equivalence checker pairs the registers of both netlists by name and lists every point
# (a register's next state, an output) whose function differs. The list is
# replaced only when its content changes, so that the layout stages rerun only
# then.
$(ECO_PART)/diff.done: $(ECO_PART)/synth.v $(call stamp,eco-start) tools/netlist_equiv.sh
	@mkdir -p $(ECO_PART)
	@start=$$SECONDS; \
	EQUIV_THREADS=$(ECO_THREADS) $(NETLIST_EQUIV) --differences $(ECO_PART)/changed_points.new $(ECO_PART)/diff \
	  $(ECO_PART)/synth.libs $(PART) $(BUILD)/$(PART)/synth.v $(ECO_PART)/synth.v > $(ECO_PART)/diff.log 2>&1 \
	  || { tail -n 20 $(ECO_PART)/diff.log; exit 1; }; \
	echo "0_diff $$((SECONDS - start)) s" >> $(ECO_PART)/stage_times.txt
	@cmp -s $(ECO_PART)/changed_points.new $(ECO_PART)/changed_points.txt && rm -f $(ECO_PART)/changed_points.new \
	  || mv $(ECO_PART)/changed_points.new $(ECO_PART)/changed_points.txt
	@tail -n 1 $(ECO_PART)/diff.log
	@touch $@

$(ECO_PART)/changed_points.txt: $(ECO_PART)/diff.done ;

# LAYOUT STAGES
# eco_stage_rule STAGE INPUTS
define eco_stage_rule
$(call content_stamp,eco-$(1),flow/eco/$(1).tcl $(ECO_COMMON))
$(ECO_PART)/$(1).odb: $(2) $(call stamp,eco-$(1))
	$$(call run_eco_stage,flow/eco/$(1).tcl,$(ECO_PART)/$(1).log,$(TREE_CORNERS))
endef

$(eval $(call eco_stage_rule,1_patch,$(call stamp,eco-start) $(ECO_PART)/synth.v $(ECO_PART)/changed_points.txt flow/eco/netlist.tcl))
$(eval $(call eco_stage_rule,2_route,$(ECO_PART)/1_patch.odb))
$(eval $(call eco_stage_rule,3_repair,$(ECO_PART)/2_route.odb))

# FINAL VIEWS
# As the frozen flow's 10_final: database, DEF, netlist and parasitics.
$(eval $(call content_stamp,eco-final,flow/eco/4_final.tcl $(ECO_COMMON)))

$(ECO_PART)/final.odb $(ECO_PART)/final.def $(ECO_PART)/final.v $(ECO_PART)/final.spef &: \
    $(ECO_PART)/3_repair.odb $(call stamp,eco-final)
	$(call run_eco_stage,flow/eco/4_final.tcl,$(ECO_PART)/4_final.log,$(TREE_CORNERS))

# GDS, streamed as the frozen partition's.
$(ECO_PART)/final.gds: $(ECO_PART)/final.def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --def $(ECO_PART)/final.def --top $(PART) --output $@ --allow-empty 'fakeram.*' \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(PART)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) > $(ECO_PART)/stream.log 2>&1 \
	  || { tail -n 20 $(ECO_PART)/stream.log; exit 1; }
	@grep -E '^(STREAM|note)' $(ECO_PART)/stream.log

# PARTITION VIEWS
# The frozen flow's 11_abstract on the ECO's build folder, one corner a session.
ECO_VIEWS := $(ECO_PART)/$(PART).lef $(ECO_PART)/$(PART)_slow.lib
ECO_LIBS := $(ECO_PART)/$(PART)_slow.lib $(ECO_PART)/$(PART)_typical.lib $(ECO_PART)/$(PART)_fast.lib
$(eval $(call content_stamp,eco-abstract,flow/common/11_abstract.tcl $(FLOW_COMMON)))

$(ECO_VIEWS) &: $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(call stamp,eco-abstract)
	$(call run_eco_stage,flow/common/11_abstract.tcl,$(ECO_PART)/11_abstract_slow.log,CORNER=slow)

$(ECO_PART)/$(PART)_typical.lib: $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(call stamp,eco-abstract)
	$(call run_eco_stage,flow/common/11_abstract.tcl,$(ECO_PART)/11_abstract_typical.log,CORNER=typical)

$(ECO_PART)/$(PART)_fast.lib: $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(call stamp,eco-abstract)
	$(call run_eco_stage,flow/common/11_abstract.tcl,$(ECO_PART)/11_abstract_fast.log,CORNER=fast)

# EQUIVALENCE
# The ECO'd netlist against the resynthesized patched netlist, register by
# register, scan held off.
$(ECO_PART)/equiv.pass: $(ECO_PART)/final.v $(ECO_PART)/synth.v tools/netlist_equiv.sh
	@rm -f $@
	EQUIV_THREADS=$(ECO_THREADS) $(NETLIST_EQUIV) $(ECO_PART)/equiv $(ECO_PART)/synth.libs \
	  $(PART) $(ECO_PART)/synth.v $(ECO_PART)/final.v
	@touch $@

# FIGURES
# Writeback stage 2's worst setup and hold slack, before (the frozen final
# database) and after the ECO, each corner in a session of its own; and the
# cells and nets that the ECO changed.
$(eval $(call content_stamp,eco-report,flow/eco/wb2_slack.tcl flow/eco/compare.py $(ECO_COMMON)))

$(ECO_PART)/wb2_slack.tsv: $(ECO_PART)/final.odb $(ECO_PART)/final.spef $(call stamp,eco-start) $(call stamp,eco-report)
	@rm -f $@.new
	@for case in "frozen $(BUILD)/$(PART)" "eco $(ECO_PART)"; do \
	  set -- $$case; \
	  for corner in slow fast; do \
	    CORNER=$$corner LEVEL=$(PART) BUILD_DIR=$(ECO) SLACK_LABEL=$$1 SLACK_DB=$$2/final.odb \
	      SLACK_SPEF=$$2/final.spef SLACK_OUT=$@.new $(ECO_PNR) flow/eco/wb2_slack.tcl \
	      > $(ECO_PART)/wb2_slack_$$1_$$corner.log 2>&1 || { tail -n 20 $(ECO_PART)/wb2_slack_$$1_$$corner.log; exit 1; }; \
	  done; \
	done
	@mv $@.new $@
	@cat $@

$(ECO_PART)/eco_figures.txt: $(ECO_PART)/final.def $(call stamp,eco-start) $(call stamp,eco-report)
	$(PYTHON_EXE) flow/eco/compare.py $(BUILD)/$(PART)/final.def $(ECO_PART)/final.def > $@
	@cat $@

# OWN CHECKS
# The frozen flow's floorplan check on the ECO'd database (outline, layers,
# pins, macros, scan chains and enables), and a pattern shifted through every
# chain of its netlist. The ECO keeps the chains, so their order is the frozen
# partition's.
.PHONY: eco-check_floorplan eco-scan_shift eco-checks
eco-check_floorplan: $(ECO_PART)/final.odb $(call stamp,check_floorplan)
	@LEVEL=$(PART) BUILD_DIR=$(ECO) CHECK_DB=$(ECO_PART)/final.odb \
	  $(ECO_PNR) scripts/check_floorplan.tcl > $(ECO_PART)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(CHECK|Error)' $(ECO_PART)/check_floorplan.log; \
	[ $$status -eq 0 ] || { echo "eco $(PART): floorplan check failed"; exit 1; }

$(ECO_PART)/scan_chains.txt: $(call stamp,eco-start)
	cp $(BUILD)/$(PART)/scan_chains.txt $@

eco-scan_shift: $(ECO_PART)/final.v $(ECO_PART)/scan_chains.txt
	SCAN_SHIFT_WORK=$(ECO)/scan_shift scripts/scan_shift/run.sh $(PART) $(ECO_PART)/final.v

eco-checks: eco-check_floorplan eco-scan_shift

# TARGETS
.PHONY: eco-lane_part eco-changed eco-patch eco-route eco-repair eco-final eco-gds eco-views eco-equiv eco-report
eco-changed: $(ECO_PART)/diff.done
eco-patch: $(ECO_PART)/1_patch.odb
eco-route: $(ECO_PART)/2_route.odb
eco-repair: $(ECO_PART)/3_repair.odb
eco-final: $(ECO_PART)/final.def
eco-gds: $(ECO_PART)/final.gds
eco-views: $(ECO_VIEWS) $(ECO_LIBS)
eco-equiv: $(ECO_PART)/equiv.pass
eco-report: $(ECO_PART)/wb2_slack.tsv $(ECO_PART)/eco_figures.txt
eco-lane_part: eco-gds eco-views eco-equiv eco-report

# QUICK SIGN-OFF
# The ECO'd partition's checks that need no whole run; a whole run is made on
# its own, one at a time on the machine.
ECO_SIGNOFF_ONLY ?= frozen,goals,equiv,slack,electrical,placement,routing

.PHONY: eco-signoff-quick
eco-signoff-quick: $(ECO_PART)/final.def $(ECO_PART)/final.gds
	signoff run signoff/lane_part_eco.toml --only $(ECO_SIGNOFF_ONLY) --out $(BUILD)/signoff/eco_quick -j 4

# ECO'D TOP
# The top is not touched. Its DEF is streamed again with the ECO'd partition's
# layout in the four instances.
ECO_TOP := $(ECO)/$(TOP)

$(ECO_TOP)/final.gds: $(BUILD)/$(TOP)/final.def flow/common/stream_gds.py $(ECO_PART)/final.gds $(ECO_PART)/$(PART).lef
	@mkdir -p $(ECO_TOP)
	$(PYTHON_EXE) flow/common/stream_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --def $(BUILD)/$(TOP)/final.def --top $(TOP) --output $@ --allow-empty 'fakeram.*' \
	  $(foreach lef,$(CELL_LEFS) $(filter-out $(BUILD)/$(PART)/$(PART).lef,$(MACRO_LEFS_$(TOP))) $(ECO_PART)/$(PART).lef,--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS) $(ECO_PART)/final.gds,--gds $(gds)) > $(ECO_TOP)/stream.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/stream.log; exit 1; }
	@grep -E '^(STREAM|note)' $(ECO_TOP)/stream.log

# The top's layout is not touched, so the ECO'd top's DEF is the frozen one,
# held in a file of its own beside its GDS for the ECO's sign-off, whose
# [frozen] table starts from the frozen top.
$(ECO_TOP)/final.def: $(BUILD)/$(TOP)/final.def
	@mkdir -p $(ECO_TOP)
	cp $< $@

# ECO SIGN-OFF
# Whole runs of the ECO'd partition and of the top with it, one at a time.
.PHONY: signoff-$(PART)_eco signoff-$(TOP)_eco
signoff-$(PART)_eco: eco-lane_part
	signoff run signoff/$(PART)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(PART)_eco

signoff-$(TOP)_eco: $(ECO_TOP)/final.gds $(ECO_TOP)/final.def eco-views
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)_eco

# ECO OWN CHECKS
# Flat timing and the clock insertion with the ECO'd partition in every
# instance, from the ECO sign-off runs, the port budgets measured again and
# compared with the committed ones, the four-state runs of the patched RTL,
# the SLVT share and the ECO'd partition's floorplan check and scan shift.
ECO_FLAT := PART_RUN=$(PART)_eco TOP_RUN=$(TOP)_eco

.PHONY: eco_flat_timing eco_clock_insertion eco_port_budgets eco_four_state eco_vt_share final_checks_eco
eco_flat_timing:
	@mkdir -p $(BUILD)/flat_eco
	@failed=0; for case in $(FLAT_CASES); do \
	  MODE=$${case%-*} CORNER=$${case#*-} $(ECO_FLAT) $(PNR) scripts/flat_timing.tcl > $(BUILD)/flat_eco/$$case.log 2>&1 \
	    || failed=1; \
	  grep -E '^FLAT' $(BUILD)/flat_eco/$$case.log; \
	done; exit $$failed

eco_clock_insertion:
	@mkdir -p $(BUILD)/flat_eco
	@failed=0; for corner in slow typical fast; do \
	  CORNER=$$corner $(ECO_FLAT) $(PNR) scripts/clock_insertion.tcl > $(BUILD)/flat_eco/clock_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E '^CLOCK' $(BUILD)/flat_eco/clock_$$corner.log; \
	done; exit $$failed

# The budgets are measured on the ECO'd pair into the build folder, without
# the margins that generate them, and the committed ones, which the
# partition's constraints use, must cover them: the script fails where a
# measured share is tighter than the committed budget or the link budgets
# overlap. The difference per group is the margin left.
eco_port_budgets:
	@mkdir -p $(BUILD)/budgets_eco
	@for corner in slow fast; do \
	  CORNER=$$corner BUDGET_TABLES=$(BUILD)/budgets_eco $(ECO_FLAT) SETUP_MARGIN_PS=0 HOLD_MARGIN_PS=0 \
	    $(PNR) scripts/port_budgets.tcl > $(BUILD)/budgets_eco/port_budgets_$$corner.log 2>&1; \
	  status=$$?; grep -E '^BUDGET' $(BUILD)/budgets_eco/port_budgets_$$corner.log; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

eco_four_state: $(ECO)/src/applied
	@$(MAKE) --no-print-directory four_state SIM_ROOT=$(ECO)/src/ SIM_RESULTS=$(BUILD)/sim_eco \
	  FOUR_STATE_TESTS="$(FOUR_STATE_TESTS) rounding round_toggle"

# Stands in for the ECO'd top's frozen check, which sign-off cannot make on a
# layout equal to its start (signoff/pending).
.PHONY: eco_top_frozen
eco_top_frozen:
	python3 scripts/check_eco_top.py $(BUILD)/signoff/$(TOP)/report.json $(BUILD)/$(TOP)/final.def \
	  $(BUILD)/signoff/$(TOP)_eco/report.json $(ECO_TOP)/final.def

eco_vt_share: $(ECO_PART)/final.v $(BUILD)/$(TOP)/final.v
	python3 scripts/check_vt_share.py $(BUILD)/$(TOP)/final.v $(ECO_PART)/final.v

final_checks_eco:
	@failed=; for check in eco_four_state eco-scan_shift eco_vt_share eco_flat_timing eco_clock_insertion \
	    eco_port_budgets eco_coupled_timing eco_glitch eco_noise_check eco-check_floorplan eco_top_frozen; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURE
# The ECO'd top's merged GDS, with the partitions' own layouts drawn in.
runs/$(TOP)_eco.png: $(ECO_TOP)/final.gds flow/common/gds_picture.py
	$(PYTHON_EXE) flow/common/gds_picture.py --gds $< --layers $(PLATFORM)/KLayout/asap7.lyp \
	  --output $(ECO_TOP)/picture_full.png
	convert $(ECO_TOP)/picture_full.png -resize 600x600 -colors 64 $@
