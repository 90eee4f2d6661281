# NOISE CORRELATION
# Circuit simulation of crosstalk victims with their real drivers, receivers
# and aggressor drivers, at SS and FF, against the noise analyses. It takes
# the noise check's records where they exist and the screen's worst nets
# otherwise. It fails where an analysis figure is below the simulated glitch,
# and with status 2 where a deck cannot be built or does not converge.
# NOISE_RECORDS=path names the records; NOISE_WORST sets how many of the
# screen's nets, and NOISE_NETS="LEVEL:NET ..." adds victims to them.
NOISE_RECORDS ?= $(wildcard $(BUILD)/noise_check/details.json)
NOISE_WORST ?= 20
NOISE_NETS ?=
NOISE_JOBS ?= 4

.PHONY: noise_correlate
noise_correlate:
	@mkdir -p $(BUILD)/noise_correlate
	@python3 scripts/noise/correlate.py \
	  --part-run $(GLITCH_OUT)/$(if $(PART_RUN),$(PART_RUN),lane_part) \
	  --top-run $(GLITCH_OUT)/$(if $(TOP_RUN),$(TOP_RUN),sarangi_top) \
	  --slews $(BUILD)/glitch --thresholds $(NOISE_THRESHOLDS) \
	  --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --sdc constraints/sarangi_top.sdc --crossings signoff/sarangi_top.toml \
	  $(if $(NOISE_RECORDS),--records $(NOISE_RECORDS),--screen-log $(BUILD)/glitch/glitch.log --worst $(NOISE_WORST)) \
	  $(if $(NOISE_NETS),--nets $(NOISE_NETS)) \
	  --work $(BUILD)/noise_correlate --jobs $(NOISE_JOBS) > $(BUILD)/noise_correlate/correlate.log 2>&1; \
	status=$$?; grep -E '^CORRELATE' $(BUILD)/noise_correlate/correlate.log; exit $$status
