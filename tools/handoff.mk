HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBS = SLOW_LIBS="$(PNR_SLOW_LIBS)" TYP_LIBS="$(HANDOFF_TYP_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)"
STA_RUN = taskset -c $(PNR_CPUS) sta -no_init -no_splash -exit

# each laypnr session logs to work/NAME.log and shows its tail when it fails
HANDOFF_SESSION = $(LAYPNR_RUN) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(1).log; echo "HANDOFF FAIL $(1)"; exit 1; }

.PHONY: handoff handoff-check handoff-negative

# views of the final layout for the chip, which is read as it stands and never rebuilt from here
handoff:
	@for file in $(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.spef \
		$(PNR_FINAL)/$(TOP).gds $(PNR_FINAL)/$(TOP).def $(PNR_FINAL)/$(TOP).v; do \
		test -s $$file || { echo "HANDOFF FAIL $$file not found; run make final first"; exit 1; }; \
	done
	@cmp -s $(PNR_RESULTS)/6_final.def $(PNR_FINAL)/$(TOP).def \
		|| { echo "HANDOFF FAIL the final database is not the layout in $(PNR_FINAL)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	cp $(PNR_FINAL)/$(TOP).gds $(PNR_FINAL)/$(TOP).def $(PNR_FINAL)/$(TOP).v $(HANDOFF_DIR)/
	cp $(PNR_RESULTS)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(PNR_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(TOP).odb

	for mode in func shift; do \
		VIEW=constraints MODE=$$mode CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_LIBS) ODB_FILE=$(PNR_RESULTS)/6_final.odb \
			SPEF_FILE=$(PNR_RESULTS)/6_final.spef SDC_FILE=$(abspath $(PNR_SDC)) OUT_FILE=$(HANDOFF_WORK)/$$mode.sdc \
			$(call HANDOFF_SESSION,constraints_$$mode,flow/write_views.tcl); \
	done
	mv $(HANDOFF_WORK)/func.sdc $(HANDOFF_DIR)/$(TOP).sdc
	mv $(HANDOFF_WORK)/shift.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc

# write_timing_model counts a port's driving cell into its arcs, and these name the slow library at every corner
	@removed=$$(grep -c '^set_driving_cell .*-library sg13g2_stdcell_slow_1p08V_125C ' $(HANDOFF_DIR)/$(TOP).sdc) \
		|| { echo "HANDOFF FAIL no driving cell of the slow library in $(HANDOFF_DIR)/$(TOP).sdc"; exit 1; }; \
	grep -v '^set_driving_cell .*-library sg13g2_stdcell_slow_1p08V_125C ' $(HANDOFF_DIR)/$(TOP).sdc > $(HANDOFF_WORK)/views.sdc; \
	! grep -n set_driving_cell $(HANDOFF_WORK)/views.sdc || { echo "HANDOFF FAIL driving cells left in views.sdc"; exit 1; }; \
	echo "views.sdc: the constraints less $$removed set_driving_cell lines"

	VIEW=abstract ODB_FILE=$(PNR_RESULTS)/6_final.odb OUT_FILE=$(HANDOFF_DIR)/$(TOP).lef \
		$(call HANDOFF_SESSION,abstract,flow/write_views.tcl)

	for corner in $(HANDOFF_CORNERS); do \
		VIEW=timing CORNERS=$$corner $(HANDOFF_LIBS) ODB_FILE=$(PNR_RESULTS)/6_final.odb \
			SPEF_FILE=$(PNR_RESULTS)/6_final.spef SDC_FILE=$(HANDOFF_WORK)/views.sdc \
			LIBRARY_NAME=$(TOP)_$$corner OUT_FILE=$(HANDOFF_DIR)/$(TOP)_$$corner.lib \
			$(call HANDOFF_SESSION,timing_$$corner,flow/write_views.tcl); \
	done
	$(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(TOP)* > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# the abstract against the floorplan, and each Liberty view read back, typ and fast against slow
define HANDOFF_CHECKS
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_FILE=$(HANDOFF_DIR)/$(TOP).lef DESIGN=$(TOP) \
		FLOORPLAN_DIR=$(PNR_FLOORPLAN) $(LAYPNR_RUN) flow/check_abstract.tcl > $(HANDOFF_WORK)/check_abstract.log 2>&1; \
		code=$$?; grep -E '^(PASS|FAIL|Error|\[ERROR)' $(HANDOFF_WORK)/check_abstract.log; test $$code -eq 0
	for corner in $(HANDOFF_CORNERS); do \
		env LIB_FILE=$(HANDOFF_DIR)/$(TOP)_$$corner.lib DESIGN=$(TOP) REPORT_FILE=$(HANDOFF_WORK)/arcs_$$corner.rpt \
			$$(test $$corner = slow || echo REFERENCE_REPORT=$(HANDOFF_WORK)/arcs_slow.rpt) \
			$(STA_RUN) flow/check_views.tcl || exit 1; \
	done
endef

handoff-check:
	$(HANDOFF_CHECKS)

# each check must fail on a damaged copy of a good view
handoff-negative:
	@test -s $(HANDOFF_WORK)/arcs_slow.rpt || { echo "HANDOFF FAIL no views to damage; run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_WORK)/negative
	mkdir -p $(HANDOFF_WORK)/negative
	sed 's/^  SIZE .*/  SIZE 2012.16 BY 1270.08 ;/' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/negative/size.lef
	sed '/^  PIN edge_tvalid$$/,/^  END edge_tvalid$$/s/^      LAYER Metal3 ;/      LAYER Metal4 ;/' \
		$(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/negative/layer.lef
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_WORK)/negative/top.lef
	@for case in size:'size 2012.16 x 1270.08' layer:'pin edge_tvalid on Metal4' top:'obstruction on TopMetal2'; do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(HANDOFF_WORK)/negative/$$name.log; \
		if TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_FILE=$(HANDOFF_WORK)/negative/$$name.lef DESIGN=$(TOP) \
			FLOORPLAN_DIR=$(PNR_FLOORPLAN) $(LAYPNR_RUN) flow/check_abstract.tcl > $$log 2>&1; \
		then echo "check_abstract passed $$name.lef"; exit 1; fi; \
		grep -qF "$$expected" $$log || { echo "check_abstract failed $$name.lef for another reason"; tail -3 $$log; exit 1; }; \
		echo "check_abstract failed $$name.lef as it must: $$(grep -m1 FAIL $$log)"; \
	done
	@for case in swapped:'not below the reference' missing:'cannot read file'; do \
		name=$${case%%:*}; expected=$${case#*:}; log=$(HANDOFF_WORK)/negative/$$name.log; \
		if [ $$name = swapped ]; then lib=$(HANDOFF_DIR)/$(TOP)_slow.lib; else lib=$(HANDOFF_WORK)/negative/none.lib; fi; \
		if LIB_FILE=$$lib DESIGN=$(TOP) REPORT_FILE=$(HANDOFF_WORK)/negative/arcs_$$name.rpt \
			REFERENCE_REPORT=$(HANDOFF_WORK)/arcs_slow.rpt $(STA_RUN) flow/check_views.tcl > $$log 2>&1; \
		then echo "check_views passed the $$name fast view"; exit 1; fi; \
		grep -qF "$$expected" $$log || { echo "check_views failed the $$name fast view for another reason"; tail -3 $$log; exit 1; }; \
		echo "check_views failed the $$name fast view as it must: $$(grep -m1 -E 'FAIL|Error' $$log)"; \
	done
