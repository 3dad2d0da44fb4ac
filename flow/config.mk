FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = cov_raster
export DESIGN_NICKNAME = cov_raster
export PLATFORM = ihp-sg13g2

# inputs: the synthesized scan-free netlist, its constraints and the generated floorplan
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/cov_raster.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cov_raster.sdc
export FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/pnr/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk

# macros, with views at both corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/spare_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
# the macro placer still runs after the hook and would lay soft blockages of this halo around every
# fixed macro; the platform's 40 um would close most of each 100 um channel
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/channel_fences.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/spare_place.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pdn_check.tcl

# clock tree
# the kit's fanout limit of 8 binds the tree too; without a skew bound the tree builder spends skew on timing
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL = $(FLOW_DIR)/sram_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export LAYOUT_SDC_FILE := $(SDC_FILE)
# hold into the macros needs the margin
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# macro input slew, then setup and hold on the extracted wires, timed as the sign-off's extraction reads each
# corner, with a margin for what remains
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hooks.tcl
export CORNER_C_SCALE = slow 1.12 fast 0.88
export TIMING_ECO_SETUP_MARGIN = 0.2
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
