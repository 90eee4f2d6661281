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
