TOP := cov_raster
BUILD ?= build
PYTHON ?= python3
NPROC ?= 8
SIGNOFF_CORES ?= 4
# sign-offs that run at once in make signoff and make release-verdict. At four cores each run's main process holds
# about 5.5 GB and each of its tools up to 3.8 GB: four runs at once outgrew the machine's 47 GB and lost one to the
# out-of-memory killer; four runs of two cores each ran for hours, since at two cores the sign-off ran the kit's
# extra rules as one deck on one core instead of in parts side by side (run record 24)
SIGNOFF_AT_ONCE ?= 2
# --record after a change that moves the main figures, so that runs/signoff.csv takes them
SIGNOFF_FLAGS ?=

RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all ci model-test cases formal mutant-proofs b0-mutant-proofs function-check early-check signoff release-verdict clean b0-exact b0-exact-negative

all: place

# stages depend on the contents of their sources, not on their dates, so that a build folder kept from an
# earlier checkout redoes only the stages whose sources changed
STAMPS = $(BUILD)/stamps
content = $(STAMPS)/$(1).sha256

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/check.mk
include tools/handoff.mk
include tools/eco.mk
include tools/c0.mk
include tools/d0.mk
include tools/bist_edges.mk
include tools/reset_window.mk

# reference model self-test; it also holds tests/cases to a fresh run of the generator
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# flow-control proofs of the ingress; a task that must fail is marked so in its .sby file
formal:
	rm -rf $(BUILD)/formal
	mkdir -p $(BUILD)/formal
	sby -f --prefix $(BUILD)/formal/ingress_flow formal/ingress_flow.sby

# miters of the surviving mutants against the design; a task that must fail is marked so in its .sby file
mutant-proofs:
	rm -rf $(BUILD)/formal/mutant_98 $(BUILD)/formal/mutant_98_* $(BUILD)/formal/mutant_29 $(BUILD)/formal/mutant_29_* \
		$(BUILD)/formal/mutant_106 $(BUILD)/formal/mutant_106_*
	mkdir -p $(BUILD)/formal
	sby -f -j 2 --sequential --prefix $(BUILD)/formal/mutant_98 formal/mutant_98.sby
	sby -f -j 2 --sequential --prefix $(BUILD)/formal/mutant_98_pulse formal/mutant_98_pulse.sby
	sby -f -j 2 --sequential --prefix $(BUILD)/formal/mutant_29 formal/mutant_29.sby
	sby -f -j 2 --sequential --prefix $(BUILD)/formal/mutant_106 formal/mutant_106.sby

b0-mutant-proofs: $(B0_SRC)/.patched
	rm -rf $(B0_DIR)/formal/mutant_10_b0 $(B0_DIR)/formal/mutant_10_b0_* $(B0_DIR)/formal/mutant_98_b0 \
		$(B0_DIR)/formal/mutant_98_b0_* $(B0_DIR)/formal/mutant_98_pulse_b0* $(B0_DIR)/formal/mutant_106 $(B0_DIR)/formal/mutant_106_*
	mkdir -p $(B0_DIR)/formal
	cd $(B0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(B0_DIR))/formal/mutant_10_b0 formal/mutant_10_b0.sby
	cd $(B0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(B0_DIR))/formal/mutant_98_b0 formal/mutant_98_b0.sby
	cd $(B0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(B0_DIR))/formal/mutant_98_pulse_b0 formal/mutant_98_pulse_b0.sby
	cd $(B0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(B0_DIR))/formal/mutant_106 formal/mutant_106.sby

# bench, coverage and mutants on the RTL, judged by the sign-off command
function-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function

