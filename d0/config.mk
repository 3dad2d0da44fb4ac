include $(dir $(lastword $(MAKEFILE_LIST)))../c0/config.mk

export SRAM_BRANCH_DELAY = 3
