# D0: C0's rules of tools/c0.mk, run again with D0's settings. D0's sources are C0's with d0/rtl.patch applied
# on top, in a copy of their own.
D0_DIR := $(BUILD)/d0
D0_SRC := $(D0_DIR)/src
D0_RTL_FILES = $(addprefix $(D0_SRC)/,$(RTL_FILES))
D0_VARS = C0_LEVEL=d0 C0_PATCHES="c0/rtl.patch $(wildcard d0/rtl.patch)" C0_CONFIG=d0/config.mk \
	C0_CONFIG_SOURCES="c0/config.mk d0/config.mk flow/layer_rc.tcl" C0_PLACE_EXTRA="$(D0_PLACE_EXTRA)" \
	C0_ROUTE_EXTRA="$(D0_ROUTE_EXTRA)" C0_FLOORPLAN_ARGS="$(D0_FLOORPLAN_ARGS)" C0_EXACT_FAULTS="$(D0_EXACT_FAULTS)" \
	C0_OWN_CHECKS="$(D0_OWN_CHECKS)" C0_FLOORPLAN_INPUTS="doc/pins.csv tools/c0.mk tools/d0.mk"
D0_PLACE_EXTRA := flow/reset_tree.tcl c0/place_hooks.tcl
D0_ROUTE_EXTRA :=
D0_FLOORPLAN_ARGS := --clear-mouths --return-fence
D0_EXACT_FAULTS := c0_flag_late c0_flag_drop c0_flag_clear c0_counter_six
# C0's own checks, and the port traces against C0 on the locked bench and the BIST edge bench
D0_OWN_CHECKS := $(C0_OWN_CHECKS) d0-trace d0-bist-trace
D0_STEPS := src sim synth floorplan place cts grt grt-overflow route final place-check clock-report exact exact-negative signoff \
	handoff handoff-negative ci image bypass-negative

.PHONY: $(addprefix d0-,$(D0_STEPS)) d0-trace d0-trace-negative

$(addprefix d0-,$(D0_STEPS)): d0-%:
	$(MAKE) --no-print-directory c0-$* $(D0_VARS)

# the port trace of every locked bench run, on C0's RTL and on D0's, must be the same file. Another bench runs
# with its own TRACE_TOP and TRACE_BENCH, in which $$src stands for the copy of the sources being run
TRACE_RUNS = $(SIM_RUNS)
TRACE_TOP = $(TOP)_tb
TRACE_BENCH = $$src/tb/$(TOP)_tb.sv
D0_TRACE = $(D0_DIR)/trace
TRACE_SIM = $(MAKE) --no-print-directory sim SIM_TOP=$(TRACE_TOP) SIM_PERIOD=$(C0_PERIOD) \
	SIM_RTL="$(addprefix $$src/,$(RTL_FILES))" SIM_TB="$(TRACE_BENCH) tests/port_trace.sv"

d0-trace:
	$(MAKE) --no-print-directory c0-src C0_LEVEL=c0 C0_PATCHES=c0/rtl.patch
	$(MAKE) --no-print-directory c0-src $(D0_VARS)
	rm -rf $(D0_TRACE)
	@for run in $(TRACE_RUNS); do mkdir -p $(D0_TRACE)/c0/$$run $(D0_TRACE)/d0/$$run; done
	@status=0; for side in c0 d0; do \
		src=$(BUILD)/$$side/src; \
		for run in $(TRACE_RUNS); do \
			$(TRACE_SIM) SIM_RUNS=$$run SIM_DIR=$(D0_TRACE)/$$side/build \
				SIM_PLUSARGS=+port_trace=$(abspath $(D0_TRACE))/$$side/$$run/trace \
				> $(D0_TRACE)/$$side/$$run/sim.log 2>&1 || { echo "TRACE FAIL $$side $$run: the bench failed"; \
				tail -3 $(D0_TRACE)/$$side/$$run/sim.log; status=1; }; \
		done; \
	done; \
	for run in $(TRACE_RUNS); do \
		a=$(D0_TRACE)/c0/$$run/trace; b=$(D0_TRACE)/d0/$$run/trace; \
		if [ ! -s $$a ] || [ ! -s $$b ]; then echo "TRACE FAIL $$run: no trace"; status=1; continue; fi; \
		if cmp -s $$a $$b; then echo "trace $$run: equal, $$(tail -1 $$a | cut -d' ' -f2) cycles"; \
		else echo "TRACE FAIL $$run: first difference on line $$(cmp $$a $$b | awk '{print $$NF}')"; \
			diff $$a $$b | head -4; status=1; fi; \
	done; \
	exit $$status

