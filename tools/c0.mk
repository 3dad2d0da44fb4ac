# C0_LEVEL names the stepping that these rules build; tools/d0.mk runs them again with D0's settings
C0_LEVEL := c0
C0_DIR := $(BUILD)/$(C0_LEVEL)
C0_SRC := $(C0_DIR)/src
C0_PERIOD := 6.25
C0_RTL_FILES = $(addprefix $(C0_SRC)/,$(RTL_FILES))
C0_PATCHES := $(wildcard c0/rtl.patch)
C0_CONFIG := c0/config.mk
C0_CONFIG_SOURCES := c0/config.mk flow/layer_rc.tcl
C0_PLACE_EXTRA := flow/reset_tree.tcl c0/place_hooks.tcl
C0_ROUTE_EXTRA :=
C0_EXACT_FAULTS := c0_flag_late c0_flag_drop c0_flag_clear c0_counter_six
C0_FLOORPLAN_INPUTS := doc/pins.csv tools/c0.mk
C0_BENCH := $(C0_SRC)/tb/$(TOP)_tb.sv

.PHONY: c0-src c0-sim c0-exact

# B0's patched sources with C0's own changes applied, in a copy
c0-src: $(C0_SRC)/.patched

SOURCES_$(C0_LEVEL)_src = $(C0_PATCHES)
$(C0_SRC)/.patched: $(B0_SRC)/.patched $(call content,$(C0_LEVEL)_src)
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r $(B0_SRC)/rtl $(B0_SRC)/tb $(B0_SRC)/formal $(C0_SRC)/
	for patch in $(C0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(C0_SRC) < $$patch || exit 1; done
	touch $@

# the locked bench on C0's RTL, at C0's period
c0-sim: $(C0_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_RTL="$(C0_RTL_FILES)" SIM_TB="$(C0_BENCH)" SIM_DIR=$(C0_DIR)/sim \
		SIM_PERIOD=$(C0_PERIOD)

# synthesis of C0's RTL at C0's period
c0-synth: $(C0_DIR)/synth/$(TOP).v

SOURCES_$(C0_LEVEL)_synth = tools/synth.tcl $(SDC_FILE)
$(C0_DIR)/synth/$(TOP).v: $(C0_SRC)/.patched $(call content,$(C0_LEVEL)_synth)
	mkdir -p $(C0_DIR)/synth
	rm -rf $@ $(C0_DIR)/synth/stages
	CORE_PERIOD=$(C0_PERIOD) MODE=func gatesyn tools/synth.tcl $(TOP) $(C0_DIR)/synth $(SDC_FILE) "$(TILE_ROWS)" $(C0_RTL_FILES) \
		> $(C0_DIR)/synth/synth.log 2>&1 || { rm -f $@; tail -20 $(C0_DIR)/synth/synth.log; exit 1; }
	if grep -E '^(ERROR|Warning): \[SDC-' $(C0_DIR)/synth/synth.log; then rm -f $@; exit 1; fi
	grep -E 'FLOW-040' $(C0_DIR)/synth/synth.log
	cat $(C0_DIR)/synth/$(TOP).counts.rpt

# C0's layout: A0's flow and stage rules in a folder of its own, with C0's period, settings and A0's pins
C0_FLOORPLAN_ARGS ?=
C0_PNR_DIR := $(C0_DIR)/pnr
C0_RESULTS := $(C0_PNR_DIR)/results/ihp-sg13g2/$(TOP)/base
C0_PNR_VARS = PNR_DIR=$(C0_PNR_DIR) PNR_NETLIST=$(C0_DIR)/synth/$(TOP).v CORE_PERIOD=$(C0_PERIOD) \
	PNR_CONFIG=$(C0_CONFIG) PNR_EXTRA_SOURCES="$(C0_CONFIG_SOURCES)" FLOORPLAN_INPUTS="$(C0_FLOORPLAN_INPUTS)" \
	FLOORPLAN_ARGS="--pins doc/pins.csv --port-fences --open-channels --planned-target $(C0_FLOORPLAN_ARGS)" \
	PNR_ROUTE_EXTRA="$(C0_ROUTE_EXTRA)" PNR_PLACE_EXTRA="$(C0_PLACE_EXTRA)" SPARE_CHECK_ARGS=--saturation-loaded

.PHONY: c0-floorplan c0-place c0-place-check c0-cts c0-grt c0-grt-overflow c0-route c0-final c0-clock-report
C0_CLOCK_STAGE ?= 6_final

c0-floorplan c0-place c0-cts c0-grt c0-grt-overflow c0-route c0-final: c0-%: $(C0_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory $* $(C0_PNR_VARS)

c0-place-check:
	$(MAKE) --no-print-directory place-check place-netlist check-floorplan check-spares $(C0_PNR_VARS)

# the lead window of C0: hold into the macros below, setup into their pins above
c0-clock-report:
	$(MAKE) --no-print-directory clock-report $(C0_PNR_VARS) CLOCK_STAGE=$(C0_CLOCK_STAGE) MAX_LEAD_SLOW=1.15

# status bit 8 of every status beat against the read that the counter macros' pins fix, on C0's RTL
C0_EXACT_BENCH := $(C0_SRC)/tb/$(TOP)_tb.sv $(C0_SRC)/tb/$(TOP)_tb_probes.sv

c0-exact: $(C0_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_RTL="$(C0_RTL_FILES)" SIM_TB="$(C0_EXACT_BENCH)" SIM_DIR=$(C0_DIR)/exact \
		SIM_PLUSARGS=+exact SIM_PERIOD=$(C0_PERIOD)
	@grep '^status bit 8 exact' $(call EXACT_LOG,$(C0_DIR)/exact)
	@$(call EXACT_SEEN,$(call EXACT_LOG,$(C0_DIR)/exact)) \
		|| { echo "EXACT FAIL the saturation run checked no saturating update"; exit 1; }

# B0's four faults, written for C0's RTL, each with B0's message
c0-exact-negative: $(C0_SRC)/.patched
	$(MAKE) --no-print-directory b0-exact-negative EXACT_SRC=$(C0_SRC) EXACT_NEGATIVE=$(C0_DIR)/exact_negative \
		EXACT_FAULTS="$(C0_EXACT_FAULTS)" SIM_PERIOD=$(C0_PERIOD)

# A0's own checks on C0's final layout and RTL, and C0's exact check
C0_FINAL = $(C0_PNR_DIR)/final
C0_OWN_CHECKS := xcheck check-floorplan check-spares scan-sim em-check c0-clock-report antenna-strict c0-exact \
	mask-write-check c0-bist-edges reset-window
C0_CHECK_VARS = $(C0_PNR_VARS) SIM_RTL="$(C0_RTL_FILES)" SIM_TB="$(C0_BENCH)" SIM_DIR=$(C0_DIR)/sim \
	SIM_PERIOD=$(C0_PERIOD) NETLIST=$(C0_FINAL)/$(TOP).v SCAN_DIR=$(C0_DIR)/scan_shift EM_DEF=$(C0_FINAL)/$(TOP).def \
	ANTENNA_GDS=$(C0_FINAL)/$(TOP).gds SIGNOFF_RUN=$(BUILD)/signoff/$(TOP)_$(C0_LEVEL) CHECK_DIR=$(C0_DIR)/checks

.PHONY: c0-exact-negative c0-signoff c0-image

c0-signoff: c0-final c0-synth
	status=0; \
	signoff run signoff/$(TOP)_$(C0_LEVEL).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP)_$(C0_LEVEL) || status=1; \
	$(call own_checks,$(C0_OWN_CHECKS),$(C0_CHECK_VARS),$(C0_LEVEL)-); \
	exit $$status

# C0's views as A0's, from C0's layout and its own sign-off run, and its abstract against A0's, which the
# chip's floorplan already holds
C0_HANDOFF_DIR = $(BUILD)/handoff_$(C0_LEVEL)
C0_HANDOFF_SIGNOFF = $(BUILD)/signoff/$(TOP)_$(C0_LEVEL)
C0_DROP_IN = taskset -c $(PNR_CPUS) $(PYTHON) scripts/compare_abstract.py $(1) --reference $(C0_HANDOFF_DIR)/work/a0.lef

.PHONY: c0-handoff c0-handoff-negative

c0-handoff:
	@test -s $(PNR_RESULTS)/6_final.odb || { echo "HANDOFF FAIL A0's $(PNR_RESULTS)/6_final.odb not found; run make final first"; exit 1; }
	$(MAKE) --no-print-directory handoff $(C0_PNR_VARS) HANDOFF_DIR=$(C0_HANDOFF_DIR) HANDOFF_SIGNOFF=$(C0_HANDOFF_SIGNOFF)
	VIEW=abstract ODB_FILE=$(PNR_RESULTS)/6_final.odb OUT_FILE=$(C0_HANDOFF_DIR)/work/a0.lef \
		$(LAYPNR_RUN) flow/write_views.tcl > $(C0_HANDOFF_DIR)/work/abstract_a0.log 2>&1 \
		|| { tail -20 $(C0_HANDOFF_DIR)/work/abstract_a0.log; echo "HANDOFF FAIL abstract_a0"; exit 1; }
	$(call C0_DROP_IN,$(C0_HANDOFF_DIR)/$(TOP).lef)

# A0's negatives on C0's views, then the drop-in comparison on an abstract with one pin moved by a track
c0-handoff-negative:
	$(MAKE) --no-print-directory handoff-negative $(C0_PNR_VARS) HANDOFF_DIR=$(C0_HANDOFF_DIR) HANDOFF_SIGNOFF=$(C0_HANDOFF_SIGNOFF)
	sed '/^  PIN edge_tvalid$$/,/^  END edge_tvalid$$/s/^\( *RECT  0 \)674 0.72 674.2 ;/\1674.42 0.72 674.62 ;/' \
		$(C0_HANDOFF_DIR)/$(TOP).lef > $(C0_HANDOFF_DIR)/work/negative/lef_moved.lef
	! cmp -s $(C0_HANDOFF_DIR)/$(TOP).lef $(C0_HANDOFF_DIR)/work/negative/lef_moved.lef
	@log=$(C0_HANDOFF_DIR)/work/negative/lef_moved.log; \
	if $(call C0_DROP_IN,$(C0_HANDOFF_DIR)/work/negative/lef_moved.lef) > $$log 2>&1; then \
		echo "HANDOFF FAIL the drop-in comparison passed an abstract with a moved pin"; exit 1; fi; \
	grep -qF "pin edge_tvalid: shapes" $$log || { echo "HANDOFF FAIL lef_moved failed for another reason:"; tail -3 $$log; exit 1; }; \
	echo "lef_moved: failed as it must, $$(head -1 $$log)"

# what every landing runs on C0: the locked bench on C0's RTL, the flow through global placement with its own
# checks, the early sign-off and the equivalence of the placed netlist with C0's RTL
.PHONY: c0-ci

c0-ci: $(C0_SRC)/.patched $(C0_DIR)/synth/$(TOP).v
	signoff run signoff/$(TOP)_$(C0_LEVEL).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(C0_LEVEL)_function
	$(MAKE) --no-print-directory c0-place c0-place-check
	signoff run signoff/$(TOP)_$(C0_LEVEL).toml --early $(C0_RESULTS)/3_place.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(C0_LEVEL)_early
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(C0_RESULTS)/3_place.v EQ_REMOVE_PORTS=scan_out \
		EQ_RTL="$(C0_RTL_FILES)" EQ_STAGES=$(C0_DIR)/synth/stages EQ_DIR=$(realpath $(BUILD))/$(C0_LEVEL)/eqcheck

# C0's routed picture at 5 um a pixel, for doc/c0.rst
c0-image: $(C0_FINAL)/$(TOP).gds
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5.0 DEF_FILE=$(C0_FINAL)/$(TOP).def IMAGE_FILE=$(C0_DIR)/$(C0_LEVEL)_layout.png \
		LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)" \
		taskset -c $(PNR_CPUS) openroad -exit -no_init flow/save_image.tcl > $(C0_DIR)/$(C0_LEVEL)_image.log 2>&1
	cp $(C0_DIR)/$(C0_LEVEL)_layout.png doc/$(C0_LEVEL)_layout.png
	ls -l doc/$(C0_LEVEL)_layout.png

# the miters of C0's surviving mutants against C0's RTL: the channel's sweep-write copy, and A0's miter of the
# sequencer's bank_ready mutant on C0's sources; a task that must fail is marked so in its .sby file
.PHONY: c0-mutant-proofs

c0-mutant-proofs: $(C0_SRC)/.patched
	rm -rf $(C0_DIR)/formal/mutant_102_c0 $(C0_DIR)/formal/mutant_102_c0_* $(C0_DIR)/formal/mutant_106 \
		$(C0_DIR)/formal/mutant_106_*
	mkdir -p $(C0_DIR)/formal
	cd $(C0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(C0_DIR))/formal/mutant_102_c0 formal/mutant_102_c0.sby
	cd $(C0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(C0_DIR))/formal/mutant_106 formal/mutant_106.sby

# the extra bench on two RTL faults that the locked bench passes: each must fail its run with its own message,
# and the same runs must pass on C0's RTL
C0_BYPASS_NEGATIVE = $(C0_DIR)/bypass_negative
C0_BYPASS_FAULTS = c0_step_bit3:seed=1 c0_head_kind:gaps,seed=2
C0_BYPASS_SIM = $(MAKE) --no-print-directory sim SIM_TOP=c0_bypass_tb SIM_TB=tests/c0_bypass_tb.sv SIM_PERIOD=$(C0_PERIOD)

.PHONY: c0-bypass-negative

c0-bypass-negative: $(C0_SRC)/.patched
	rm -rf $(C0_BYPASS_NEGATIVE)
	$(C0_BYPASS_SIM) SIM_RTL="$(C0_RTL_FILES)" SIM_DIR=$(C0_BYPASS_NEGATIVE)/c0 \
		SIM_RUNS="$(foreach item,$(C0_BYPASS_FAULTS),$(lastword $(subst :, ,$(item))))"
	@for item in $(C0_BYPASS_FAULTS); do \
		fault=$${item%%:*}; run=$${item#*:}; dir=$(C0_BYPASS_NEGATIVE)/$$fault; \
		mkdir -p $$dir; cp -r $(C0_SRC) $$dir/src; \
		patch -s -p1 --no-backup-if-mismatch -d $$dir/src < tests/faults/$$fault.patch || exit 1; \
		if $(C0_BYPASS_SIM) SIM_RTL="$(addprefix $$dir/src/,$(RTL_FILES))" SIM_DIR=$$dir/sim SIM_RUNS=$$run \
			> $$dir/sim.log 2>&1; then echo "BYPASS FAIL the extra bench passed $$fault"; exit 1; fi; \
		grep -qF "$$(cat tests/faults/$$fault.expected)" $$dir/sim/verilator/runs/$$run.log \
			|| { echo "BYPASS FAIL $$fault failed for another reason:"; grep -m1 'BENCH FAIL' $$dir/sim/verilator/runs/$$run.log; exit 1; }; \
		echo "$$fault: failed as it must, $$(cat tests/faults/$$fault.expected)"; \
	done
