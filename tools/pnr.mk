PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= $(SDC_FILE)
PNR_CPUS ?= 7-14
PNR_THREADS ?= 8
PNR_FLOORPLAN := $(PNR_DIR)/floorplan
PNR_RESULTS := $(PNR_DIR)/results/ihp-sg13g2/$(TOP)/base
PNR_REPORTS := $(PNR_DIR)/reports/ihp-sg13g2/$(TOP)/base
PNR_LOGS := $(PNR_DIR)/logs/ihp-sg13g2/$(TOP)/base
LAYPNR := /usr/local/bin/laypnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PNR_MACRO_LEFS := $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
PNR_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
PNR_CONFIG ?= flow/config.mk
# a stepping's own flow files and floorplan inputs, on top of A0's
PNR_EXTRA_SOURCES ?=
FLOORPLAN_INPUTS ?= doc/pins.csv
FLOORPLAN_ARGS ?= --pins doc/pins.csv
PNR_FLOORPLAN_FILES := flow/config.mk $(PNR_EXTRA_SOURCES) $(addprefix flow/,spare_keep.tcl scan_swap.tcl make_tracks.tcl fastroute.tcl \
	channel_fences.tcl spare_place.tcl pdn.tcl pdn_check.tcl)

# each layout keeps the content stamps of its stages beside it, so that steppings do not share them
PNR_STAMPS = $(PNR_DIR)/stamps
pnr_content = $(PNR_STAMPS)/$(1).sha256

$(PNR_STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a stepping's core period reaches every constraints session through the environment
ifdef CORE_PERIOD
export CORE_PERIOD
endif

# laypnr runs the stock flow, pinned to its own cores. The constraints' flow mode leaves scan_en and
# scan_mode free, so that repair buffers the scan enable and sees the shift paths.
ORFS = MODE=flow taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(PNR_CONFIG)) WORK_HOME=$(abspath $(PNR_DIR)) \
	FLOORPLAN_DIR=$(abspath $(PNR_FLOORPLAN)) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)
LAYPNR_RUN = taskset -c $(PNR_CPUS) $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)
STAGE_DEF = ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_RESULTS)/$(1).def \
	$(LAYPNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_LOGS)/$(1)_def.log

.PHONY: place-netlist floorplan cts clock-report b0-clock-report grt grt-overflow route final layout-image layout-signoff check-floorplan check-spares check-negative place-image place-timing place-check

SOURCES_floorplan_generator = flow/floorplan.py $(FLOORPLAN_INPUTS)
$(PNR_FLOORPLAN)/floorplan.mk: $(PNR_NETLIST) $(call pnr_content,floorplan_generator)
	$(PYTHON) flow/floorplan.py --netlist $(PNR_NETLIST) --top $(TOP) $(FLOORPLAN_ARGS) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS) --out $(PNR_FLOORPLAN)

# the netlist enters the flow as its synthesis result, so that the flow never runs its own synthesis
SOURCES_constraints = $(PNR_SDC)
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(call pnr_content,constraints) $(PNR_FLOORPLAN)/floorplan.mk
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(PNR_RESULTS)/2_floorplan.odb

SOURCES_floorplan = $(PNR_FLOORPLAN_FILES)
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_FLOORPLAN)/floorplan.mk $(call pnr_content,floorplan)
	$(ORFS) do-floorplan
	$(call STAGE_DEF,2_floorplan)

place: $(PNR_RESULTS)/3_place.odb

PNR_PLACE_EXTRA ?=
SOURCES_place = flow/scan_stitch.tcl flow/pdn_check.tcl $(PNR_PLACE_EXTRA)
$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(call pnr_content,place)
	$(ORFS) do-place
	$(call STAGE_DEF,3_place)
	$(MAKE) --no-print-directory place-timing place-image

# slow corner alone, ideal clocks, in the functional mode that sign-off times
place-timing:
	MODE=func ODB_FILE=$(PNR_RESULTS)/3_place.odb SDC_FILE=$(abspath $(PNR_SDC)) LIB_FILES="$(PNR_SLOW_LIBS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(PNR_REPORTS)/3_place_slow.rpt \
		$(LAYPNR_RUN) flow/report_timing.tcl > $(PNR_LOGS)/3_place_slow.log
	$(PYTHON) flow/path_regions.py $(PNR_REPORTS)/3_place_slow.rpt $(PNR_FLOORPLAN)/floorplan.json \
		> $(PNR_REPORTS)/3_place_paths.rpt
	head -30 $(PNR_REPORTS)/3_place_paths.rpt

# pictures come from OpenROAD, which reads the layout as DEF
place-image:
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=3.0 DEF_FILE=$(PNR_RESULTS)/3_place.def IMAGE_FILE=$(PNR_REPORTS)/3_place.png \
		LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)" \
		openroad -exit -no_init flow/save_image.tcl > $(PNR_LOGS)/3_place_image.log 2>&1

