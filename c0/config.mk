include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# placement: the read-modify-write datapaths are not fenced, so the density target spreads the channel mouths
export PLACE_DENSITY = 0.56

# routing: the macro input slew repair of A0, then setup and hold on the extracted wires
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/c0/route_hooks.tcl

# the reset's distribution as a tree of its own, then A0's supply check
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/c0/place_hooks.tcl

# every stage times each corner with the sign-off's scaling of the extracted capacitance
export CORNER_C_SCALE = slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
export TIMING_ECO_SETUP_MARGIN = 0.2
