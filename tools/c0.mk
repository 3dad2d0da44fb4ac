C0_DIR := $(BUILD)/c0
C0_SRC := $(C0_DIR)/src
C0_PERIOD := 6.25
C0_RTL_FILES = $(addprefix $(C0_SRC)/,$(RTL_FILES))
C0_PATCHES := $(wildcard c0/rtl.patch)
C0_BENCH := $(C0_SRC)/tb/$(TOP)_tb.sv

.PHONY: c0-src c0-sim c0-exact

# B0's patched sources with C0's own changes applied, in a copy
c0-src: $(C0_SRC)/.patched

SOURCES_c0_src = $(C0_PATCHES)
$(C0_SRC)/.patched: $(B0_SRC)/.patched $(call content,c0_src)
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

SOURCES_c0_synth = tools/synth.tcl $(SDC_FILE)
$(C0_DIR)/synth/$(TOP).v: $(C0_SRC)/.patched $(call content,c0_synth)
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
	PNR_CONFIG=c0/config.mk PNR_EXTRA_SOURCES=c0/config.mk FLOORPLAN_INPUTS="doc/pins.csv tools/c0.mk" \
	FLOORPLAN_ARGS="--pins doc/pins.csv --port-fences --open-channels $(C0_FLOORPLAN_ARGS)" \
	PNR_ROUTE_EXTRA="flow/timing_eco.tcl c0/route_hooks.tcl"

.PHONY: c0-floorplan c0-place c0-place-check c0-cts c0-grt c0-route c0-final c0-clock-report
C0_CLOCK_STAGE ?= 6_final

c0-floorplan c0-place c0-cts c0-grt c0-route c0-final: c0-%: $(C0_DIR)/synth/$(TOP).v
	$(MAKE) --no-print-directory $* $(C0_PNR_VARS)

c0-place-check:
	$(MAKE) --no-print-directory place-check place-netlist check-floorplan check-spares $(C0_PNR_VARS)

# the lead window of C0: hold into the macros below, setup into their pins above
c0-clock-report:
	$(MAKE) --no-print-directory clock-report $(C0_PNR_VARS) CLOCK_STAGE=$(C0_CLOCK_STAGE) MAX_LEAD_SLOW=1.15
