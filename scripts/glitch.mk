# PEAK NOISE
# A bound on the crosstalk glitch of every signal net of the flat design, at
# SS and FF, for a low and a high victim, against the noise thresholds of the
# design's smallest inverter (scripts/glitch/noise_thresholds.toml). The timer
# writes each driver's fastest transition in both modes, and the bound runs
# on both levels' parasitics, with each aggressor's coupling nodes switching
# as its own network passes on a ramp of its driver's transition. It fails on
# a net over its threshold, and with status 2 on anything that it cannot read.
# GLITCH_NETS="LEVEL:NET ..." judges only those victims, still read against the
# whole design, for a planted fault's test on a design that has other nets over.
GLITCH_OUT ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff)
NOISE_THRESHOLDS := scripts/glitch/noise_thresholds.toml

# glitch_run FOLDER PARTITION_RUN TOP_RUN
define glitch_run
	@mkdir -p $(1)
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    tag=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    SIGNOFF_OUT=$(GLITCH_OUT) PART_RUN=$(2) TOP_RUN=$(3) MODE=$$mode CORNER=$$corner \
	    SLEW_FILE=$(1)/slews_$${mode}_$$tag.txt \
	      $(PNR) scripts/glitch/slews.tcl > $(1)/slews_$${mode}_$$tag.log 2>&1; \
	    status=$$?; grep -E '^GLITCH' $(1)/slews_$${mode}_$$tag.log; \
	    [ $$status -eq 0 ] || exit 2; \
	  done; \
	done
	@python3 scripts/glitch/glitch.py --jobs $(NUM_THREADS) \
	  --part-run $(GLITCH_OUT)/$(2) --top-run $(GLITCH_OUT)/$(3) --slews $(1) \
	  --thresholds $(NOISE_THRESHOLDS) --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --sdc constraints/sarangi_top.sdc --crossings signoff/sarangi_top.toml \
	  --report $(1)/glitch_report.md $(if $(GLITCH_NETS),--nets $(GLITCH_NETS)) > $(1)/glitch.log 2>&1; \
	status=$$?; grep -E '^GLITCH' $(1)/glitch.log; exit $$status
endef

.PHONY: glitch eco_glitch noise_thresholds
glitch:
	$(call glitch_run,$(BUILD)/glitch,$(if $(PART_RUN),$(PART_RUN),lane_part),$(if $(TOP_RUN),$(TOP_RUN),sarangi_top))

# The ECO'd partition in the four instances of the ECO'd top.
eco_glitch:
	$(call glitch_run,$(BUILD)/glitch_eco,lane_part_eco,sarangi_top_eco)

# The thresholds come from DC simulation of the kit's cells, with the
# simulator's decks in the build folder.
noise_thresholds:
	@mkdir -p $(BUILD)/glitch/spice
	python3 scripts/glitch/thresholds.py --work $(BUILD)/glitch/spice --output $(NOISE_THRESHOLDS) \
	  $(GLITCH_OUT)/$(if $(PART_RUN),$(PART_RUN),lane_part)/layout/final.v \
	  $(GLITCH_OUT)/$(if $(TOP_RUN),$(TOP_RUN),sarangi_top)/layout/final.v
