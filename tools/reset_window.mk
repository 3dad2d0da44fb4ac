RESET_WINDOW_DIR := $(BUILD)/reset_window
RESET_WINDOW_CPUS ?= 4-7
RESET_WINDOW_THREADS ?= 4
RESET_WINDOW_MODELS ?= tests/models
RESET_WINDOW_PERIOD ?= $(SIM_PERIOD)
RESET_WINDOW_LAST_EDGE ?= 15
RESET_WINDOW_SEEDS ?= 10
# +window_cells lists every cell whose input differs between before and after the reset at the window edge
RESET_WINDOW_PLUSARGS ?=
# one folder per netlist, named after its path, so that the steppings' own checks can run side by side
RESET_WINDOW_NAME ?= $(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
RESET_WINDOW_RUN = $(RESET_WINDOW_DIR)/$(RESET_WINDOW_NAME)
RESET_WINDOW_KIT_CELLS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# the kit's file defines every cell, so the simulation takes a copy of it without the cells that have an
# instrumented model, written by the preparation script into the run folder
RESET_WINDOW_SOURCES = -f $(RESET_WINDOW_RUN)/cells.f $(filter-out $(RESET_WINDOW_KIT_CELLS),$(SIM_MODELS)) \
	$(NETLIST) tests/reset_window_tb.sv +incdir+$(RESET_WINDOW_RUN)
RESET_WINDOW_POPPY = -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top reset_window_tb \
	--threads $(RESET_WINDOW_THREADS) --build-threads $(RESET_WINDOW_THREADS) --cache $(abspath $(RESET_WINDOW_DIR))/poppy-cache \
	+period_ns=$(RESET_WINDOW_PERIOD) +window_last=$(RESET_WINDOW_LAST_EDGE) +seeds=$(RESET_WINDOW_SEEDS) $(RESET_WINDOW_PLUSARGS)
RESET_WINDOW_LOG = $(RESET_WINDOW_RUN)/sim.log
RESET_WINDOW_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: reset-window reset-window-fails reset-window-missing-model reset-window-negative

# rst_n asserted in the setup window of every edge from the one that takes a mask-table write record until well
# after both writes of two records reach the macros, each sequential cell of NETLIST taking its input from before
# or after the reset; a run passes only on exit 0 with RESET WINDOW PASS as its last line of its own
reset-window:
	@test -f "$(NETLIST)" || { echo "RESET WINDOW FAIL netlist $(NETLIST) not found"; exit 1; }
	@test -d $(KIT_MODELS) || { echo "RESET WINDOW FAIL PDK models not found under $(KIT_MODELS)"; exit 1; }
	@mkdir -p $(RESET_WINDOW_RUN)
	@rm -f $(RESET_WINDOW_RUN)/cells.f $(RESET_WINDOW_RUN)/kit_cells.v $(RESET_WINDOW_RUN)/reset_window_probes.svh \
		$(RESET_WINDOW_LOG)
	taskset -c $(RESET_WINDOW_CPUS) $(PYTHON) scripts/reset_window.py --netlist $(NETLIST) --liberty $(SYNTH_LIBERTY) \
		--models $(RESET_WINDOW_MODELS) --kit-cells $(RESET_WINDOW_KIT_CELLS) --out $(RESET_WINDOW_RUN)
	@start=$$(date +%s.%N); \
	taskset -c $(RESET_WINDOW_CPUS) poppy sim $(RESET_WINDOW_SOURCES) $(RESET_WINDOW_POPPY) > $(RESET_WINDOW_LOG) 2>&1; \
	code=$$?; \
	printf 'simulation %.1f s, exit %d\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$code; \
	grep -v '^- ' $(RESET_WINDOW_LOG) | grep -vE '^(scenario|RESET WINDOW FAIL edge=)' | head -40; \
	grep '^RESET WINDOW FAIL edge=' $(RESET_WINDOW_LOG) | head -40; \
	last=$$(grep -v '^- ' $(RESET_WINDOW_LOG) | tail -1); \
	test $$code -eq 0 && [ "$$last" = "RESET WINDOW PASS" ] \
		&& ! grep -qE 'RESET WINDOW FAIL|%Error|ERROR|error:|declared twice' $(RESET_WINDOW_LOG)

# NETLIST must fail the check on at least one word that neither record addressed, after every scenario ran
RESET_WINDOW_ADDRESSED := 59|5a

reset-window-fails:
	@log=$(RESET_WINDOW_DIR)/$(RESET_WINDOW_NAME).log; mkdir -p $(RESET_WINDOW_DIR); \
	if $(RESET_WINDOW_MAKE) reset-window > $$log 2>&1; then \
		cat $$log; echo "RESET WINDOW FAIL the check passed $(NETLIST)"; exit 1; fi; \
	grep -qE '^RESET WINDOW [0-9]+ scenarios run' $(RESET_WINDOW_LOG) \
		|| { tail -20 $$log; echo "RESET WINDOW FAIL the check on $(NETLIST) did not run every scenario"; exit 1; }; \
	if grep -qE '%Error|ERROR|error:' $(RESET_WINDOW_LOG); then \
		grep -m3 -E '%Error|ERROR|error:' $(RESET_WINDOW_LOG); echo "RESET WINDOW FAIL simulator errors"; exit 1; fi; \
	others=$$(grep -E '^RESET WINDOW FAIL edge=' $(RESET_WINDOW_LOG) | grep -vE ' word=($(RESET_WINDOW_ADDRESSED)) ' | wc -l); \
	test $$others -gt 0 || { grep '^RESET WINDOW FAIL' $(RESET_WINDOW_LOG) | head; \
		echo "RESET WINDOW FAIL no failure on $(NETLIST) names a word that no record addressed"; exit 1; }; \
	grep -E '^RESET WINDOW [0-9]+ scenarios run' $(RESET_WINDOW_LOG); \
	grep -E '^RESET WINDOW FAIL edge=' $(RESET_WINDOW_LOG) | grep -vE ' word=($(RESET_WINDOW_ADDRESSED)) ' | head -8; \
	echo "reset-window-fails: $(NETLIST) failed as it must, $$others failures on words that no record addressed"

# a netlist whose sequential cell has no instrumented model must fail before any simulation
RESET_WINDOW_DROPPED ?= sg13g2_dfrbpq_1

reset-window-missing-model:
	@models=$(RESET_WINDOW_DIR)/missing_model/models; log=$(RESET_WINDOW_DIR)/missing_model.log; \
	rm -rf $$models; mkdir -p $$models; cp $(RESET_WINDOW_MODELS)/* $$models/; rm $$models/$(RESET_WINDOW_DROPPED).v; \
	if $(RESET_WINDOW_MAKE) reset-window RESET_WINDOW_MODELS=$$models RESET_WINDOW_NAME=missing_model \
		> $$log 2>&1; then cat $$log; echo "RESET WINDOW FAIL the check passed without $(RESET_WINDOW_DROPPED)"; exit 1; fi; \
	grep -q "^RESET WINDOW FAIL no instrumented model of $(RESET_WINDOW_DROPPED)," $$log \
		|| { tail -5 $$log; echo "RESET WINDOW FAIL the check failed for another reason"; exit 1; }; \
	test ! -f $(RESET_WINDOW_DIR)/missing_model/sim.log \
		|| { echo "RESET WINDOW FAIL the simulation ran without $(RESET_WINDOW_DROPPED)"; exit 1; }; \
	echo "reset-window-missing-model: $$(grep -m1 '^RESET WINDOW FAIL no instrumented model' $$log)"

# A0 with the walker's single write register stage, as before the mend
RESET_WINDOW_FAULT := tests/faults/mask_write_one_stage.patch
RESET_WINDOW_NEGATIVE := $(RESET_WINDOW_DIR)/negative
RESET_WINDOW_NEGATIVE_SOURCES = $(RESET_WINDOW_FAULT) tools/synth.tcl $(SDC_FILE) rtl/files.f $(RTL_FILES)

# the content stamp of the faulted synthesis, kept in the check's own build folder
$(RESET_WINDOW_NEGATIVE)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RESET_WINDOW_NEGATIVE_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESET_WINDOW_NEGATIVE)/synth/$(TOP).v: $(RESET_WINDOW_NEGATIVE)/sources.sha256
	rm -rf $(RESET_WINDOW_NEGATIVE)/src $(RESET_WINDOW_NEGATIVE)/synth
	mkdir -p $(RESET_WINDOW_NEGATIVE)/src $(RESET_WINDOW_NEGATIVE)/synth
	cp -r rtl $(RESET_WINDOW_NEGATIVE)/src/
	patch -s -p1 --no-backup-if-mismatch -d $(RESET_WINDOW_NEGATIVE)/src < $(RESET_WINDOW_FAULT)
	MODE=func taskset -c $(RESET_WINDOW_CPUS) gatesyn tools/synth.tcl $(TOP) $(RESET_WINDOW_NEGATIVE)/synth $(SDC_FILE) \
		"$(TILE_ROWS)" $(addprefix $(RESET_WINDOW_NEGATIVE)/src/,$(RTL_FILES)) > $(RESET_WINDOW_NEGATIVE)/synth/synth.log 2>&1 \
		|| { rm -f $@; tail -20 $(RESET_WINDOW_NEGATIVE)/synth/synth.log; exit 1; }
	if grep -E '^(ERROR|Warning): \[SDC-' $(RESET_WINDOW_NEGATIVE)/synth/synth.log; then rm -f $@; exit 1; fi
	grep -E 'FLOW-040' $(RESET_WINDOW_NEGATIVE)/synth/synth.log

reset-window-negative:
	@test -f $(RESET_WINDOW_FAULT) || { echo "RESET WINDOW FAIL $(RESET_WINDOW_FAULT) not found"; exit 1; }
	@$(RESET_WINDOW_MAKE) $(RESET_WINDOW_NEGATIVE)/synth/$(TOP).v
	@$(RESET_WINDOW_MAKE) reset-window-missing-model NETLIST=$(RESET_WINDOW_NEGATIVE)/synth/$(TOP).v
	@$(RESET_WINDOW_MAKE) reset-window-fails NETLIST=$(RESET_WINDOW_NEGATIVE)/synth/$(TOP).v \
		RESET_WINDOW_NAME=negative
