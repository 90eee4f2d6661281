# NOISE IMMUNITY
# Height against width of the glitch that every receiver pin of the design
# takes without upset, at SS and FF, from transient simulation of the kit's
# cells. The pins and the typical loads come from the layouts (the partition,
# the top and the ECO'd partition, whose top is the frozen top), the clock
# transition from the partition's sign-off timing. The simulator's decks and
# the per-pin results go to the work folder, and a rerun reuses the results
# whose settings have not changed. The table is a generated file and is
# committed with this generator.
GLITCH_OUT ?= $(if $(SIGNOFF_OUT),$(SIGNOFF_OUT),build/signoff)
NOISE_IMMUNITY := scripts/noise/noise_immunity.json
IMMUNITY_LAYOUTS := $(BUILD)/lane_part $(BUILD)/sarangi_top $(BUILD)/eco/lane_part
IMMUNITY_JOBS ?= 8
# The combinational sample decides the shape there; the registers take the
# trapezoid, which the sample found never less severe.
IMMUNITY_FLAGS ?= --register-shapes trap

.PHONY: noise_immunity
noise_immunity:
	@mkdir -p $(BUILD)/noise/immunity
	python3 scripts/noise/immunity.py --work $(BUILD)/noise/immunity --output $(NOISE_IMMUNITY) \
	  --jobs $(IMMUNITY_JOBS) $(IMMUNITY_FLAGS) --thresholds scripts/glitch/noise_thresholds.toml \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --timing $(GLITCH_OUT)/lane_part/timing/func \
	  --netlists $(foreach layout,$(IMMUNITY_LAYOUTS),$(layout)/final.v) \
	  --spef $(foreach layout,$(IMMUNITY_LAYOUTS),$(layout)/final.spef) \
	  > $(BUILD)/noise/immunity/immunity.log 2>&1; \
	status=$$?; grep -E 'IMMUNITY|shape sample|wrote' $(BUILD)/noise/immunity/immunity.log; exit $$status
