SYNTH_DIR := $(BUILD)/synth
SDC_FILE := constraints/cov_raster.sdc
TILE_ROWS ?=

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv

synth: $(SYNTH_DIR)/$(TOP).v

# an SDC line that synthesis can't run is only a warning there, so the log is checked
SOURCES_synth = tools/synth.tcl $(SDC_FILE) rtl/files.f $(RTL_FILES)
$(SYNTH_DIR)/$(TOP).v: $(call content,synth)
	mkdir -p $(SYNTH_DIR)
	rm -rf $@ $(SYNTH_DIR)/stages
	MODE=func gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FILE) "$(TILE_ROWS)" $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	if grep -E '^(ERROR|Warning): \[SDC-' $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	cp $(SDC_FILE) $(SYNTH_DIR)/$(TOP).sdc
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/$(TOP).counts.rpt

# eqcheck refuses links and inputs in its own folder, so it runs in the resolved build path with inputs one level down.
# EQ_REMOVE_PORTS names outputs that the netlist rewires, such as scan_out once the chains are stitched.
# Where the reference has x (unique cases, reads past an end), any value of the netlist is accepted there.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET ?= 3600
EQ_REMOVE_PORTS ?=
EQ_RTL ?= $(RTL_FILES)
EQ_DIR ?= $(realpath $(BUILD))/synth/eqcheck

equiv:
	test -s $(EQ_NETLIST)
	test -d $(EQ_STAGES)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBERTY),--lib $(lib)) --all-boxes \
		$(if $(TILE_ROWS),-G TILE_ROWS=$(TILE_ROWS)) $(foreach port,$(EQ_REMOVE_PORTS),--remove-port $(port)) \
		--findings $(EQ_DIR)/in/ref.findings \
		-o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_REMOVE_PORTS)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	test -f $(EQ_DIR)/in/ref.findings
	golden_x=free; ! grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings || golden_x=dont_care; \
	sed -e 's|@TOP@|$(TOP)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBERTY),'$(lib)',)|" -e 's|,]|]|' \
		tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml
