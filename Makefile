TOP := cov_raster
BUILD ?= build
PYTHON ?= python3
NPROC ?= 8
SIGNOFF_CORES ?= 4

RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all ci model-test cases function-check early-check signoff clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/check.mk
include tools/handoff.mk

# reference model self-test; it also holds tests/cases to a fresh run of the generator
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# bench, coverage and mutants on the RTL, judged by the sign-off command
function-check:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/function

# constraints and taps on the placed layout, in every mode and corner
early-check: $(PNR_RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(PNR_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
		--out $(BUILD)/signoff/early

# what every landing must pass
ci: model-test function-check place place-check check-floorplan place-netlist early-check
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(PNR_RESULTS)/3_place.v EQ_REMOVE_PORTS=scan_out

# the whole sign-off from a clean checkout, then the project's own checks; an own check may fail only
# where signoff/pending lists its name
FINAL_NETLIST ?= $(BUILD)/pnr/final/$(TOP).v
OWN_CHECKS := xcheck check-floorplan check-spares scan-sim em-check

signoff: final
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(TOP) || status=1; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) SIGNOFF_RUN=$(BUILD)/signoff/$(TOP); then \
			echo "PASS  $$check"; \
		elif grep -q "^$$check " signoff/pending 2>/dev/null; then \
			echo "OPEN  $$check, listed in signoff/pending"; \
		else \
			echo "FAIL  $$check"; status=1; \
		fi; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
