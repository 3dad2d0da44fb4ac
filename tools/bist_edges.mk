# the BIST edge bench on the sources of every stepping, at the stepping's period, each in a build folder of its own
BIST_EDGES_DIR := $(BUILD)/bist_edges
BIST_EDGES_STEPPINGS := a0 b0 c0 d0
BIST_EDGES_RUNS := test=edge_reads test=empty_selects test=reset_after_bist test=reset_in_bist test=ignored_reads
BIST_EDGES_CPUS ?= 0-1
BIST_EDGES_ROOT_a0 := .
BIST_EDGES_ROOT_b0 = $(B0_SRC)
BIST_EDGES_ROOT_c0 = $(BUILD)/c0/src
BIST_EDGES_ROOT_d0 = $(D0_SRC)
BIST_EDGES_PERIOD_a0 := 7.518
BIST_EDGES_PERIOD_b0 := 7.518
BIST_EDGES_PERIOD_c0 = $(C0_PERIOD)
BIST_EDGES_PERIOD_d0 = $(C0_PERIOD)
BIST_EDGES_SIM = $(MAKE) --no-print-directory sim SIM_TOP=bist_edges_tb SIM_TB=tests/bist_edges_tb.sv \
	SIM_CPUS=$(BIST_EDGES_CPUS) SIM_PERIOD=$(BIST_EDGES_PERIOD_$*)

.PHONY: bist-edges bist-edges-negative $(addprefix bist-edges-,$(BIST_EDGES_STEPPINGS)) \
	$(addprefix bist-edges-negative-,$(BIST_EDGES_STEPPINGS)) bist-edges-sources

bist-edges-sources: $(B0_SRC)/.patched $(C0_SRC)/.patched
	@$(MAKE) --no-print-directory -s d0-src

# the stepping that tools/c0.mk builds, C0 or D0, in the own checks of its sign-off
.PHONY: c0-bist-edges

c0-bist-edges: bist-edges-$(C0_LEVEL)

bist-edges:
	@status=0; for stepping in $(BIST_EDGES_STEPPINGS); do \
		$(MAKE) --no-print-directory bist-edges-$$stepping || status=1; \
	done; exit $$status

# every run of the bench on one stepping; a build or run that fails makes the stepping fail
$(addprefix bist-edges-,$(BIST_EDGES_STEPPINGS)): bist-edges-%: bist-edges-sources
	@mkdir -p $(BIST_EDGES_DIR)/$*; rm -f $(BIST_EDGES_DIR)/$*/verilator/summary.txt; \
	$(BIST_EDGES_SIM) SIM_RTL="$(addprefix $(BIST_EDGES_ROOT_$*)/,$(RTL_FILES))" SIM_DIR=$(BIST_EDGES_DIR)/$* \
		SIM_RUNS="$(BIST_EDGES_RUNS)" > $(BIST_EDGES_DIR)/$*/sim.log 2>&1; status=$$?; \
	if [ ! -s $(BIST_EDGES_DIR)/$*/verilator/summary.txt ]; then \
		echo "$* BIST EDGES FAIL no run summary"; tail -5 $(BIST_EDGES_DIR)/$*/sim.log; exit 1; fi; \
	sed 's/^/$* /' $(BIST_EDGES_DIR)/$*/verilator/summary.txt; exit $$status

# the mend of the read return undone on a copy of each stepping's sources. Every catching run must fail with
# bist_rdata changing. edge_reads passes the fault, since each of its ignored reads selects the macro port whose
# last word bist_rdata already holds, and the stale word that the fault loads is that same word. It is listed as
# a miss, and the target fails once it catches the fault, so that the list is kept true.
BIST_EDGES_FAULT := bist_read_unqualified
BIST_EDGES_CATCHING := test=ignored_reads test=empty_selects test=reset_in_bist
BIST_EDGES_MISSES := test=edge_reads
BIST_EDGES_NEGATIVE = $(BIST_EDGES_DIR)/negative/$*

bist-edges-negative:
	@status=0; for stepping in $(BIST_EDGES_STEPPINGS); do \
		$(MAKE) --no-print-directory bist-edges-negative-$$stepping || status=1; \
	done; exit $$status

$(addprefix bist-edges-negative-,$(BIST_EDGES_STEPPINGS)): bist-edges-negative-%: bist-edges-sources
	@rm -rf $(BIST_EDGES_NEGATIVE); mkdir -p $(BIST_EDGES_NEGATIVE)/src; \
	cp -r $(BIST_EDGES_ROOT_$*)/rtl $(BIST_EDGES_NEGATIVE)/src/; \
	patch -s -p1 --no-backup-if-mismatch -d $(BIST_EDGES_NEGATIVE)/src < tests/faults/$(BIST_EDGES_FAULT).patch \
		|| { echo "$* BIST EDGES FAIL the fault does not apply"; exit 1; }; \
	$(BIST_EDGES_SIM) SIM_RTL="$(addprefix $(BIST_EDGES_NEGATIVE)/src/,$(RTL_FILES))" SIM_DIR=$(BIST_EDGES_NEGATIVE) \
		SIM_RUNS="$(BIST_EDGES_CATCHING) $(BIST_EDGES_MISSES)" > $(BIST_EDGES_NEGATIVE)/sim.log 2>&1; \
	status=0; caught=; passed=; \
	for run in $(BIST_EDGES_CATCHING) $(BIST_EDGES_MISSES); do \
		log=$(BIST_EDGES_NEGATIVE)/verilator/runs/$$run.log; \
		if [ ! -s $$log ]; then echo "$* BIST EDGES FAIL $$run did not run"; status=1; \
		elif grep -q 'BENCH FAIL.*bist_rdata changed from' $$log; then caught="$$caught $${run#test=}"; \
		elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then passed="$$passed $${run#test=}"; \
		else echo "$* BIST EDGES FAIL $$run failed for another reason: $$(grep -m1 -E 'BENCH FAIL|%Error' $$log)"; \
			status=1; fi; \
	done; \
	for run in $(BIST_EDGES_CATCHING); do \
		case " $$caught " in *" $${run#test=} "*) ;; *) echo "$* BIST EDGES FAIL $$run did not catch the fault"; \
			status=1;; esac; \
	done; \
	for run in $(BIST_EDGES_MISSES); do \
		case " $$passed " in *" $${run#test=} "*) ;; *) status=1; \
			echo "$* BIST EDGES FAIL $$run is listed as a miss but no longer passes the fault";; esac; \
	done; \
	test $$status -eq 0 || exit 1; \
	echo "$*: $(BIST_EDGES_FAULT) fails$$caught with bist_rdata changing, and the listed miss$$passed passes it." \
		"ignored_reads, $$(sed -n 's/^BENCH FAIL test=ignored_reads phase=ignored reads, \(.*\) cycle=[0-9]*: /\1: /p' \
		$(BIST_EDGES_NEGATIVE)/verilator/runs/test=ignored_reads.log)"