# constraints that match nothing, unconstrained endpoints, illegal macros and floating supplies stop the flow here
place-check: $(PNR_RESULTS)/3_place.odb
	for mode in shift func; do \
		CHECK_MODE=$$mode UNCONSTRAINED_FILE=$(PNR_REPORTS)/3_place_unconstrained_$$mode.txt \
		ODB_FILE=$(PNR_RESULTS)/3_place.odb SDC_FILE=$(abspath $(PNR_SDC)) LIB_FILES="$(PNR_SLOW_LIBS)" \
			$(LAYPNR_RUN) flow/check_place.tcl > $(PNR_LOGS)/3_place_check_$$mode.log 2>&1 \
			|| { tail -30 $(PNR_LOGS)/3_place_check_$$mode.log; exit 1; }; \
		tail -1 $(PNR_LOGS)/3_place_check_$$mode.log; \
	done
	sort $(PNR_REPORTS)/3_place_unconstrained_func.txt > $(PNR_REPORTS)/3_place_unconstrained_func.sorted
	sort $(PNR_REPORTS)/3_place_unconstrained_shift.txt > $(PNR_REPORTS)/3_place_unconstrained_shift.sorted
	comm -12 $(PNR_REPORTS)/3_place_unconstrained_func.sorted $(PNR_REPORTS)/3_place_unconstrained_shift.sorted \
		> $(PNR_REPORTS)/3_place_unconstrained.txt
	echo "endpoints untimed in func $$(wc -l < $(PNR_REPORTS)/3_place_unconstrained_func.txt)," \
		"in shift $$(wc -l < $(PNR_REPORTS)/3_place_unconstrained_shift.txt), in both $$(wc -l < $(PNR_REPORTS)/3_place_unconstrained.txt)"
	test ! -s $(PNR_REPORTS)/3_place_unconstrained.txt

# the placed netlist, scan chains and repair buffers included, for the equivalence check
place-netlist: $(PNR_RESULTS)/3_place.v

$(PNR_RESULTS)/3_place.v: $(PNR_RESULTS)/3_place.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR_RUN) flow/write_netlist.tcl > $(PNR_LOGS)/3_place_netlist.log 2>&1

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_RESULTS)/3_place.def --floorplan $(PNR_FLOORPLAN)/floorplan.json \
		--config flow/config.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)

SPARE_CHECK_ARGS ?=
check-spares:
	$(PYTHON) scripts/spare_check.py --def $(PNR_RESULTS)/3_place.def --floorplan $(PNR_FLOORPLAN)/floorplan.json \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SPARE_CHECK_ARGS)

# each check must fail on its corrupted copy of the placed layout
check-negative:
	$(PYTHON) tests/cases/bad_floorplan/corrupt.py $(PNR_RESULTS)/3_place.def $(PNR_DIR)/negative
	for case in $(PNR_DIR)/negative/floorplan_*.def; do \
		if $(PYTHON) scripts/check_floorplan.py --def $$case --floorplan $(PNR_FLOORPLAN)/floorplan.json \
			--config flow/config.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS) > $$case.log 2>&1; \
		then echo "check_floorplan passed $$case"; exit 1; else echo "check_floorplan failed $$case as it must"; fi; \
	done
	for case in $(PNR_DIR)/negative/spares_*.def; do \
		if $(PYTHON) scripts/spare_check.py --def $$case --floorplan $(PNR_FLOORPLAN)/floorplan.json \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef > $$case.log 2>&1; \
		then echo "spare_check passed $$case"; exit 1; else echo "spare_check failed $$case as it must"; fi; \
	done

cts: $(PNR_RESULTS)/4_cts.odb

SOURCES_cts = flow/sram_clock_detach.tcl flow/post_cts.tcl
$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(call pnr_content,cts)
	$(ORFS) do-cts
	$(call STAGE_DEF,4_cts)

PNR_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib
CLOCK_STAGE ?= 4_cts
# upper bounds on the lead, for a stepping whose paths into the macro pins need one
MAX_LEAD_SLOW ?=
MAX_LEAD_FAST ?=

# arrival at the registers and the macros, a corner at a time; a routed stage is read with its extracted parasitics.
# It fails where the macros lead the registers by less than most of their input hold.
clock-report:
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(PNR_SLOW_LIBS)"; lead=0.7; most="$(MAX_LEAD_SLOW)"; \
		else libs="$(PNR_FAST_LIBS)"; lead=0.3; most="$(MAX_LEAD_FAST)"; fi; \
		MODE=func CORNER=$$corner MIN_LEAD=$$lead MAX_LEAD=$$most ODB_FILE=$(PNR_RESULTS)/$(CLOCK_STAGE).odb SDC_FILE=$(abspath $(PNR_SDC)) \
			LIB_FILES="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) REPORT_FILE=$(PNR_REPORTS)/$(CLOCK_STAGE)_clock_$$corner.rpt \
			$(if $(wildcard $(PNR_RESULTS)/$(CLOCK_STAGE).spef),SPEF_FILE=$(PNR_RESULTS)/$(CLOCK_STAGE).spef) \
			$(LAYPNR_RUN) flow/clock_report.tcl > $(PNR_LOGS)/$(CLOCK_STAGE)_clock_$$corner.log 2>&1 \
			|| { tail -20 $(PNR_LOGS)/$(CLOCK_STAGE)_clock_$$corner.log; exit 1; }; \
		cat $(PNR_REPORTS)/$(CLOCK_STAGE)_clock_$$corner.rpt; \
	done

