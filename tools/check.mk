CHECK_DIR := $(BUILD)/checks
CHECK_CPUS ?= 0-3
NETLIST ?= $(PNR_RESULTS)/3_place.v
SCAN_DIR ?= $(CHECK_DIR)/scan_shift
SCAN_LIBERTY := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
# the kit's zero-delay timing paths add nothing to a shift run and slow it from 2 s to over 2 minutes
SCAN_POPPY := -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top scan_shift_tb --threads 4 --build-threads 4 \
	--cache $(abspath $(CHECK_DIR))/poppy-cache

.PHONY: scan-sim

# trace the chains in NETLIST, then shift through all of them in the four-state simulator;
# a run passes only on exit 0 with SCAN PASS as its last line of its own
scan-sim:
	@test -f $(NETLIST) || { echo "SCAN FAIL netlist $(NETLIST) not found"; exit 1; }
	@test -d $(KIT_MODELS) || { echo "SCAN FAIL PDK models not found under $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	taskset -c $(CHECK_CPUS) $(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --liberty $(SCAN_LIBERTY) \
		--out $(SCAN_DIR) --chains 8 --macros 10 --period 40
	@start=$$(date +%s.%N); \
	taskset -c $(CHECK_CPUS) poppy sim $(SCAN_DIR)/scan_shift_tb.sv $(NETLIST) $(SIM_MODELS) $(SCAN_POPPY) \
		> $(SCAN_DIR)/sim.log 2>&1; code=$$?; \
	printf 'simulation %.1f s, exit %d\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$code; \
	grep -v '^- ' $(SCAN_DIR)/sim.log | grep -E '^(chain|macro|strobe|SCAN)' | head -40; \
	last=$$(grep -v '^- ' $(SCAN_DIR)/sim.log | tail -1); \
	test $$code -eq 0 && [ "$$last" = "SCAN PASS" ] && ! grep -qE 'SCAN FAIL|%Error|ERROR' $(SCAN_DIR)/sim.log

.PHONY: scan-negative

# every damaged copy of NETLIST must fail, at the trace or in the simulation, with the failure it was made for
scan-negative:
	$(PYTHON) tests/cases/bad_scan/corrupt.py $(NETLIST) $(CHECK_DIR)/negative
	@for case in $(CHECK_DIR)/negative/scan_*.v; do \
		name=$$(basename $$case .v); log=$(CHECK_DIR)/negative/$$name.log; \
		if $(MAKE) --no-print-directory scan-sim NETLIST=$$case SCAN_DIR=$(CHECK_DIR)/negative/$$name > $$log 2>&1; \
		then echo "scan-sim passed $$name"; exit 1; fi; \
		grep -qF "$$(cat $(CHECK_DIR)/negative/$$name.expected)" $$log \
			|| { echo "scan-sim failed $$name for another reason: $$(grep -m1 'SCAN FAIL' $$log)"; exit 1; }; \
		echo "scan-sim failed $$name as it must: $$(grep -m1 'SCAN FAIL' $$log)"; \
	done

SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
EM_DEF ?= $(BUILD)/pnr/final/$(TOP).def
EM_LEF := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)

.PHONY: em-check em-negative

# current density of every grid segment in SIGNOFF_RUN against the technology LEF
em-check:
	@mkdir -p $(CHECK_DIR)/em
	taskset -c $(CHECK_CPUS) $(PYTHON) scripts/em_check.py --run $(SIGNOFF_RUN) --def $(EM_DEF) $(EM_LEF) \
		--report $(CHECK_DIR)/em/em.rpt

# the hand-made sample must pass and each damaged copy must fail with the failure it was made for
em-negative:
	@mkdir -p $(CHECK_DIR)/em
	$(PYTHON) scripts/em_check.py --run tests/cases/em_sample --def tests/cases/em_sample/layout.def $(EM_LEF)
	@for case in tests/cases/bad_em_*; do \
		log=$(CHECK_DIR)/em/$$(basename $$case).log; \
		if $(PYTHON) scripts/em_check.py --run $$case --def tests/cases/em_sample/layout.def $(EM_LEF) > $$log 2>&1; \
		then echo "em_check passed $$case"; exit 1; fi; \
		grep -qF "$$(cat $$case/expected)" $$log \
			|| { echo "em_check failed $$case for another reason: $$(grep -m1 'EM FAIL' $$log)"; exit 1; }; \
		echo "em_check failed $$case as it must: $$(grep -m1 'EM FAIL' $$log)"; \
	done

ANTENNA_GDS ?= $(BUILD)/pnr/final/$(TOP).gds

.PHONY: antenna-strict antenna-negative

# the kit's antenna deck with a diode counted only where it is already on the net (KLayout, about 18 minutes)
antenna-strict:
	taskset -c $(CHECK_CPUS) $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(TOP) \
		--out $(CHECK_DIR)/antenna

# every limit at 2% of the kit's must find violations on the same layout
antenna-negative:
	@log=$(CHECK_DIR)/antenna_negative.log; mkdir -p $(CHECK_DIR); \
	if taskset -c $(CHECK_CPUS) $(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_GDS) --top $(TOP) \
		--out $(CHECK_DIR)/antenna_negative --limit-scale 0.02 > $$log 2>&1; \
	then echo "antenna_strict passed with every limit at 2%"; exit 1; fi; \
	grep -q 'ANTENNA FAIL [0-9]* violations' $$log || { echo "antenna_strict failed for another reason:"; tail -3 $$log; exit 1; }; \
	echo "antenna_strict failed as it must: $$(grep 'ANTENNA FAIL' $$log)"

