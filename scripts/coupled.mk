# COUPLING BOUND
# Setup at SS with every coupling capacitance doubled and hold at FF without
# them, each level alone and the flat design, in both modes, from the sign-off
# runs' netlists and parasitics (scripts/coupled_timing.tcl). The top alone
# takes the partition's Liberty views from COUPLED_VIEWS. A case exits with 1
# on a negative slack and with 2 when it cannot run. The whole set runs every
# case, writes $(COUPLED_OUT)/report.txt from their reports and ends with the
# worst status. A flat case takes about 20 s and 1.3 GB, so make -j 2 keeps to
# eight threads.
COUPLED_MODES := func shift
COUPLED_CORNERS := slow fast
COUPLED_CASES := $(foreach level,$(PART) $(TOP) flat,$(foreach mode,$(COUPLED_MODES),\
  $(foreach corner,$(COUPLED_CORNERS),$(level)-$(mode)-$(corner))))
COUPLED_THREADS ?= 4
COUPLED_OUT ?= $(BUILD)/coupled
COUPLED_VIEWS ?= $(BUILD)/$(PART)

.PHONY: coupled_timing eco_coupled_timing
coupled_timing:
	@mkdir -p $(COUPLED_OUT)
	@rm -f $(COUPLED_OUT)/report.txt
	@$(MAKE) --no-print-directory -k $(addprefix coupled_timing-,$(COUPLED_CASES)) || true
	@worst=0; \
	for case in $(COUPLED_CASES); do \
	  status=$$(cat $(COUPLED_OUT)/$$case.status 2>/dev/null || echo 2); \
	  if [ "$$status" -gt 1 ] || [ ! -s $(COUPLED_OUT)/$$case.txt ]; then \
	    status=2; echo "XTALK ERROR $$case did not run, see $(COUPLED_OUT)/$$case.log"; \
	  else \
	    cat $(COUPLED_OUT)/$$case.txt; \
	  fi; \
	  [ $$status -gt $$worst ] && worst=$$status; \
	done > $(COUPLED_OUT)/report.txt; \
	echo "coupling bound: $(COUPLED_OUT)/report.txt, status $$worst"; exit $$worst

coupled_timing-%: FORCE
	@mkdir -p $(COUPLED_OUT)
	@rm -f $(COUPLED_OUT)/$*.txt $(COUPLED_OUT)/$*.status
	@LEVEL=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) CORNER=$(word 3,$(subst -, ,$*)) \
	  PART_VIEWS=$(COUPLED_VIEWS) COUPLED_REPORT=$(COUPLED_OUT)/$*.txt \
	  $(call pnr_at,$(COUPLED_THREADS)) scripts/coupled_timing.tcl > $(COUPLED_OUT)/$*.log 2>&1; \
	status=$$?; echo $$status > $(COUPLED_OUT)/$*.status; \
	grep -E '^XTALK' $(COUPLED_OUT)/$*.log | grep -Ev '^XTALK (PATH|  )'; exit $$status

# The ECO'd pair, with the ECO'd partition's views for the top alone.
eco_coupled_timing:
	@$(ECO_FLAT) $(MAKE) --no-print-directory coupled_timing COUPLED_OUT=$(BUILD)/coupled_eco \
	  COUPLED_VIEWS=$(ECO_PART)
