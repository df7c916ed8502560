KIT_DIR ?= build/kit
KIT_TCLSH ?= tclsh
KIT_CASES := $(KIT_DIR)-cases

KIT_BANNED := $(KIT_DIR)/banned.txt
KIT_TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
KIT_RULES := $(KIT_DIR)/IHP_rcx_patterns.rules
KIT_GDS := $(KIT_DIR)/gds/sg13g2_stdcell.gds
KIT_NETLIST := $(KIT_DIR)/cdl/sg13g2_stdcell.cdl
KIT_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib)

.PHONY: kit check-kit-cases

# the list of banned masters is written last, so it stands for the whole kit
$(KIT_BANNED): eco/kit_update.tcl
	@mkdir -p $(KIT_DIR)
	$(KIT_TCLSH) eco/kit_update.tcl $(KIT_DIR) > $(KIT_DIR).log 2>&1 || { cat $(KIT_DIR).log; exit 1; }
	@cat $(KIT_DIR).log

$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_RULES) $(KIT_GDS) $(KIT_NETLIST) $(KIT_LIBS): $(KIT_BANNED)
	@test -f $@

kit: $(KIT_BANNED)

# each bad input must stop the update with its own message; the updated kit's own
# gds serves as a cell gds without the banned cells
kit_case = \
	if $(KIT_TCLSH) eco/kit_update.tcl $(KIT_CASES)/$(1) $(2) $(3) > $(KIT_CASES)/$(1).log 2>&1; then \
		echo "FAIL case $(1): the update passed"; status=1; \
	elif grep -q '$(4)' $(KIT_CASES)/$(1).log; then \
		echo "PASS case $(1): $$(grep -m 1 '$(4)' $(KIT_CASES)/$(1).log)"; \
	else \
		echo "FAIL case $(1): failed, but not with '$(4)' (see $(KIT_CASES)/$(1).log)"; status=1; \
	fi;

check-kit-cases: $(KIT_GDS)
	@rm -rf $(KIT_CASES); mkdir -p $(KIT_CASES); status=0; \
	$(call kit_case,missing_nor2,cell_lef,tests/cases/kit_update_missing_nor2.lef,0 MACRO sg13g2_nor2_1) \
	$(call kit_case,missing_dlygate,liberty,tests/cases/kit_update_missing_dlygate.lib,0 cell (sg13g2_dlygate4sd3_1)) \
	$(call kit_case,missing_buf,netlist,tests/cases/kit_update_missing_buf.cdl,0 .SUBCKT sg13g2_buf_1) \
	$(call kit_case,no_edge_metal4,tech_lef,tests/cases/kit_update_no_edge_metal4.lef,LAYER Metal4 has 0 EDGECAPACITANCE) \
	$(call kit_case,missing_metal3,rules,tests/cases/kit_update_missing_metal3.rules,no capacitance table of Metal 3) \
	$(call kit_case,updated_gds,gds,$(KIT_GDS),0 structures sg13g2_inv_1) \
	exit $$status
