SIM_DIR := $(BUILD)/sim
SIM_TOP := $(TOP)_tb
SIM_TB := tb/$(TOP)_tb.sv
SIM_PERIOD ?= 7.518
SIM_CPUS ?= 0-2
SIM_RUNS ?= test=workload test=fill_rules test=left_cover test=saturation test=hazard \
	test=backpressure,seed=3 test=status_order test=mask_writes test=overflow test=reset test=bist test=review
XCHECK_RUN ?= test=xcheck
SIM_PLUSARGS ?=

KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# Verilator takes the first of two modules of one name, so the project's model of the spare flop goes first
VERILATOR_MODELS := tb/models/sg13g2_sdfrbpq_1.v
SIM_RTL ?= $(RTL_FILES)
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_TB)

VERILATOR_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)
POPPY_FLAGS := -DFUNCTIONAL --timescale 1ns/1ps --top $(SIM_TOP) --threads 1 --build-threads 3 \
	--cache $(abspath $(SIM_DIR))/poppy-cache

.PHONY: sim sim-poppy xcheck

$(VERILATOR_BIN): $(VERILATOR_MODELS) $(SIM_SOURCES) rtl/files.f
	@test -d $(KIT_MODELS) || { echo "PDK models not found under $(KIT_MODELS)"; exit 1; }
	mkdir -p $(SIM_DIR)/verilator
	taskset -c $(SIM_CPUS) verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--timescale 1ns/1ps --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o V$(SIM_TOP) \
		$(VERILATOR_MODELS) $(SIM_SOURCES) > $(SIM_DIR)/verilator/build.log 2>&1 || { tail -30 $(SIM_DIR)/verilator/build.log; exit 1; }

$(SIM_DIR)/sources.f: $(SIM_SOURCES) rtl/files.f
	mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $@

# a run passes only when its last line of its own is BENCH PASS and the log has no failure;
# the lines the simulator adds after $finish begin with "- "
define sim_verdict
	last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|ERROR' $$log; then \
		verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	printf '%-26s %-4s %6.1f s  %s\n' $$run $$verdict $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $$log)" \
		| tee -a $$summary
endef

sim: $(VERILATOR_BIN)
	@mkdir -p $(SIM_DIR)/verilator/runs; summary=$(SIM_DIR)/verilator/summary.txt; : > $$summary; \
	failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/verilator/runs/$$run.log; start=$$(date +%s.%N); \
		taskset -c $(SIM_CPUS) $(VERILATOR_BIN) $$(echo +$$run | sed 's/,/ +/g') $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) \
			> $$log 2>&1; code=$$?; end=$$(date +%s.%N); \
		$(sim_verdict); \
	done; \
	printf 'total %.1f s, %d failed\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed | tee -a $$summary; \
	grep -h '^FIGURE' $(SIM_DIR)/verilator/runs/test=workload.log; \
	test $$failed -eq 0

sim-poppy: $(SIM_DIR)/sources.f
	@mkdir -p $(SIM_DIR)/poppy/runs; summary=$(SIM_DIR)/poppy/summary.txt; : > $$summary; failed=0; \
	for run in $(SIM_RUNS); do \
		log=$(SIM_DIR)/poppy/runs/$$run.log; start=$$(date +%s.%N); \
		taskset -c $(SIM_CPUS) poppy sim -f $(SIM_DIR)/sources.f $(POPPY_FLAGS) \
			$$(echo +$$run | sed 's/,/ +/g') $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; end=$$(date +%s.%N); \
		$(sim_verdict); \
	done; \
	test $$failed -eq 0

# four states from power-up; the bench fails on an unknown control output once reset has acted
xcheck: $(SIM_DIR)/sources.f
	@mkdir -p $(SIM_DIR)/xcheck; summary=$(SIM_DIR)/xcheck/summary.txt; : > $$summary; failed=0; \
	run=$(XCHECK_RUN); log=$(SIM_DIR)/xcheck/$$run.log; start=$$(date +%s.%N); \
	taskset -c $(SIM_CPUS) poppy sim -f $(SIM_DIR)/sources.f $(POPPY_FLAGS) \
		$$(echo +$$run | sed 's/,/ +/g') $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; end=$$(date +%s.%N); \
	$(sim_verdict); \
	test $$failed -eq 0
