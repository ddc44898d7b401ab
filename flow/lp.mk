# Release 1.2: a new layout of the 1.1 function with gated macro clocks
#
# Included by the Makefile after flow/eco1.mk. The 1.0 sources, the ECO 1
# patches and the power patch in lp/ are applied to a copy under
# $(LP_SRC), and every stage of the 1.0 flow runs again on it in a make of
# its own with $(LP_DIR) as the build folder.

LP_DIR := $(BUILD_DIR)/lp
LP_SRC := $(LP_DIR)/src
LP_PNR_DIR := $(LP_DIR)/pnr
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml

# Size the core from the 1.0 netlist's standard-cell area
# The floorplan derives the outline, pins, macro places and straps from the
# netlist's area, and 1.2 keeps 1.0's floorplan exactly.
LP_FLOOR_CELL_AREA := 387965

LP_FLAGS = BUILD_DIR=$(LP_DIR) FLOW_VARIANT=lp PIN_REFERENCE_DEF=$(PNR_DIR)/floorplan.def TRUNK_REPAIR_ROUNDS="1 2 3 4 5 6" RTL_FILES="$(LP_RTL_FILES)" FLOOR_CELL_AREA=$(LP_FLOOR_CELL_AREA) \
	SIGNOFF_CONFIG=$(LP_SIGNOFF_CONFIG) XCHECK_RTL="$(LP_RTL_FILES)"

.PHONY: lp-bench-sim lp-bench-sim-selftest lp-sources lp-synth lp-floorplan lp-place lp-cts lp-route lp-gds lp-image lp-handoff lp-handoff-checks \
	lp-checks lp-check-trunk lp-check-clock-tree lp-scan-sim lp-xcheck lp-check-floorplan lp-check-same-floorplan \
	lp-check-same-floorplan-selftest lp-equivalence

# The pins are taken from the 1.0 floorplan (flow/settings_lp.tcl), which
# is made first.

# Patched copy of the RTL and bench
lp-sources: $(LP_SRC)/.done
$(LP_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		echo "lp-sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis and every layout stage, in the 1.0 flow
# The floorplan is a file of this make, because the 2.0 layout takes its
# outline from it, and two makes must not write it at once.
lp-synth lp-floorplan: lp-%: $(LP_SRC)/.done $(PNR_DIR)/floorplan.odb
	$(MAKE) $(LP_FLAGS) $*

lp-place lp-cts lp-route lp-gds: lp-%: $(LP_SRC)/.done $(LP_PNR_DIR)/floorplan.odb
	$(MAKE) $(LP_FLAGS) $*

$(LP_PNR_DIR)/floorplan.odb: $(LP_SRC)/.done $(PNR_DIR)/floorplan.odb
	$(MAKE) $(LP_FLAGS) floorplan

# Layout picture of the new layout
lp-image: lp-gds
	$(MAKE) $(LP_FLAGS) IMAGE_PNG=doc/layout_lp.png image

# Hand-off views and their checks
lp-handoff: lp-gds
	$(MAKE) $(LP_FLAGS) handoff

lp-handoff-checks: lp-gds
	$(MAKE) $(LP_FLAGS) $(ECO_HANDOFF_CHECKS)

# The project's own checks on the new layout
# The array index assertions stand in the patched RTL, so every bench run
# of lp-bench-sim holds them.
lp-checks: lp-check-trunk lp-check-clock-tree lp-scan-sim lp-xcheck lp-check-floorplan lp-check-same-floorplan \
	lp-bench-sim lp-bench-sim-selftest lp-equivalence

lp-check-trunk lp-check-clock-tree lp-scan-sim lp-xcheck lp-check-floorplan-final: lp-%: lp-gds
	$(MAKE) $(LP_FLAGS) $*

lp-check-floorplan: lp-check-floorplan-final

# Outline, pins, macro places and strap ends as in 1.0
lp-check-same-floorplan: lp-gds
	python3 scripts/check_same_floorplan.py $(PNR_DIR)/final.def $(LP_PNR_DIR)/final.def

lp-check-same-floorplan-selftest: lp-gds
	python3 tests/cases/same_floorplan_faults.py $(PNR_DIR)/final.def $(LP_PNR_DIR)/final.def $(LP_DIR)/floorplan_faults

# Routed netlist against the patched RTL
lp-equivalence: lp-gds
	EQUIVALENCE_NETLIST=$(LP_PNR_DIR)/final.v $(PROVE_EQUIVALENCE) $(TOP) $(LP_PNR_DIR) $(LP_SYNTH_DIR) $(LP_RTL_FILES)

# Every bench run on the patched sources in the four-state simulator
# Sign-off runs the bench in Verilator only; this run stands beside it.
LP_SIM_RUNS ?=
lp-bench-sim: lp-sources
	ln -sfnT $(abspath tests) $(LP_SRC)/tests
	ln -sfnT $(abspath tools) $(LP_SRC)/tools
	BUILD=$(abspath $(LP_DIR)/bench_sim) bash $(LP_SRC)/tb/run.sh --sim $(LP_SIM_RUNS)

# Show that the same runs fail when the grid dump uses its read data a
# cycle late (the read-use assertions of the power patch)
lp-bench-sim-selftest: lp-sources
	rm -rf $(LP_DIR)/read_use_late && mkdir -p $(LP_DIR)/read_use_late
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_DIR)/read_use_late/
	patch -p1 --no-backup-if-mismatch -d $(LP_DIR)/read_use_late < tests/faults/read_use_late.patch
	ln -sfnT $(abspath tests) $(LP_DIR)/read_use_late/tests
	ln -sfnT $(abspath tools) $(LP_DIR)/read_use_late/tools
	if BUILD=$(abspath $(LP_DIR)/read_use_late/sim) bash $(LP_DIR)/read_use_late/tb/run.sh --sim mixed; then \
		echo "lp-bench-sim-selftest: the late read use passed the bench"; exit 1; \
	fi
	grep -q 'valid5' $(LP_DIR)/read_use_late/sim/mixed.log
	@echo "lp-bench-sim-selftest: the late read use failed the bench as it must"

# Unknown outputs after reset on the patched RTL alone, for CI
.PHONY: lp-xcheck-rtl
lp-xcheck-rtl: $(LP_SRC)/.done
	$(MAKE) xcheck-rtl XCHECK_RTL="$(LP_RTL_FILES)" SIM_DIR=$(LP_DIR)/sim

# Setup slack of each SRAM select at the slow corner, on 1.1 and on 1.2
.PHONY: lp-select-slack
lp-select-slack: lp-gds eco-gds
	mkdir -p $(ECO_DIR)/reports $(LP_DIR)/reports
	CHECK_DEF=$(ECO_PNR_DIR)/final.def CHECK_SPEF=$(ECO_PNR_DIR)/final_ss.spef \
		SELECT_TABLE=$(ECO_DIR)/reports/select_slack.csv $(PNR) scripts/select_slack.tcl
	CHECK_DEF=$(LP_PNR_DIR)/final.def CHECK_SPEF=$(LP_PNR_DIR)/final_ss.spef \
		SELECT_TABLE=$(LP_DIR)/reports/select_slack.csv $(PNR) scripts/select_slack.tcl

