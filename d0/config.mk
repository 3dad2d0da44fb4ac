include $(dir $(lastword $(MAKEFILE_LIST)))../c0/config.mk

# every stage times each corner with the sign-off's scaling of the extracted capacitance
export CORNER_C_SCALE = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/d0/layer_rc.tcl
export TIMING_ECO_SETUP_MARGIN = 0.2
export SRAM_BRANCH_DELAY = 3
