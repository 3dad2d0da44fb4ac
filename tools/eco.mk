B0_DIR := $(BUILD)/eco
B0_SRC := $(B0_DIR)/src
B0_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/$(TOP)/b0
B0_REPORTS := $(PNR_DIR)/reports/ihp-sg13g2/$(TOP)/b0
B0_LOGS := $(PNR_DIR)/logs/ihp-sg13g2/$(TOP)/b0
B0_FINAL := $(PNR_DIR)/b0_final
B0_RTL_FILES = $(addprefix $(B0_SRC)/,$(RTL_FILES))
B0_PATCHES := eco/b0_rtl.patch $(wildcard eco/b0_bench.patch)

.PHONY: b0-src b0-plan-check b0-route b0-final b0-synth b0-equiv b0-formal b0-xor b0-xor-negative b0-handoff b0-signoff b0-image

# the frozen sources with the B0 patches applied, in a copy
b0-src: $(B0_SRC)/.patched

$(B0_SRC)/.patched: $(B0_PATCHES) $(RTL_FILES) rtl/files.f tb/$(TOP)_tb.sv $(wildcard formal/*)
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb formal $(B0_SRC)/
	for patch in $(B0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B0_SRC) < $$patch || exit 1; done
	touch $@

# the committed connection table must be the one that A0's layout gives
b0-plan-check: $(PNR_FINAL)/$(TOP).def
	mkdir -p $(B0_DIR)
	$(PYTHON) eco/b0_plan.py --def $(PNR_FINAL)/$(TOP).def --out $(B0_DIR)/b0_connections.txt
	diff eco/b0_connections.txt $(B0_DIR)/b0_connections.txt

# the metal change on A0's routed database, then the flow's own final stage on it
b0-route: $(B0_RESULTS)/6_1_fill.odb

$(B0_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_1_fill.odb eco/b0_route.tcl eco/b0_connections.txt flow/route_layers.tcl \
		flow/fastroute.tcl
	$(MAKE) --no-print-directory b0-plan-check
	mkdir -p $(B0_RESULTS) $(B0_REPORTS) $(B0_LOGS)
	cp $(PNR_RESULTS)/6_1_fill.sdc $(PNR_RESULTS)/5_route.sdc $(B0_RESULTS)/
	ODB_IN=$(PNR_RESULTS)/6_1_fill.odb ODB_OUT=$@.new CONNECTIONS=eco/b0_connections.txt REPORTS_DIR=$(B0_REPORTS) \
		FLOW_DIR=flow THREADS=$(PNR_THREADS) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		$(LAYPNR_RUN) eco/b0_route.tcl > $(B0_LOGS)/b0_route.log 2>&1 || { tail -20 $(B0_LOGS)/b0_route.log; exit 1; }
	test ! -s $(B0_REPORTS)/b0_route_drc.rpt || { echo "B0 FAIL router violations in $(B0_REPORTS)/b0_route_drc.rpt"; exit 1; }
	grep -E 'b0_route:|ANT-000[12]|DRT-0199\].*= 0' $(B0_LOGS)/b0_route.log | tail -4
	mv $@.new $@

b0-final: $(B0_FINAL)/$(TOP).gds

$(B0_FINAL)/$(TOP).gds: $(B0_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=b0 do-6_final.sdc do-6_report do-gds
	mkdir -p $(B0_FINAL)
	cp $(B0_RESULTS)/6_final.def $(B0_FINAL)/$(TOP).def
	cp $(B0_RESULTS)/6_final.v $(B0_FINAL)/$(TOP).v
	cp $(B0_RESULTS)/6_final.gds $(B0_FINAL)/$(TOP).gds

# synthesis of the patched RTL: the netlist that sign-off compares B0's layout with
b0-synth: $(B0_DIR)/synth/$(TOP).v

$(B0_DIR)/synth/$(TOP).v: $(B0_SRC)/.patched tools/synth.tcl $(SDC_FILE)
	mkdir -p $(B0_DIR)/synth
	MODE=func gatesyn tools/synth.tcl $(TOP) $(B0_DIR)/synth $(SDC_FILE) "$(TILE_ROWS)" $(B0_RTL_FILES) \
		> $(B0_DIR)/synth/synth.log 2>&1 || { tail -20 $(B0_DIR)/synth/synth.log; exit 1; }
	if grep -E '^(ERROR|Warning): \[SDC-' $(B0_DIR)/synth/synth.log; then rm -f $@; exit 1; fi
	cat $(B0_DIR)/synth/$(TOP).counts.rpt

# B0's routed netlist against the patched RTL, with A0's synthesis as hints for the unchanged logic
b0-equiv: $(B0_FINAL)/$(TOP).gds $(B0_SRC)/.patched
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(B0_FINAL)/$(TOP).v EQ_REMOVE_PORTS=scan_out \
		EQ_RTL="$(B0_RTL_FILES)" EQ_DIR=$(realpath $(BUILD))/eco/eqcheck

b0-formal: $(B0_SRC)/.patched
	rm -rf $(B0_DIR)/formal
	mkdir -p $(B0_DIR)/formal
	cd $(B0_SRC) && sby -f --prefix $(abspath $(B0_DIR))/formal/ingress_flow formal/ingress_flow_b0.sby

# base layers of B0 against A0: every layer below Metal1 must be equal
b0-xor: $(B0_FINAL)/$(TOP).gds $(PNR_FINAL)/$(TOP).gds
	$(PYTHON) scripts/gds_xor.py $(PNR_FINAL)/$(TOP).gds $(B0_FINAL)/$(TOP).gds --top $(TOP) \
		--report $(B0_DIR)/xor.txt

# B0's views, with the spare-cell map of A0 and the cells that B0 uses
b0-handoff: $(B0_FINAL)/$(TOP).gds
	$(MAKE) --no-print-directory handoff PNR_RESULTS=$(B0_RESULTS) PNR_FINAL=$(B0_FINAL) HANDOFF_DIR=$(BUILD)/handoff_b0
	$(PYTHON) eco/b0_plan.py --def $(PNR_FINAL)/$(TOP).def --out $(B0_DIR)/b0_connections.txt \
		--map $(BUILD)/handoff_b0/spare_map.csv
	diff eco/b0_connections.txt $(B0_DIR)/b0_connections.txt
	$(MAKE) --no-print-directory b0-xor
	cp $(B0_DIR)/xor.txt $(BUILD)/handoff_b0/base_layer_xor.txt

b0-signoff: $(B0_FINAL)/$(TOP).gds b0-synth
	signoff run signoff/$(TOP)_b0.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_b0

# the XOR must fail on B0 with one extra Activ shape
b0-xor-negative: $(B0_FINAL)/$(TOP).gds $(PNR_FINAL)/$(TOP).gds
	mkdir -p $(B0_DIR)/negative
	$(PYTHON) tests/cases/bad_xor/plant.py $(B0_FINAL)/$(TOP).gds $(B0_DIR)/negative/activ_added.gds $(TOP)
	if $(PYTHON) scripts/gds_xor.py $(PNR_FINAL)/$(TOP).gds $(B0_DIR)/negative/activ_added.gds --top $(TOP) \
		--report $(B0_DIR)/negative/xor.txt > $(B0_DIR)/negative/xor.log 2>&1; \
	then echo "gds_xor passed a layout with an added Activ shape"; exit 1; fi
	grep -E '^ +1/0 ' $(B0_DIR)/negative/xor.txt
	tail -1 $(B0_DIR)/negative/xor.txt

# the wires that B0 changed, over A0's outline and macros, for doc/b0.rst
b0-image: $(B0_FINAL)/$(TOP).gds $(PNR_FINAL)/$(TOP).gds
	$(PYTHON) scripts/xor_image.py $(PNR_FINAL)/$(TOP).gds $(B0_FINAL)/$(TOP).gds --top $(TOP) \
		--image doc/b0_wires.png --width 900
