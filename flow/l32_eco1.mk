# Release 2.1: LOCK_RATIO resets to 0xFF, in metal on the 2.0 layout
#
# Included by the Makefile after flow/l32.mk. The 2.0 sources and the
# patches in l32_eco1/ are applied to a copy under $(L32E_SRC).

L32E_DIR := $(BUILD_DIR)/l32_eco1
L32E_SRC := $(L32E_DIR)/src
L32E_SYNTH_DIR := $(L32E_DIR)/synth
L32E_PNR_DIR := $(L32E_DIR)/pnr
L32E_PATCHES := $(L32_PATCHES) $(sort $(wildcard l32_eco1/*.patch))
L32E_RTL_FILES := $(addprefix $(L32E_SRC)/,$(RTL_FILES))
L32E_SIGNOFF_CONFIG := signoff/$(TOP)_l32_eco1.toml

.PHONY: l32-eco1-sources

# Patched copy of the RTL and bench
l32-eco1-sources: $(L32E_SRC)/.done
$(L32E_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(L32E_PATCHES)
	rm -rf $(L32E_SRC) && mkdir -p $(L32E_SRC)
	cp -r rtl tb $(L32E_SRC)/
	for patch in $(L32E_PATCHES); do \
		echo "l32-eco1-sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(L32E_SRC) < $$patch || exit 1; \
	done
	touch $@
