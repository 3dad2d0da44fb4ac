include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk
