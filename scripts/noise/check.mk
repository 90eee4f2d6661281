# NOISE CHECK
# The crosstalk glitch at every receiver of the flat design, height and width,
# against the receiver's noise immunity (scripts/noise/noise_immunity.json).
# Each aggressor switches only within its timing window from the timer, in
# both modes at SS and FF, and a glitch that passes a gate joins the glitch of
# the net that the gate drives. It fails on a receiver over its immunity, and
# with status 2 on anything that it cannot read. NOISE_NETS="LEVEL:NET ..."
# judges only those victims.
NOISE_OUT ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff)
NOISE_IMMUNITY ?= scripts/noise/noise_immunity.json

# noise_command WINDOW_FOLDER PARTITION_RUN TOP_RUN JOBS
noise_command = python3 scripts/noise/check.py --jobs $(4) \
  --part-run $(NOISE_OUT)/$(2) --top-run $(NOISE_OUT)/$(3) --windows $(1) --immunity $(NOISE_IMMUNITY) \
  --thresholds scripts/glitch/noise_thresholds.toml --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
  --sdc constraints/sarangi_top.sdc --shift-sdc constraints/sarangi_top_shift.sdc --crossings signoff/sarangi_top.toml

# noise_run FOLDER PARTITION_RUN TOP_RUN SCREEN_FOLDER
define noise_run
	@mkdir -p $(1)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    SIGNOFF_OUT=$(NOISE_OUT) PART_RUN=$(2) TOP_RUN=$(3) MODE=$$mode CORNER=$$corner \
	    WINDOW_FILE=$(1)/windows_$${mode}_$$tag.txt \
	      $(PNR) scripts/noise/windows.tcl > $(1)/windows_$${mode}_$$tag.log 2>&1; \
	    status=$$?; grep -E '^NOISE' $(1)/windows_$${mode}_$$tag.log; \
	    [ $$status -eq 0 ] || exit 2; \
	  done; \
	done
	@$(call noise_command,$(1),$(2),$(3),$(NUM_THREADS)) --out $(1) --report $(1)/noise_report.md \
	  $(if $(wildcard $(4)/glitch.log),--screen-log $(4)/glitch.log) $(if $(NOISE_NETS),--nets $(NOISE_NETS)) \
	  > $(1)/check.log 2>&1; \
	status=$$?; grep -E '^NOISE' $(1)/check.log; exit $$status
endef

.PHONY: noise_check eco_noise_check noise_faults
noise_check:
	$(call noise_run,$(BUILD)/noise_check,$(if $(PART_RUN),$(PART_RUN),lane_part),$(if $(TOP_RUN),$(TOP_RUN),sarangi_top),$(BUILD)/glitch)

# The ECO'd partition in the four instances of the ECO'd top.
eco_noise_check:
	$(call noise_run,$(BUILD)/noise_check_eco,lane_part_eco,sarangi_top_eco,$(BUILD)/glitch_eco)

# PLANTED FAULTS
# Each fault runs on the net that the last noise_check chose for it
# (faults.txt), once clean and once with the fault. The clean run must pass
# and the planted one must fail, both with that run's windows.
NOISE_FAULTS := scale_coupling force_overlap widen

noise_faults:
	@plan=$(BUILD)/noise_check/faults.txt; \
	[ -s $$plan ] || { echo "NOISE ERROR no $$plan: make noise_check chooses the nets"; exit 2; }; \
	mkdir -p $(BUILD)/noise_faults; \
	missed=0; \
	for kind in $(NOISE_FAULTS); do \
	  line=$$(grep "^$$kind " $$plan); \
	  if [ -z "$$line" ]; then echo "NOISE FAULT $$kind MISSED: the run found no net for it"; missed=1; continue; fi; \
	  set -- $$line; corner=$$2; net=$$3; shift 3; \
	  folder=$(BUILD)/noise_faults/$$kind; mkdir -p $$folder/clean $$folder/planted; \
	  $(call noise_command,$(BUILD)/noise_check,$(if $(PART_RUN),$(PART_RUN),lane_part),$(if $(TOP_RUN),$(TOP_RUN),sarangi_top),1) \
	    --corners $$corner --nets $$net --out $$folder/clean --report $$folder/clean/noise_report.md \
	    > $$folder/clean/check.log 2>&1 & clean_run=$$!; \
	  $(call noise_command,$(BUILD)/noise_check,$(if $(PART_RUN),$(PART_RUN),lane_part),$(if $(TOP_RUN),$(TOP_RUN),sarangi_top),1) \
	    --corners $$corner --nets $$net "$$@" --out $$folder/planted --report $$folder/planted/noise_report.md \
	    > $$folder/planted/check.log 2>&1 & planted_run=$$!; \
	  wait $$clean_run; clean=$$?; wait $$planted_run; planted=$$?; \
	  grep -h '^NOISE ERROR' $$folder/clean/check.log $$folder/planted/check.log; \
	  if [ $$clean -eq 0 ] && [ $$planted -eq 1 ]; then \
	    echo "NOISE FAULT $$kind caught on $$net ($$corner, $$*): $$(grep -m1 '^NOISE FAIL' $$folder/planted/check.log)"; \
	  else \
	    echo "NOISE FAULT $$kind MISSED on $$net ($$corner, $$*): clean status $$clean, planted status $$planted"; missed=1; \
	  fi; \
	done; \
	exit $$missed
