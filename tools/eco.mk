B0_DIR := $(BUILD)/eco
B0_SRC := $(B0_DIR)/src
B0_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/$(TOP)/b0
B0_REPORTS := $(PNR_DIR)/reports/ihp-sg13g2/$(TOP)/b0
B0_LOGS := $(PNR_DIR)/logs/ihp-sg13g2/$(TOP)/b0
B0_FINAL := $(PNR_DIR)/b0_final
B0_RTL_FILES = $(addprefix $(B0_SRC)/,$(RTL_FILES))
B0_PATCHES := eco/b0_rtl.patch $(wildcard eco/b0_bench.patch)

.PHONY: b0-src b0-plan-check b0-route b0-final b0-synth b0-equiv b0-formal b0-xor b0-xor-negative b0-handoff \
	b0-handoff-negative b0-signoff b0-image

# the frozen sources with the B0 patches applied, in a copy
b0-src: $(B0_SRC)/.patched

SOURCES_b0_src = $(B0_PATCHES) $(RTL_FILES) rtl/files.f tb/$(TOP)_tb.sv $(wildcard formal/*)
$(B0_SRC)/.patched: $(call content,b0_src)
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb formal $(B0_SRC)/
	for patch in $(B0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(B0_SRC) < $$patch || exit 1; done
	touch $@

# the committed connection table must be the one that A0's layout gives, and the RTL patch must name its spare flops
b0-plan-check: $(PNR_FINAL)/$(TOP).def
	mkdir -p $(B0_DIR)
	$(PYTHON) eco/b0_plan.py --def $(PNR_FINAL)/$(TOP).def --out $(B0_DIR)/b0_connections.txt
	diff eco/b0_connections.txt $(B0_DIR)/b0_connections.txt
	@table=$$(sed -n 's/^u_spare\[\([0-9]*\)\]\.u_group\.u_spare_flop D .*/\1/p' eco/b0_connections.txt | tr '\n' ' '); \
	patch=$$(sed -n 's/^+  localparam int \(CHANNEL_[01]_[01]\|FLAG\) = \([0-9]*\);/\2/p' eco/b0_rtl.patch | tr '\n' ' '); \
	test -n "$$table" && test "$$table" = "$$patch" \
		|| { echo "B0 FAIL the RTL patch names spare groups $$patch, the connection table $$table"; exit 1; }; \
	echo "B0 spare flops in the RTL patch and the connection table: $$table"

# the metal change on A0's routed database, then the flow's own final stage on it
b0-route: $(B0_RESULTS)/6_1_fill.odb

SOURCES_b0_route = eco/b0_route.tcl eco/b0_connections.txt flow/route_layers.tcl flow/fastroute.tcl
$(B0_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_1_fill.odb $(call content,b0_route)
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

SOURCES_b0_synth = tools/synth.tcl $(SDC_FILE)
$(B0_DIR)/synth/$(TOP).v: $(B0_SRC)/.patched $(call content,b0_synth)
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

# B0's views as A0's, from B0's layout and its own sign-off run, with the spare-cell map and the base-layer XOR
b0-handoff b0-handoff-negative: HANDOFF_DIR = $(BUILD)/handoff_b0
b0-handoff b0-handoff-negative: HANDOFF_SIGNOFF = $(BUILD)/signoff/$(TOP)_b0
CHECK_SPARE_MAP = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_spare_map.py $(1) --def $(HANDOFF_DIR)/$(TOP).def \
	--groups 208 --cells 9

b0-handoff:
	@for file in $(PNR_FINAL)/$(TOP).def $(PNR_FINAL)/$(TOP).gds; do \
		test -s $$file || { echo "HANDOFF FAIL A0's $$file not found; run make final first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(B0_RESULTS) HANDOFF_FINAL=$(B0_FINAL) \
		HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
	taskset -c $(PNR_CPUS) $(PYTHON) eco/b0_plan.py --def $(PNR_FINAL)/$(TOP).def \
		--out $(HANDOFF_WORK)/b0_connections.txt --map $(HANDOFF_DIR)/spare_map.csv
	diff eco/b0_connections.txt $(HANDOFF_WORK)/b0_connections.txt
	$(call HANDOFF_RUN,spare_map,$(call CHECK_SPARE_MAP,$(HANDOFF_DIR)/spare_map.csv))
	taskset -c $(PNR_CPUS) $(PYTHON) scripts/gds_xor.py $(PNR_FINAL)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).gds --top $(TOP) \
		--report $(HANDOFF_DIR)/base_layer_xor.txt > $(HANDOFF_WORK)/check_xor.log 2>&1 \
		|| { tail -3 $(HANDOFF_WORK)/check_xor.log; exit 1; }
	tail -2 $(HANDOFF_DIR)/base_layer_xor.txt
	cd $(HANDOFF_DIR) && sha256sum $(TOP)* spare_map.csv base_layer_xor.txt > SHA256SUMS

# A0's negatives on B0's views, then the map and the XOR on damaged copies
b0-handoff-negative:
	$(MAKE) --no-print-directory handoff-negative HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
	$(call DAMAGE,spare_row,$(HANDOFF_DIR)/spare_map.csv,spare_row.csv)
	$(call HANDOFF_EXPECT,spare_row,$(call CHECK_SPARE_MAP,$(NEGATIVE)/spare_row.csv),1 spare cells without a row)
	$(call DAMAGE,spare_state,$(HANDOFF_DIR)/spare_map.csv,spare_state.csv)
	$(call HANDOFF_EXPECT,spare_state,$(call CHECK_SPARE_MAP,$(NEGATIVE)/spare_state.csv),free with)
	$(call DAMAGE,spare_driver,$(HANDOFF_DIR)/spare_map.csv,spare_driver.csv)
	$(call HANDOFF_EXPECT,spare_driver,$(call CHECK_SPARE_MAP,$(NEGATIVE)/spare_driver.csv),not on the net of u_spare[0].u_group.u_spare_flop/Q)
	taskset -c $(PNR_CPUS) $(PYTHON) tests/cases/bad_xor/plant.py $(HANDOFF_DIR)/$(TOP).gds $(NEGATIVE)/activ_added.gds $(TOP)
	$(call HANDOFF_EXPECT,xor_activ,taskset -c $(PNR_CPUS) $(PYTHON) scripts/gds_xor.py $(PNR_FINAL)/$(TOP).gds \
		$(NEGATIVE)/activ_added.gds --top $(TOP) --report $(NEGATIVE)/xor.txt,XOR FAIL (1 base layers differ))
	rm -f $(NEGATIVE)/*.gds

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