MASK_DIR := $(BUILD)/mask_write
MASK_CPUS ?= 0-1
# the BIST hold (u_bist.enable_q) and scan_mode hold the functional SRAM enables low. enable_q is nonzero only in a
# BIST session and the two cycles after it, when no table write can start and after which the table is undefined
# (interface description, Reset and BIST access), so its clear moves nothing that a table write relies on
MASK_ALLOW := --allow A_MEN 'u_bist.enable_q[*]' 'BIST hold, nonzero only in and just after a BIST session' \
	--allow A_MEN scan_mode 'static test mode, after which the table is undefined' \
	--allow A_BIST_EN 'u_bist.enable_q[1]' 'BIST select, the BIST hold stage that drives the macros'
# what the write registers load from is traced in functional operation, since the table is undefined after scan
MASK_CHECK = taskset -c $(MASK_CPUS) $(PYTHON) scripts/check_mask_write.py --liberty $(SYNTH_LIBERTY) $(MASK_ALLOW) \
	--functional scan_en=0 scan_mode=0
MASK_SYNTH_NETLISTS = $(SYNTH_DIR)/$(TOP).v $(BUILD)/c0/synth/$(TOP).v $(D0_DIR)/synth/$(TOP).v

.PHONY: mask-write-check mask-write-synth mask-write-negative

# the write inputs of both mask macros of NETLIST against the asynchronous reset
mask-write-check:
	$(MASK_CHECK) --netlist $(NETLIST)

# the synthesized netlists of A0, C0 and D0, and B0's where it has been synthesized
mask-write-synth:
	@status=0; \
	for netlist in $(MASK_SYNTH_NETLISTS) $(wildcard $(B0_DIR)/synth/$(TOP).v); do \
		$(MASK_CHECK) --netlist $$netlist || status=1; \
	done; \
	test -f $(B0_DIR)/synth/$(TOP).v || echo "B0 not checked: $(B0_DIR)/synth/$(TOP).v has not been synthesized"; \
	exit $$status

# A0 with one fault each: the macros' write registers cleared asynchronously (async), and the macros written from a
# single register stage that loads from registers the reset clears (one_stage)
MASK_FAULTS := async one_stage
MASK_FAULT_PATTERN_async := FAIL: .*clears asynchronously
MASK_FAULT_PATTERN_one_stage := stage FAIL: .*clears asynchronously

define mask_fault_netlist
SOURCES_mask_write_$(1) = tests/faults/mask_write_$(1).patch tools/synth.tcl $$(SDC_FILE) rtl/files.f $$(RTL_FILES)
$$(MASK_DIR)/$(1)/synth/$$(TOP).v: $$(call content,mask_write_$(1))
	rm -rf $$(MASK_DIR)/$(1)
	mkdir -p $$(MASK_DIR)/$(1)/src $$(MASK_DIR)/$(1)/synth
	cp -r rtl $$(MASK_DIR)/$(1)/src/
	patch -s -p1 --no-backup-if-mismatch -d $$(MASK_DIR)/$(1)/src < tests/faults/mask_write_$(1).patch
	MODE=func taskset -c $$(MASK_CPUS) gatesyn tools/synth.tcl $$(TOP) $$(MASK_DIR)/$(1)/synth $$(SDC_FILE) "$$(TILE_ROWS)" \
		$$(addprefix $$(MASK_DIR)/$(1)/src/,$$(RTL_FILES)) > $$(MASK_DIR)/$(1)/synth/synth.log 2>&1 \
		|| { rm -f $$@; tail -20 $$(MASK_DIR)/$(1)/synth/synth.log; exit 1; }
	if grep -E '^(ERROR|Warning): \[SDC-' $$(MASK_DIR)/$(1)/synth/synth.log; then rm -f $$@; exit 1; fi
	grep -E 'FLOW-040' $$(MASK_DIR)/$(1)/synth/synth.log
endef
$(foreach fault,$(MASK_FAULTS),$(eval $(call mask_fault_netlist,$(fault))))

# the check must fail each faulted netlist on A_WEN, A_ADDR and A_DIN of both macros, for the fault's own reason
mask-write-negative: $(foreach fault,$(MASK_FAULTS),$(MASK_DIR)/$(fault)/synth/$(TOP).v)
	@for fault in $(MASK_FAULTS); do \
		log=$(MASK_DIR)/$$fault/negative.log; \
		case $$fault in async) pattern='$(MASK_FAULT_PATTERN_async)';; *) pattern='$(MASK_FAULT_PATTERN_one_stage)';; esac; \
		if $(MASK_CHECK) --netlist $(MASK_DIR)/$$fault/synth/$(TOP).v > $$log 2>&1; then \
			cat $$log; echo "MASK WRITE FAIL the check passed mask_write_$$fault"; exit 1; fi; \
		grep -E '(FAIL|MASK WRITE)' $$log | cut -c1-240; \
		for lane in 0 1; do for group in A_WEN A_ADDR A_DIN; do \
			grep -qE "^g_lane\[$$lane\]\.u_lane\.u_mask\.u_macro $$group $$pattern" $$log \
				|| { echo "MASK WRITE FAIL lane $$lane $$group did not fail mask_write_$$fault for its own reason"; exit 1; }; \
		done; done; \
		grep -q '^MASK WRITE FAIL' $$log || { echo "MASK WRITE FAIL no verdict line in the mask_write_$$fault run"; exit 1; }; \
		echo "mask-write-negative: mask_write_$$fault failed as it must"; \
	done
