include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# placement: the read-modify-write datapaths are not fenced, so the density target spreads the channel mouths
export PLACE_DENSITY = 0.56

# the reset's distribution as a tree of its own, then A0's supply check
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/c0/place_hooks.tcl

# placement, tree and route repair see each corner's wires as the sign-off's extraction reads them
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
