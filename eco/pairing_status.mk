METAL_ECO_DIR := $(FLOW_BUILD)/rrf_top_metal_eco
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
METAL_ECO_PATCHES := eco/pairing_status_rtl.patch eco/pairing_status_tb.patch
METAL_ECO_RTL = $(call design_files,eco/rrf_top_metal_eco.json)

.PHONY: metal-eco-src

# the pairing-status change as patches on a copy of the frozen RTL and testbench,
# so that rtl/ and tb/ stay as released
$(METAL_ECO_DIR)/src.hash: $(wildcard rtl/*.sv) tb/rrf_top_tb.sv $(METAL_ECO_PATCHES) FORCE
	$(content_stamp)
$(METAL_ECO_SRC)/patched: $(METAL_ECO_DIR)/src.hash
	@rm -rf $(METAL_ECO_SRC)
	@mkdir -p $(METAL_ECO_SRC)
	@cp -r rtl tb $(METAL_ECO_SRC)/
	@for patch in $(METAL_ECO_PATCHES); do \
		patch -p1 -s -d $(METAL_ECO_SRC) < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	@find $(METAL_ECO_SRC) -name '*.orig' -delete
	@touch $@

metal-eco-src: $(METAL_ECO_SRC)/patched