# faults in D0's gating that the trace comparison must catch: each patch on D0's sources must make the named run's
# trace differ from C0's; whether the bench's own checks also fail is reported
D0_TRACE_FAULTS = d0_gate_enable:test=workload
D0_TRACE_NEGATIVE = $(D0_DIR)/trace_negative

d0-trace-negative:
	$(MAKE) --no-print-directory d0-trace TRACE_RUNS="$(sort $(foreach item,$(D0_TRACE_FAULTS),$(lastword $(subst :, ,$(item)))))"
	rm -rf $(D0_TRACE_NEGATIVE)
	@for item in $(D0_TRACE_FAULTS); do \
		fault=$${item%%:*}; run=$${item#*:}; dir=$(D0_TRACE_NEGATIVE)/$$fault; src=$$dir/src; \
		mkdir -p $$dir; cp -r $(D0_SRC) $$src; \
		patch -s -p1 --no-backup-if-mismatch -d $$src < tests/faults/$$fault.patch || exit 1; \
		if $(TRACE_SIM) SIM_RUNS=$$run SIM_DIR=$$dir/build \
			SIM_PLUSARGS=+port_trace=$(abspath $(D0_TRACE_NEGATIVE))/$$fault/trace > $$dir/sim.log 2>&1; then \
			checks="the bench's own checks pass"; \
		else checks="the bench's own checks fail: $$(grep -m1 'BENCH FAIL' $$dir/build/verilator/runs/$$run.log)"; fi; \
		if [ ! -s $$dir/trace ]; then echo "TRACE FAIL $$fault: no trace written"; exit 1; fi; \
		if cmp -s $$dir/trace $(D0_TRACE)/c0/$$run/trace; then \
			echo "TRACE FAIL the comparison passed $$fault"; exit 1; fi; \
		echo "$$fault: the $$run trace differs from C0's on line $$(cmp $$dir/trace $(D0_TRACE)/c0/$$run/trace \
			| awk '{print $$NF}'), as it must; $$checks"; \
	done

# the BIST edge bench (reads at the end of bist_en, resets after and inside BIST sessions) through the same rules
D0_BIST_TRACE_VARS = TRACE_RUNS="test=edge_reads test=empty_selects test=reset_after_bist test=reset_in_bist test=ignored_reads" \
	TRACE_TOP=bist_edges_tb TRACE_BENCH=tests/bist_edges_tb.sv D0_TRACE=$(D0_DIR)/bist_trace \
	D0_TRACE_NEGATIVE=$(D0_DIR)/bist_trace_negative D0_TRACE_FAULTS=d0_bist_return:test=edge_reads

.PHONY: d0-bist-trace d0-bist-trace-negative

d0-bist-trace d0-bist-trace-negative: d0-bist-%:
	$(MAKE) --no-print-directory d0-$* $(D0_BIST_TRACE_VARS)

# load rate of every clock gate of D0 on the workload
.PHONY: d0-gates

d0-gates:
	$(MAKE) --no-print-directory c0-src $(D0_VARS)
	rm -f $(D0_DIR)/gates/counts.txt
	$(MAKE) --no-print-directory sim SIM_PERIOD=$(C0_PERIOD) SIM_RUNS=test=workload SIM_RTL="$(D0_RTL_FILES)" \
		SIM_TB="$(D0_SRC)/tb/$(TOP)_tb.sv tests/gate_activity.sv" SIM_DIR=$(D0_DIR)/gates \
		SIM_PLUSARGS=+gate_counts=$(abspath $(D0_DIR))/gates/counts.txt
	@grep '^GATE ' $(D0_DIR)/gates/counts.txt | sed 's/cov_raster_tb\.dut\.//; s/\.u_gate_count[^ ]*//' \
		| sort > $(D0_DIR)/gates/load_rates.txt
	@test -s $(D0_DIR)/gates/load_rates.txt || { echo "GATES FAIL no gate reported its load count"; exit 1; }
	@awk '{ n++; e += $$3; c = $$4 } END { printf "%d gates, mean load rate %.3f over %d cycles\n", n, e / n / c, c }' \
		$(D0_DIR)/gates/load_rates.txt

# the miter of D0's surviving mutant against D0's RTL; a task that must fail is marked so in its .sby file
.PHONY: d0-mutant-proofs

d0-mutant-proofs:
	$(MAKE) --no-print-directory c0-src $(D0_VARS)
	rm -rf $(D0_DIR)/formal/mutant_103_d0 $(D0_DIR)/formal/mutant_103_d0_*
	mkdir -p $(D0_DIR)/formal
	cd $(D0_SRC) && sby -f -j 2 --sequential --prefix $(abspath $(D0_DIR))/formal/mutant_103_d0 formal/mutant_103_d0.sby
