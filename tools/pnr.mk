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
PNR_FLOORPLAN_FILES := flow/config.mk $(addprefix flow/,spare_keep.tcl scan_swap.tcl make_tracks.tcl fastroute.tcl \
	channel_fences.tcl spare_place.tcl pdn.tcl pdn_check.tcl)

# laypnr runs the stock flow, pinned to its own cores. The constraints' flow mode leaves scan_en and
# scan_mode free, so that repair buffers the scan enable and sees the shift paths.
ORFS = MODE=flow taskset -c $(PNR_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(PNR_DIR)) \
	FLOORPLAN_DIR=$(abspath $(PNR_FLOORPLAN)) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS)
LAYPNR_RUN = taskset -c $(PNR_CPUS) $(LAYPNR) -exit -no_init -threads $(PNR_THREADS)
STAGE_DEF = ODB_FILE=$(PNR_RESULTS)/$(1).odb DEF_FILE=$(PNR_RESULTS)/$(1).def \
	$(LAYPNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_LOGS)/$(1)_def.log

.PHONY: place-netlist floorplan cts route final check-floorplan check-spares check-negative place-image place-timing place-check

$(PNR_FLOORPLAN)/floorplan.mk: $(PNR_NETLIST) flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(PNR_NETLIST) --top $(TOP) \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS) --out $(PNR_FLOORPLAN)

# the netlist enters the flow as its synthesis result, so that the flow never runs its own synthesis
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_FLOORPLAN)/floorplan.mk
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS) $(PNR_REPORTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(PNR_RESULTS)/2_floorplan.odb

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_FLOORPLAN)/floorplan.mk $(PNR_FLOORPLAN_FILES)
	$(ORFS) do-floorplan
	$(call STAGE_DEF,2_floorplan)

place: $(PNR_RESULTS)/3_place.odb

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pdn_check.tcl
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

check-spares:
	$(PYTHON) scripts/spare_check.py --def $(PNR_RESULTS)/3_place.def --floorplan $(PNR_FLOORPLAN)/floorplan.json \
		--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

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

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb flow/post_cts.tcl
	$(ORFS) do-cts
	$(call STAGE_DEF,4_cts)

route: $(PNR_RESULTS)/5_route.odb

$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/4_cts.odb flow/route_layers.tcl
	$(ORFS) do-route
	$(call STAGE_DEF,5_route)

final: $(PNR_RESULTS)/6_final.odb

$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/5_route.odb
	$(ORFS) do-final
	$(call STAGE_DEF,6_final)
