include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# placement: the read-modify-write datapaths are not fenced, so the density target spreads the channel mouths
export PLACE_DENSITY = 0.56