# B0 keeps A0's clock tree; its own final database is measured
b0-clock-report:
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final PNR_RESULTS=$(B0_RESULTS) PNR_REPORTS=$(B0_REPORTS) \
		PNR_LOGS=$(B0_LOGS)

grt: $(PNR_RESULTS)/5_1_grt.odb

# global route alone, so that overflow and timing are judged before the long detailed route
SOURCES_grt = flow/route_layers.tcl
$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(call pnr_content,grt)
	$(ORFS) do-5_1_grt
	$(call STAGE_DEF,5_1_grt)
	grep -E 'GRT-0(096|101|103)|overflow' $(PNR_LOGS)/5_1_grt.log | tail -5

# the overflow that the detailed route starts from: the stored routes after the repairs' incremental updates,
# which the log of the global route does not report
GRT_OVERFLOW_LOG = $(PNR_LOGS)/5_1_grt_overflow.log
GRT_OVERFLOW_REPORT = $(PNR_REPORTS)/5_1_grt_overflow.rpt

grt-overflow: $(PNR_RESULTS)/5_1_grt.odb
	rm -f $(GRT_OVERFLOW_REPORT)
	ODB_FILE=$(PNR_RESULTS)/5_1_grt.odb REPORT_FILE=$(GRT_OVERFLOW_REPORT) $(LAYPNR_RUN) flow/grt_overflow.tcl \
		> $(GRT_OVERFLOW_LOG) 2>&1 || { tail -5 $(GRT_OVERFLOW_LOG); exit 1; }
	@grep -E 'GRT-0(096|101|103)|Total  ' $(PNR_LOGS)/5_1_grt.log | tail -1 | sed 's/^/first route, final report: /'
	@grep -q '^stored routes read back' $(GRT_OVERFLOW_LOG) \
		|| { echo "GRT OVERFLOW FAIL the incremental route did not finish"; tail -5 $(GRT_OVERFLOW_LOG); exit 1; }
	@if grep -q 'GRT-9010' $(GRT_OVERFLOW_LOG); then \
		sed -n 's/.*GRT-9010\] /stored routes after the repairs: /p' $(GRT_OVERFLOW_LOG); \
	elif grep -q 'GRT-1276' $(GRT_OVERFLOW_LOG); then \
		echo "GRT OVERFLOW FAIL the stored routes overflow, but by how much was not read:"; tail -5 $(GRT_OVERFLOW_LOG); exit 1; \
	elif grep -q 'GRT-1279' $(GRT_OVERFLOW_LOG) || ! test -e $(GRT_OVERFLOW_REPORT); then \
		echo "stored routes after the repairs: no gcell edge over capacity"; \
		! grep -q 'GRT-1279' $(GRT_OVERFLOW_LOG) || echo "(the report holds only markers of an earlier route)"; \
	else echo "GRT OVERFLOW FAIL a congestion report was written with no overflow reported:"; \
		tail -5 $(GRT_OVERFLOW_LOG); exit 1; fi

route: $(PNR_RESULTS)/5_route.odb

PNR_ROUTE_EXTRA ?=
SOURCES_route = flow/route_eco.tcl flow/timing_eco.tcl flow/route_hooks.tcl $(PNR_ROUTE_EXTRA)
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb $(call pnr_content,route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call STAGE_DEF,5_route)

PNR_FINAL := $(PNR_DIR)/final

final: $(PNR_FINAL)/$(TOP).gds

# the flow's report stage writes the final database, DEF, netlist and SPEF, and its KLayout merge adds the macros' GDS
$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/5_route.odb
	$(ORFS) do-final
	$(ORFS) do-gds

$(PNR_FINAL)/$(TOP).gds: $(PNR_RESULTS)/6_final.gds
	mkdir -p $(PNR_FINAL)
	cp $(PNR_RESULTS)/6_final.def $(PNR_FINAL)/$(TOP).def
	cp $(PNR_RESULTS)/6_final.v $(PNR_FINAL)/$(TOP).v
	cp $(PNR_RESULTS)/6_final.gds $(PNR_FINAL)/$(TOP).gds

# routed picture at 5 um a pixel, small enough to keep in the repository
layout-image: $(PNR_FINAL)/$(TOP).gds
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5.0 DEF_FILE=$(PNR_FINAL)/$(TOP).def IMAGE_FILE=$(PNR_REPORTS)/6_final.png \
		LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)" \
		taskset -c $(PNR_CPUS) openroad -exit -no_init flow/save_image.tcl > $(PNR_LOGS)/6_final_image.log 2>&1
	cp $(PNR_REPORTS)/6_final.png doc/layout.png
	ls -l doc/layout.png

# the layout's part of sign-off, between layouts; a whole run is `make signoff`
layout-signoff: $(PNR_FINAL)/$(TOP).gds
	taskset -c $(PNR_CPUS) signoff run signoff/$(TOP).toml --only slack,electrical,clocks,placement,routing,antenna -j $(PNR_THREADS) \
		--out $(BUILD)/signoff/layout
