HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_RESULTS ?= $(PNR_RESULTS)
HANDOFF_FINAL ?= $(PNR_FINAL)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
HANDOFF_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_CORNERS = slow typ fast
HANDOFF_LIBS = SLOW_LIBS="$(PNR_SLOW_LIBS)" TYP_LIBS="$(HANDOFF_TYP_LIBS)" FAST_LIBS="$(PNR_FAST_LIBS)"
STA_RUN = taskset -c $(PNR_CPUS) sta -no_init -no_splash -exit

# the sign-off's extraction corners, by the views' names
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
HANDOFF_SPEFS = SLOW_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef TYP_SPEF=$(HANDOFF_DIR)/$(TOP)_typ.spef \
	FAST_SPEF=$(HANDOFF_DIR)/$(TOP)_fast.spef

# each laypnr session logs to work/NAME.log and shows its tail when it fails
HANDOFF_SESSION = $(LAYPNR_RUN) $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	|| { tail -20 $(HANDOFF_WORK)/$(1).log; echo "HANDOFF FAIL $(1)"; exit 1; }

.PHONY: handoff handoff-check handoff-negative release

# views of the final layout for the chip, which is read as it stands and never rebuilt from here; the
# parasitics are the sign-off run's own, so that run must have read this layout
handoff:
	@for file in $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def \
		$(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).def $(HANDOFF_FINAL)/$(TOP).v; do \
		test -s $$file || { echo "HANDOFF FAIL $$file not found; run make final first"; exit 1; }; \
	done
	@for file in $(HANDOFF_SIGNOFF)/report.json \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef); do \
		test -s $$file || { echo "HANDOFF FAIL $$file not found; run the sign-off first"; exit 1; }; \
	done
	@cmp -s $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_FINAL)/$(TOP).def \
		|| { echo "HANDOFF FAIL the final database is not the layout in $(HANDOFF_FINAL)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	cp $(HANDOFF_FINAL)/$(TOP).gds $(HANDOFF_FINAL)/$(TOP).def $(HANDOFF_FINAL)/$(TOP).v $(HANDOFF_DIR)/
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_DIR)/$(TOP).odb
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
		$(HANDOFF_DIR)/$(TOP)_$(corner).spef;)

	VIEW=netlist ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb OUT_FILE=$(HANDOFF_DIR)/$(TOP)_pg.v \
		$(call HANDOFF_SESSION,netlist,flow/write_views.tcl)

	for mode in func shift; do \
		VIEW=constraints MODE=$$mode CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
			ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb SDC_FILE=$(abspath $(PNR_SDC)) OUT_FILE=$(HANDOFF_DIR)/$(TOP)_$$mode.sdc \
			$(call HANDOFF_SESSION,constraints_$$mode,flow/write_views.tcl); \
	done

# write_timing_model counts a port's driving cell into its arcs, and these name the slow library at every corner
	@removed=$$(grep -c '^set_driving_cell .*-library sg13g2_stdcell_slow_1p08V_125C ' $(HANDOFF_DIR)/$(TOP)_func.sdc) \
		|| { echo "HANDOFF FAIL no driving cell of the slow library in $(HANDOFF_DIR)/$(TOP)_func.sdc"; exit 1; }; \
	grep -v '^set_driving_cell .*-library sg13g2_stdcell_slow_1p08V_125C ' $(HANDOFF_DIR)/$(TOP)_func.sdc > $(HANDOFF_WORK)/views.sdc; \
	! grep -n set_driving_cell $(HANDOFF_WORK)/views.sdc || { echo "HANDOFF FAIL driving cells left in views.sdc"; exit 1; }; \
	echo "views.sdc: the functional constraints less $$removed set_driving_cell lines"

	VIEW=abstract ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb OUT_FILE=$(HANDOFF_DIR)/$(TOP).lef \
		$(call HANDOFF_SESSION,abstract,flow/write_views.tcl)

	for corner in $(HANDOFF_CORNERS); do \
		VIEW=timing CORNERS=$$corner $(HANDOFF_LIBS) $(HANDOFF_SPEFS) ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb \
			SDC_FILE=$(HANDOFF_WORK)/views.sdc LIBRARY_NAME=$(TOP)_$$corner OUT_FILE=$(HANDOFF_DIR)/$(TOP)_$$corner.lib \
			$(call HANDOFF_SESSION,timing_$$corner,flow/write_views.tcl); \
	done
	$(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(TOP)* > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# read-back checks, one per view; each takes the file it reads as its first argument
CHECK_NETLIST = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_netlist.py --netlist $(1) --power-netlist $(2) --top $(TOP) \
	--report $(3)
CHECK_TIMER = LIB_FILES="$(PNR_SLOW_LIBS)" NETLIST_FILE=$(1) POWER_PINS=$(2) DESIGN=$(TOP) \
	NETLIST_REPORT=$(HANDOFF_WORK)/netlist.txt $(STA_RUN) flow/check_netlist.tcl
CHECK_DEF = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_def.py $(1) --netlist $(HANDOFF_DIR)/$(TOP).v \
	--floorplan $(PNR_FLOORPLAN)/floorplan.mk --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)
