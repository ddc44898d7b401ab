# Release 2.0: the 1.2 function at 32 lanes, laid out anew with spare cells
#
# Included by the Makefile after flow/lp.mk. The 1.2 sources and the
# derivative patch in l32/ are applied to a copy under $(L32_SRC), and every
# stage of the flow runs again on it in a make of its own with $(L32_DIR) as
# the build folder. The outline comes from the 1.2 floorplan and the pins
# from the 1.0 floorplan, as at 1.2.

L32_DIR := $(BUILD_DIR)/l32
L32_SRC := $(L32_DIR)/src
L32_PNR_DIR := $(L32_DIR)/pnr
L32_SYNTH_DIR := $(L32_DIR)/synth
L32_PATCHES := $(LP_PATCHES) $(sort $(wildcard l32/*.patch))
L32_RTL_FILES := $(addprefix $(L32_SRC)/,$(RTL_FILES))
L32_SIGNOFF_CONFIG := signoff/$(TOP)_l32.toml
L32_CASES := tests/cases_l32

L32_FLAGS = BUILD_DIR=$(L32_DIR) FLOW_VARIANT=l32 PIN_REFERENCE_DEF=$(PNR_DIR)/floorplan.def \
	OUTLINE_REFERENCE_DEF=$(LP_PNR_DIR)/floorplan.def TRUNK_REPAIR_ROUNDS="1 2 3 4 5 6" RTL_FILES="$(L32_RTL_FILES)" \
	SIGNOFF_CONFIG=$(L32_SIGNOFF_CONFIG) XCHECK_RTL="$(L32_RTL_FILES)"

.PHONY: l32-sources l32-synth l32-floorplan l32-place l32-cts l32-route l32-gds

# Patched copy of the RTL and bench
l32-sources: $(L32_SRC)/.done
$(L32_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(L32_PATCHES)
	rm -rf $(L32_SRC) && mkdir -p $(L32_SRC)
	cp -r rtl tb $(L32_SRC)/
	for patch in $(L32_PATCHES); do \
		echo "l32-sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(L32_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis and every layout stage
# The floorplan takes its outline from the 1.2 floorplan.
l32-synth: l32-%: $(L32_SRC)/.done
	$(MAKE) $(L32_FLAGS) $*

l32-floorplan l32-place l32-cts l32-route l32-gds: l32-%: $(L32_SRC)/.done $(PNR_DIR)/floorplan.odb $(LP_PNR_DIR)/floorplan.odb
	$(MAKE) $(L32_FLAGS) $*


# Spare cluster trial on a copy of the 1.2 layout
# Five clusters are added to the 1.2 clock tree stage, each flip-flop on
# the leaf net of its nearest register, and the result goes through the
# flow's constraint and placement checks, sign-off's early, structure and
# equivalence checks, and the equivalence checker against the 1.2 RTL.
L32_TRIAL_DIR := $(L32_DIR)/spare_trial
.PHONY: l32-spare-trial
l32-spare-trial: $(LP_PNR_DIR)/cts.odb
	rm -rf $(L32_TRIAL_DIR) && mkdir -p $(L32_TRIAL_DIR)
	SPARE_TRIAL_DIR=$(L32_TRIAL_DIR) SPARE_TRIAL_START=$(LP_PNR_DIR)/cts.odb SPARE_TRIAL_CLUSTERS="11 37 52 77 90" \
		BUILD_DIR=$(LP_DIR) FLOW_VARIANT=l32 $(PNR) flow/spare_trial.tcl 2>&1 | tee $(L32_TRIAL_DIR)/trial.log; \
		test $${PIPESTATUS[0]} -eq 0
	sed -e 's#build/lp/pnr/final.def#$(L32_TRIAL_DIR)/trial.def#' -e '/^\[frozen\]/,$$d' $(LP_SIGNOFF_CONFIG) \
		> $(L32_TRIAL_DIR)/trial.toml
	signoff run $(L32_TRIAL_DIR)/trial.toml --only structure,equiv -j $(THREADS) --out $(L32_TRIAL_DIR)/signoff
	signoff run $(LP_SIGNOFF_CONFIG) --early $(L32_TRIAL_DIR)/trial.def -j $(THREADS) --out $(L32_TRIAL_DIR)/signoff-early
	EQUIVALENCE_NETLIST=$(L32_TRIAL_DIR)/trial.v $(PROVE_EQUIVALENCE) $(TOP) $(L32_TRIAL_DIR) $(LP_SYNTH_DIR) $(LP_RTL_FILES)

# Layout picture with the spare clusters marked
# The highlight commands only work with the GUI, so it is started and
# drawn off screen. The time limit stops a GUI that never exits.
l32-image: l32-gds
	DEF=$(L32_PNR_DIR)/final.def VIEWS=$(L32_DIR)/views IMAGE=$(L32_PNR_DIR)/layout_spares.png QT_QPA_PLATFORM=offscreen \
		timeout 600 $(OPENROAD) -gui -no_init -exit scripts/spare_image.tcl 2>&1 | tee $(L32_PNR_DIR)/spare_image.log; \
		test $${PIPESTATUS[0]} -eq 0
	convert $(L32_PNR_DIR)/layout_spares.png -resize 900x -colors 64 doc/layout_l32.png
	test $$(stat -c %s doc/layout_l32.png) -le 300000

# Hand-off views, their checks and the spare cell list
.PHONY: l32-image l32-handoff l32-handoff-checks l32-spare-list
l32-handoff: l32-gds
	$(MAKE) $(L32_FLAGS) handoff
	python3 scripts/spare_list.py $(L32_PNR_DIR)/final.def $(L32_DIR)/handoff/$(TOP)_spares.csv

l32-handoff-checks: l32-gds
	$(MAKE) $(L32_FLAGS) $(ECO_HANDOFF_CHECKS)

# The project's own checks on the new layout
# The array index assertions stand in the patched RTL, so every run of
# l32-bench-sim holds them.
.PHONY: l32-checks l32-check-trunk l32-check-clock-tree l32-scan-sim l32-xcheck l32-check-floorplan \
	l32-check-floorplan-final l32-check-utilization-selftest l32-check-same-floorplan \
	l32-check-same-floorplan-selftest l32-equivalence
l32-checks: l32-check-trunk l32-check-clock-tree l32-scan-sim l32-xcheck l32-check-floorplan \
	l32-check-utilization-selftest l32-check-same-floorplan l32-check-same-floorplan-selftest \
	l32-equivalence cases-check l32-bench-sim

l32-check-trunk l32-check-clock-tree l32-scan-sim l32-xcheck l32-check-floorplan-final: l32-%: l32-gds
	$(MAKE) $(L32_FLAGS) $*

l32-check-floorplan: l32-check-floorplan-final

# Show that the floorplan check fails when the netlist's area is taken as
# 1.0's fixed figure instead of measured
l32-check-utilization-selftest: l32-gds
	if FLOOR_CELL_AREA=$(LP_FLOOR_CELL_AREA) FLOW_VARIANT=l32 BUILD_DIR=$(L32_DIR) python3 scripts/check_floorplan.py \
		--legal $(L32_PNR_DIR)/floorplan.def $(L32_PNR_DIR)/final.def > $(L32_DIR)/utilization_selftest.log 2>&1; then \
		echo "l32-check-utilization-selftest: 1.0's cell area passed the check"; exit 1; \
	fi
	grep 'FAIL utilization' $(L32_DIR)/utilization_selftest.log
	@echo "l32-check-utilization-selftest: 1.0's cell area failed the check as it must"

# Outline, pins, macro places and strap ends as in 1.0
l32-check-same-floorplan: l32-gds
	python3 scripts/check_same_floorplan.py $(PNR_DIR)/final.def $(L32_PNR_DIR)/final.def

l32-check-same-floorplan-selftest: l32-gds
	python3 tests/cases/same_floorplan_faults.py $(PNR_DIR)/final.def $(L32_PNR_DIR)/final.def $(L32_DIR)/floorplan_faults

# Routed netlist against the patched RTL
l32-equivalence: l32-gds
	EQUIVALENCE_NETLIST=$(L32_PNR_DIR)/final.v $(PROVE_EQUIVALENCE) $(TOP) $(L32_PNR_DIR) $(L32_SYNTH_DIR) $(L32_RTL_FILES)

# Unknown outputs after reset on the patched RTL alone, for CI
.PHONY: l32-xcheck-rtl
l32-xcheck-rtl: $(L32_SRC)/.done
	$(MAKE) xcheck-rtl XCHECK_RTL="$(L32_RTL_FILES)" SIM_DIR=$(L32_DIR)/sim