# constraints and taps on the placed layout, in every mode and corner
early-check: $(PNR_RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/early

# what every landing must pass
ci: model-test formal function-check place place-check check-floorplan check-spares place-netlist early-check c0-ci d0-ci \
	mask-write-synth bist-edges
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(PNR_RESULTS)/3_place.v EQ_REMOVE_PORTS=scan_out
	$(MAKE) --no-print-directory reset-window NETLIST=$(SYNTH_DIR)/$(TOP).v

# the whole sign-off from a clean checkout, A0, its B0 metal change and the C0 stepping, each followed by the
# project's own checks; an own check may fail only where signoff/pending lists its name
FINAL_NETLIST ?= $(BUILD)/pnr/final/$(TOP).v
OWN_CHECKS := xcheck check-floorplan check-spares scan-sim em-check clock-report antenna-strict mask-write-check bist-edges-a0 \
	reset-window
B0_OWN_CHECKS := xcheck scan-sim em-check b0-clock-report antenna-strict b0-xor b0-equiv b0-exact mask-write-check \
	bist-edges-b0 reset-window
B0_BENCH := $(B0_SRC)/tb/$(TOP)_tb.sv $(B0_SRC)/tb/$(TOP)_tb_probes.sv
B0_CHECK_VARS := SIM_RTL="$(B0_RTL_FILES)" SIM_TB="$(B0_BENCH)" SIM_DIR=$(B0_DIR)/sim \
	NETLIST=$(B0_FINAL)/$(TOP).v SCAN_DIR=$(B0_DIR)/scan_shift EM_DEF=$(B0_FINAL)/$(TOP).def ANTENNA_GDS=$(B0_FINAL)/$(TOP).gds \
	SIGNOFF_RUN=$(BUILD)/signoff/$(TOP)_b0 CHECK_DIR=$(B0_DIR)/checks

# status bit 8 of every B0 status beat against the read that the counter macros' pins fix; the probes reach
# inside the block, so this runs apart from the sign-off's bench
EXACT_LOG = $(1)/verilator/runs/test=saturation.log
EXACT_SEEN = grep -qE '^status bit 8 exact: [0-9]+ counter updates, [1-9][0-9]* saturating' $(1) \
	&& grep -qE '^status bit 8 exact: [1-9][0-9]* status beats checked' $(1)

b0-exact: $(B0_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_RTL="$(B0_RTL_FILES)" SIM_TB="$(B0_BENCH)" SIM_DIR=$(B0_DIR)/exact \
		SIM_PLUSARGS=+exact
	@grep '^status bit 8 exact' $(call EXACT_LOG,$(B0_DIR)/exact)
	@$(call EXACT_SEEN,$(call EXACT_LOG,$(B0_DIR)/exact)) \
		|| { echo "EXACT FAIL the saturation run checked no saturating update"; exit 1; }

# each RTL fault of tests/faults must fail the exact check with its own message; the late flag must pass the
# saturation windows, and +exact without probes must fail
EXACT_SRC = $(B0_SRC)
EXACT_NEGATIVE = $(B0_DIR)/exact_negative
EXACT_FAULTS = b0_flag_late b0_flag_drop b0_flag_clear b0_counter_six
EXACT_COPY = $(addprefix $(EXACT_NEGATIVE)/$(1)/src/,$(RTL_FILES))

b0-exact-negative: $(B0_SRC)/.patched
	rm -rf $(EXACT_NEGATIVE)
	@for fault in $(EXACT_FAULTS); do \
		mkdir -p $(EXACT_NEGATIVE)/$$fault; cp -r $(EXACT_SRC) $(EXACT_NEGATIVE)/$$fault/src; \
		patch -s -p1 --no-backup-if-mismatch -d $(EXACT_NEGATIVE)/$$fault/src < tests/faults/$$fault.patch || exit 1; \
		if $(MAKE) --no-print-directory sim SIM_RTL="$(call EXACT_COPY,$$fault)" \
			SIM_TB="$(addprefix $(EXACT_NEGATIVE)/$$fault/src/tb/,$(TOP)_tb.sv $(TOP)_tb_probes.sv)" \
			SIM_DIR=$(EXACT_NEGATIVE)/$$fault/exact SIM_RUNS=test=saturation SIM_PLUSARGS=+exact \
			> $(EXACT_NEGATIVE)/$$fault/exact.log 2>&1; then \
			echo "EXACT FAIL the exact check passed $$fault"; exit 1; fi; \
		grep -qF "$$(cat tests/faults/$$fault.expected)" $(call EXACT_LOG,$(EXACT_NEGATIVE)/$$fault/exact) \
			|| { echo "EXACT FAIL $$fault failed for another reason:"; grep -m1 'BENCH FAIL' $(call EXACT_LOG,$(EXACT_NEGATIVE)/$$fault/exact); exit 1; }; \
		echo "$$fault: failed as it must, $$(cat tests/faults/$$fault.expected)"; \
	done
	$(MAKE) --no-print-directory sim SIM_RTL="$(call EXACT_COPY,$(firstword $(EXACT_FAULTS)))" \
		SIM_TB=$(EXACT_NEGATIVE)/$(firstword $(EXACT_FAULTS))/src/tb/$(TOP)_tb.sv \
		SIM_DIR=$(EXACT_NEGATIVE)/$(firstword $(EXACT_FAULTS))/windows SIM_RUNS=test=saturation
	@echo "$(firstword $(EXACT_FAULTS)): the saturation windows pass it"
	@if $(MAKE) --no-print-directory sim SIM_RTL="$(addprefix $(EXACT_SRC)/,$(RTL_FILES))" SIM_TB=$(EXACT_SRC)/tb/$(TOP)_tb.sv \
		SIM_DIR=$(EXACT_NEGATIVE)/unbound SIM_RUNS=test=saturation SIM_PLUSARGS=+exact > $(EXACT_NEGATIVE)/unbound.log 2>&1; then \
		echo "EXACT FAIL +exact passed with no probe bound"; exit 1; fi
	@grep -F 'asked for with +exact, but no probe is bound' $(call EXACT_LOG,$(EXACT_NEGATIVE)/unbound) \
		|| { echo "EXACT FAIL the unbound run failed for another reason"; exit 1; }

define own_checks
	for check in $(1); do \
		key=$(3)$$check; \
		case $$check in b0-*|d0-*) key=$$check;; c0-*) key=$(3)$${check#c0-};; esac; \
		if $(MAKE) --no-print-directory $$check $(2); then \
			echo "PASS  $$key"; \
		elif grep -q "^$$key " signoff/pending 2>/dev/null; then \
			echo "OPEN  $$key, listed in signoff/pending"; \
		else \
			echo "FAIL  $$key"; status=1; \
		fi; \
	done
endef

# one level's sign-off and then its own checks, each into a log of its own, with the verdict in LEVEL.status
define level_signoff
	@mkdir -p $(BUILD)/signoff; status=0; \
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 \
		|| status=1; \
	( $(call own_checks,$(2),$(3),$(4)); exit $$status ) > $(BUILD)/signoff/$(1).own.log 2>&1; \
	echo $$? > $(BUILD)/signoff/$(1).status
endef

.PHONY: signoff-a0 signoff-b0 signoff-c0 signoff-d0

signoff-a0:
	$(call level_signoff,$(TOP),$(OWN_CHECKS),NETLIST=$(FINAL_NETLIST) SIGNOFF_RUN=$(BUILD)/signoff/$(TOP) CLOCK_STAGE=6_final,)

signoff-b0:
	$(call level_signoff,$(TOP)_b0,$(B0_OWN_CHECKS),$(B0_CHECK_VARS),b0-)

signoff-c0:
	$(call level_signoff,$(TOP)_$(C0_LEVEL),$(C0_OWN_CHECKS),$(C0_CHECK_VARS),$(C0_LEVEL)-)

signoff-d0:
	$(MAKE) --no-print-directory signoff-c0 $(D0_VARS)

# the four steppings' sign-offs, SIGNOFF_AT_ONCE of them side by side
signoff: final b0-final b0-synth c0-final c0-synth d0-final d0-synth
	rm -f $(BUILD)/signoff/$(TOP).status $(BUILD)/signoff/$(TOP)_b0.status $(BUILD)/signoff/$(TOP)_c0.status \
		$(BUILD)/signoff/$(TOP)_d0.status
	$(MAKE) --no-print-directory -j $(SIGNOFF_AT_ONCE) signoff-a0 signoff-b0 signoff-c0 signoff-d0
	@status=0; \
	for level in $(TOP) $(TOP)_b0 $(TOP)_c0 $(TOP)_d0; do \
		grep -E '^SIGNOFF ' $(BUILD)/signoff/$$level.log || echo "SIGNOFF verdict missing for $$level"; \
		grep -E '^(PASS|OPEN|FAIL)  ' $(BUILD)/signoff/$$level.own.log; \
		test "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 || status=1; \
	done; \
	exit $$status

# the sign-off's release bars on every stepping's layout: nothing may be open; SIGNOFF_AT_ONCE run side by side
RELEASE_LEVELS := a0:$(TOP) b0:$(TOP)_b0 c0:$(TOP)_c0 d0:$(TOP)_d0
.PHONY: $(foreach level,$(RELEASE_LEVELS),release-verdict-$(firstword $(subst :, ,$(level))))

$(foreach level,$(RELEASE_LEVELS),release-verdict-$(firstword $(subst :, ,$(level)))): release-verdict-%:
	signoff run signoff/$(patsubst $*:%,%,$(filter $*:%,$(RELEASE_LEVELS))).toml --release -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/release_$* > $(BUILD)/signoff/release_$*.log 2>&1; status=$$?; \
		grep -E '^SIGNOFF ' $(BUILD)/signoff/release_$*.log || echo "SIGNOFF verdict missing for $*"; exit $$status

release-verdict: final b0-final b0-synth c0-final c0-synth d0-final d0-synth
	@mkdir -p $(BUILD)/signoff
	$(MAKE) --no-print-directory -j $(SIGNOFF_AT_ONCE) \
		$(foreach level,$(RELEASE_LEVELS),release-verdict-$(firstword $(subst :, ,$(level))))

clean:
	rm -rf $(BUILD)/*