CHECK_ODB = ODB_FILE=$(1) NETLIST_REPORT=$(HANDOFF_WORK)/netlist.txt DESIGN=$(TOP) \
	FLOORPLAN_FILE=$(PNR_FLOORPLAN)/floorplan.mk $(LAYPNR_RUN) flow/check_odb.tcl
CHECK_GDS = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_gds.py $(1) --top $(TOP) --floorplan $(PNR_FLOORPLAN)/floorplan.mk \
	--layer-properties $(PLATFORM_DIR)/sg13g2.lyp --macro RM_IHPSG13_2P_256x32_c2_bm_bist=8 \
	--macro RM_IHPSG13_1P_256x16_c2_bm_bist=2
CHECK_SPEF = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_spef.py --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) \
	--spef slow=$(1) --spef typ=$(2) --spef fast=$(3) \
	$(foreach corner,$(HANDOFF_CORNERS),--signoff $(corner)=$(HANDOFF_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef) \
	--signoff-report $(HANDOFF_SIGNOFF)/report.json --def $(HANDOFF_DIR)/$(TOP).def
CHECK_SDC = LIB_FILES="$(PNR_SLOW_LIBS)" NETLIST_FILE=$(HANDOFF_DIR)/$(TOP).v DESIGN=$(TOP) SDC_FILE=$(1) MODE=$(2) \
	$(STA_RUN) flow/check_sdc.tcl
CHECK_ABSTRACT = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef LEF_FILE=$(1) DESIGN=$(TOP) \
	FLOORPLAN_DIR=$(PNR_FLOORPLAN) $(LAYPNR_RUN) flow/check_abstract.tcl

# $(1) log, $(2) check; the log keeps the tools' chatter and the verdict lines are shown
define HANDOFF_RUN
	@$(2) > $(HANDOFF_WORK)/check_$(1).log 2>&1; code=$$?; \
	grep -E '^(PASS|FAIL|Error|\[ERROR)' $(HANDOFF_WORK)/check_$(1).log || tail -5 $(HANDOFF_WORK)/check_$(1).log; \
	test $$code -eq 0
endef

# every view read back; the typ and fast timing models against the slow one
define HANDOFF_CHECKS
	$(call HANDOFF_RUN,netlist,$(call CHECK_NETLIST,$(HANDOFF_DIR)/$(TOP).v,$(HANDOFF_DIR)/$(TOP)_pg.v,$(HANDOFF_WORK)/netlist.txt))
	$(call HANDOFF_RUN,timer,$(call CHECK_TIMER,$(HANDOFF_DIR)/$(TOP).v,0))
	$(call HANDOFF_RUN,timer_pg,$(call CHECK_TIMER,$(HANDOFF_DIR)/$(TOP)_pg.v,1))
	$(call HANDOFF_RUN,def,$(call CHECK_DEF,$(HANDOFF_DIR)/$(TOP).def))
	$(call HANDOFF_RUN,odb,$(call CHECK_ODB,$(HANDOFF_DIR)/$(TOP).odb))
	$(call HANDOFF_RUN,gds,$(call CHECK_GDS,$(HANDOFF_DIR)/$(TOP).gds))
	$(call HANDOFF_RUN,spef,$(call CHECK_SPEF,$(HANDOFF_DIR)/$(TOP)_slow.spef,$(HANDOFF_DIR)/$(TOP)_typ.spef,$(HANDOFF_DIR)/$(TOP)_fast.spef))
	$(call HANDOFF_RUN,sdc_func,$(call CHECK_SDC,$(HANDOFF_DIR)/$(TOP)_func.sdc,func))
	$(call HANDOFF_RUN,sdc_shift,$(call CHECK_SDC,$(HANDOFF_DIR)/$(TOP)_shift.sdc,shift))
	$(call HANDOFF_RUN,abstract,$(call CHECK_ABSTRACT,$(HANDOFF_DIR)/$(TOP).lef))
	@for corner in $(HANDOFF_CORNERS); do \
		env LIB_FILE=$(HANDOFF_DIR)/$(TOP)_$$corner.lib DESIGN=$(TOP) REPORT_FILE=$(HANDOFF_WORK)/arcs_$$corner.rpt \
			$$(test $$corner = slow || echo REFERENCE_REPORT=$(HANDOFF_WORK)/arcs_slow.rpt) \
			$(STA_RUN) flow/check_views.tcl || exit 1; \
	done
endef

handoff-check:
	$(HANDOFF_CHECKS)

# $(1) case, $(2) check run on the damaged copy, $(3) the failure that the check must report
define HANDOFF_EXPECT
	@log=$(HANDOFF_WORK)/negative/$(1).log; \
	if $(2) > $$log 2>&1; then echo "HANDOFF FAIL the check passed the damaged copy $(1)"; exit 1; fi; \
	grep -qF "$(3)" $$log || { echo "HANDOFF FAIL $(1) failed for another reason:"; tail -3 $$log; exit 1; }; \
	echo "$(1): failed as it must, $$(grep -m1 -E 'FAIL|Error' $$log)"
endef
DAMAGE = taskset -c $(PNR_CPUS) $(PYTHON) scripts/check_damage.py $(1) $(2) $(HANDOFF_WORK)/negative/$(3)
NEGATIVE = $(HANDOFF_WORK)/negative

# each check must fail on a damaged copy of a good view, for the fault put into it
handoff-negative:
	@test -s $(HANDOFF_WORK)/arcs_slow.rpt || { echo "HANDOFF FAIL no views to damage; run make handoff first"; exit 1; }
	rm -rf $(NEGATIVE)
	mkdir -p $(NEGATIVE)

	$(call DAMAGE,netlist_instance,$(HANDOFF_DIR)/$(TOP).v,netlist_instance.v)
	$(call HANDOFF_EXPECT,netlist_instance,$(call CHECK_NETLIST,$(NEGATIVE)/netlist_instance.v,$(HANDOFF_DIR)/$(TOP)_pg.v,$(NEGATIVE)/netlist.txt),1 only in the power netlist)
	$(call DAMAGE,netlist_supply,$(HANDOFF_DIR)/$(TOP)_pg.v,netlist_supply.v)
	$(call HANDOFF_EXPECT,netlist_supply,$(call CHECK_NETLIST,$(HANDOFF_DIR)/$(TOP).v,$(NEGATIVE)/netlist_supply.v,$(NEGATIVE)/netlist.txt),1 instances of the power netlist lack VDD or VSS)
	$(call DAMAGE,netlist_plain_supply,$(HANDOFF_DIR)/$(TOP).v,netlist_plain_supply.v)
	$(call HANDOFF_EXPECT,netlist_plain_supply,$(call CHECK_NETLIST,$(NEGATIVE)/netlist_plain_supply.v,$(HANDOFF_DIR)/$(TOP)_pg.v,$(NEGATIVE)/netlist.txt),1 instances of the netlist connect a supply)
	$(call DAMAGE,netlist_pin,$(HANDOFF_DIR)/$(TOP).v,netlist_pin.v)
	$(call HANDOFF_EXPECT,timer_pin,$(call CHECK_TIMER,$(NEGATIVE)/netlist_pin.v,0),port AX not found)
	$(call HANDOFF_EXPECT,timer_supply,$(call CHECK_TIMER,$(NEGATIVE)/netlist_plain_supply.v,0),port VDD not found)

	$(call DAMAGE,def_component,$(HANDOFF_DIR)/$(TOP).def,def_component.def)
	$(call HANDOFF_EXPECT,def_component,$(call CHECK_DEF,$(NEGATIVE)/def_component.def),cells against)
	$(call DAMAGE,def_net,$(HANDOFF_DIR)/$(TOP).def,def_net.def)
	$(call HANDOFF_EXPECT,def_net,$(call CHECK_DEF,$(NEGATIVE)/def_net.def),nets against)
	$(call DAMAGE,def_die,$(HANDOFF_DIR)/$(TOP).def,def_die.def)
	$(call HANDOFF_EXPECT,def_die,$(call CHECK_DEF,$(NEGATIVE)/def_die.def),FAIL def: die)
	rm -f $(NEGATIVE)/*.def

	for case in odb_cell odb_die; do \
		$(call DAMAGE,$$case,$(HANDOFF_DIR)/$(TOP).odb,$$case.odb) && \
		$(LAYPNR_RUN) $(NEGATIVE)/$$case.odb.tcl > $(NEGATIVE)/$$case.write.log 2>&1 || exit 1; \
	done
	$(call HANDOFF_EXPECT,odb_cell,$(call CHECK_ODB,$(NEGATIVE)/odb_cell.odb),cells against)
	$(call HANDOFF_EXPECT,odb_die,$(call CHECK_ODB,$(NEGATIVE)/odb_die.odb),FAIL odb: die)
	rm -f $(NEGATIVE)/*.odb

	for case in gds_top gds_size gds_layer gds_macro; do \
		$(call DAMAGE,$$case,$(HANDOFF_DIR)/$(TOP).gds,$$case.gds) || exit 1; \
	done
	$(call HANDOFF_EXPECT,gds_top,$(call CHECK_GDS,$(NEGATIVE)/gds_top.gds),top cells)
	$(call HANDOFF_EXPECT,gds_size,$(call CHECK_GDS,$(NEGATIVE)/gds_size.gds),FAIL gds: extent)
	$(call HANDOFF_EXPECT,gds_layer,$(call CHECK_GDS,$(NEGATIVE)/gds_layer.gds),shapes on TopMetal2)
	$(call HANDOFF_EXPECT,gds_macro,$(call CHECK_GDS,$(NEGATIVE)/gds_macro.gds),RM_IHPSG13_1P_256x16_c2_bm_bist has no shape on Activ)
	rm -f $(NEGATIVE)/*.gds

	$(call DAMAGE,spef_net,$(HANDOFF_DIR)/$(TOP)_typ.spef,spef_net.spef)
	$(call HANDOFF_EXPECT,spef_net,$(call CHECK_SPEF,$(HANDOFF_DIR)/$(TOP)_slow.spef,$(NEGATIVE)/spef_net.spef,$(HANDOFF_DIR)/$(TOP)_fast.spef),typ: 1 nets of two or more pins have no parasitics)
	$(call DAMAGE,spef_design,$(HANDOFF_DIR)/$(TOP)_fast.spef,spef_design.spef)
	$(call HANDOFF_EXPECT,spef_design,$(call CHECK_SPEF,$(HANDOFF_DIR)/$(TOP)_slow.spef,$(HANDOFF_DIR)/$(TOP)_typ.spef,$(NEGATIVE)/spef_design.spef),fast: design other)
	$(call HANDOFF_EXPECT,spef_corner,$(call CHECK_SPEF,$(HANDOFF_DIR)/$(TOP)_typ.spef,$(HANDOFF_DIR)/$(TOP)_slow.spef,$(HANDOFF_DIR)/$(TOP)_fast.spef),not above)
	rm -f $(NEGATIVE)/*.spef

	$(call DAMAGE,sdc_unmatched,$(HANDOFF_DIR)/$(TOP)_func.sdc,sdc_unmatched.sdc)
	$(call HANDOFF_EXPECT,sdc_unmatched,$(call CHECK_SDC,$(NEGATIVE)/sdc_unmatched.sdc,func),port 'edge_tvalid_b' not found)
	$(call DAMAGE,sdc_case,$(HANDOFF_DIR)/$(TOP)_shift.sdc,sdc_case.sdc)
	$(call HANDOFF_EXPECT,sdc_case,$(call CHECK_SDC,$(NEGATIVE)/sdc_case.sdc,shift),expected 1 by case analysis)
	$(call HANDOFF_EXPECT,sdc_mode,$(call CHECK_SDC,$(HANDOFF_DIR)/$(TOP)_shift.sdc,func),expected core_clk alone)

	sed 's/^  SIZE .*/  SIZE 2012.16 BY 1270.08 ;/' $(HANDOFF_DIR)/$(TOP).lef > $(NEGATIVE)/lef_size.lef
	sed '/^  PIN edge_tvalid$$/,/^  END edge_tvalid$$/s/^      LAYER Metal3 ;/      LAYER Metal4 ;/' \
		$(HANDOFF_DIR)/$(TOP).lef > $(NEGATIVE)/lef_layer.lef
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  0 0 10 10 ;' $(HANDOFF_DIR)/$(TOP).lef > $(NEGATIVE)/lef_top.lef
	$(call HANDOFF_EXPECT,lef_size,$(call CHECK_ABSTRACT,$(NEGATIVE)/lef_size.lef),size 2012.16 x 1270.08)
	$(call HANDOFF_EXPECT,lef_layer,$(call CHECK_ABSTRACT,$(NEGATIVE)/lef_layer.lef),pin edge_tvalid on Metal4)
	$(call HANDOFF_EXPECT,lef_top,$(call CHECK_ABSTRACT,$(NEGATIVE)/lef_top.lef),obstruction on TopMetal2)

	$(call HANDOFF_EXPECT,lib_swapped,LIB_FILE=$(HANDOFF_DIR)/$(TOP)_slow.lib DESIGN=$(TOP) REPORT_FILE=$(NEGATIVE)/arcs_swapped.rpt \
		REFERENCE_REPORT=$(HANDOFF_WORK)/arcs_slow.rpt $(STA_RUN) flow/check_views.tcl,not below the reference)
	$(call HANDOFF_EXPECT,lib_missing,LIB_FILE=$(NEGATIVE)/none.lib DESIGN=$(TOP) REPORT_FILE=$(NEGATIVE)/arcs_missing.rpt \
		REFERENCE_REPORT=$(HANDOFF_WORK)/arcs_slow.rpt $(STA_RUN) flow/check_views.tcl,cannot read file)

RELEASE_DIR = $(BUILD)/release
RELEASE_RUNS = $(BUILD)/signoff/$(TOP) $(BUILD)/signoff/$(TOP)_b0 $(BUILD)/signoff/$(TOP)_c0 $(BUILD)/signoff/$(TOP)_d0

# every stepping's views from the signed-off layouts; it runs after make signoff and builds no layout
release:
	@for file in $(PNR_RESULTS)/6_final.odb $(PNR_FINAL)/$(TOP).gds $(B0_RESULTS)/6_final.odb $(B0_FINAL)/$(TOP).gds \
		$(C0_RESULTS)/6_final.odb $(C0_FINAL)/$(TOP).gds $(D0_DIR)/pnr/results/ihp-sg13g2/$(TOP)/base/6_final.odb \
		$(D0_DIR)/pnr/final/$(TOP).gds; do \
		test -s $$file || { echo "RELEASE FAIL $$file not found; run make signoff first"; exit 1; }; \
	done
	@for run in $(RELEASE_RUNS); do \
		test -s $$run/report.json || { echo "RELEASE FAIL no sign-off run in $$run; run make signoff first"; exit 1; }; \
		grep -q '"verdict": *"PASS"' $$run/report.json || { echo "RELEASE FAIL $$run is not SIGNOFF PASS"; exit 1; }; \
	done
	rm -rf $(RELEASE_DIR)
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(RELEASE_DIR)/a0 HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)
	$(MAKE) --no-print-directory b0-handoff HANDOFF_DIR=$(RELEASE_DIR)/b0 HANDOFF_SIGNOFF=$(BUILD)/signoff/$(TOP)_b0
	$(MAKE) --no-print-directory c0-handoff C0_HANDOFF_DIR=$(RELEASE_DIR)/c0
	$(MAKE) --no-print-directory c0-handoff $(D0_VARS) C0_HANDOFF_DIR=$(RELEASE_DIR)/d0
	cd $(RELEASE_DIR) && find a0 b0 c0 d0 -maxdepth 1 -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	$(PYTHON) scripts/check_release.py $(RELEASE_DIR) --top $(TOP) --steppings a0 b0 c0 d0 \
		--signoff a0=$(BUILD)/signoff/$(TOP)/report.json --signoff b0=$(BUILD)/signoff/$(TOP)_b0/report.json \
		--signoff c0=$(BUILD)/signoff/$(TOP)_c0/report.json --signoff d0=$(BUILD)/signoff/$(TOP)_d0/report.json \
		--summary $(RELEASE_DIR)/summary.json
