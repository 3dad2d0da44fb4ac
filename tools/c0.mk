C0_DIR := $(BUILD)/c0
C0_SRC := $(C0_DIR)/src
C0_PERIOD := 6.25
C0_RTL_FILES = $(addprefix $(C0_SRC)/,$(RTL_FILES))
C0_PATCHES := $(wildcard c0/rtl.patch)
C0_BENCH := $(C0_SRC)/tb/$(TOP)_tb.sv

.PHONY: c0-src c0-sim c0-exact

# B0's patched sources with C0's own changes applied, in a copy
c0-src: $(C0_SRC)/.patched

SOURCES_c0_src = $(C0_PATCHES)
$(C0_SRC)/.patched: $(B0_SRC)/.patched $(call content,c0_src)
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r $(B0_SRC)/rtl $(B0_SRC)/tb $(B0_SRC)/formal $(C0_SRC)/
	for patch in $(C0_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(C0_SRC) < $$patch || exit 1; done
	touch $@

# the locked bench on C0's RTL, at C0's period
c0-sim: $(C0_SRC)/.patched
	$(MAKE) --no-print-directory sim SIM_RTL="$(C0_RTL_FILES)" SIM_TB="$(C0_BENCH)" SIM_DIR=$(C0_DIR)/sim \
		SIM_PERIOD=$(C0_PERIOD)
