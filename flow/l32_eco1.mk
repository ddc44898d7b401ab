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

# The released 2.0 layout and its views
# They come from the 2.0 flow; this rule only builds them where they are
# missing, since a stage of 2.0 that make found out of date would rebuild
# the released layout.
L32E_START := $(L32_PNR_DIR)/final.odb $(L32_PNR_DIR)/final.def $(L32_PNR_DIR)/final.gds $(L32_DIR)/views/.done
$(L32E_START) &:
	$(MAKE) l32-gds

# Synthesis of the patched RTL, the reference for the routed netlist
.PHONY: l32-eco1-synth
l32-eco1-synth: $(L32E_SYNTH_DIR)/$(TOP).v
$(L32E_SYNTH_DIR)/$(TOP).v: VIEWS := $(L32_DIR)/views
$(L32E_SYNTH_DIR)/$(TOP).v: $(L32E_SRC)/.done $(SYNTH_SDC) constraints/func.sdc constraints/common.tcl tools/synth.tcl \
		$(L32_DIR)/views/.done
	mkdir -p $(L32E_SYNTH_DIR)
	$(SYNTHESIZE) netlist $(L32E_SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(L32E_RTL_FILES) 2>&1 | tee $(L32E_SYNTH_DIR)/synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	test -s $@

# Spare map from the 2.0 database
# The table is kept in l32_eco1/; l32-eco1-map writes it anew, and
# l32-eco1-map-check shows that the kept table is what the database gives.
L32E_MAP := l32_eco1/spare_map.csv
L32E_REPORTS := $(L32E_DIR)/reports
L32E_ROUTE_DIR := $(L32E_DIR)/route
L32E_FLAGS = BUILD_DIR=$(L32_DIR) FLOW_VARIANT=l32
L32E_FLOW_FILES := flow/settings.tcl flow/settings_lp.tcl flow/settings_l32.tcl flow/setup.tcl tools/hooks.tcl \
	flow/l32_eco1_common.tcl
L32E_MAP_RUN = MAP_START=$(L32_PNR_DIR)/final.odb MAP_SPEF=$(L32_PNR_DIR)/final_ss.spef MAP_WORK=$(L32E_DIR)/map \
	$(L32E_FLAGS) $(PNR) scripts/spare_map.tcl

.PHONY: l32-eco1-map l32-eco1-map-check l32-eco1-map-check-selftest
l32-eco1-map: $(L32E_START)
	mkdir -p $(L32E_DIR)/map
	MAP_OUT=$(L32E_MAP) $(L32E_MAP_RUN) 2>&1 | tee $(L32E_DIR)/map/spare_map.log; test $${PIPESTATUS[0]} -eq 0

l32-eco1-map-check: $(L32E_START) $(L32E_MAP)
	mkdir -p $(L32E_DIR)/map
	MAP_OUT=$(L32E_DIR)/map/spare_map.csv $(L32E_MAP_RUN) > $(L32E_DIR)/map/spare_map.log 2>&1
	diff $(L32E_MAP) $(L32E_DIR)/map/spare_map.csv
	@echo "l32-eco1-map-check: $(L32E_MAP) is what the 2.0 database gives"

# Show that the comparison fails on a table whose spare was swapped by hand
l32-eco1-map-check-selftest: l32-eco1-map-check
	sed -e '0,/spare_059_0/s//spare_060_0/' $(L32E_MAP) > $(L32E_DIR)/map/swapped.csv
	if diff -q $(L32E_DIR)/map/swapped.csv $(L32E_DIR)/map/spare_map.csv; then \
		echo "l32-eco1-map-check-selftest: a swapped spare passed the comparison"; exit 1; \
	fi
	@echo "l32-eco1-map-check-selftest: a swapped spare failed the comparison as it must"

# Reconnect the spares on a copy of the 2.0 database
# The kept nets' wiring is then cut back to what still serves, and the
# scratch layout for the router is written beside the base layout.
.PHONY: l32-eco1-patch l32-eco1-plan l32-eco1-route l32-eco1-finish l32-eco1-gds
l32-eco1-patch: $(L32E_ROUTE_DIR)/base.def
$(L32E_ROUTE_DIR)/base.def: $(L32_PNR_DIR)/final.odb $(L32_PNR_DIR)/final.def $(L32E_MAP) flow/l32_eco1_patch.tcl \
		scripts/eco_keep_wiring.py scripts/def_splice.py $(L32E_FLOW_FILES)
	mkdir -p $(L32E_PNR_DIR) $(L32E_REPORTS)
	L32E_START=$(L32_PNR_DIR)/final.odb L32E_MAP=$(L32E_MAP) L32E_PNR_DIR=$(L32E_PNR_DIR) L32E_REPORT_DIR=$(L32E_REPORTS) \
		$(L32E_FLAGS) $(PNR) flow/l32_eco1_patch.tcl 2>&1 | tee $(L32E_PNR_DIR)/patch.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/eco_keep_wiring.py split $(L32_PNR_DIR)/final.def $(L32E_PNR_DIR)/patch.def \
		$(L32E_REPORTS)/changed_nets.txt $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		$(L32E_ROUTE_DIR) 2>&1 | tee $(L32E_PNR_DIR)/split.log; test $${PIPESTATUS[0]} -eq 0

# Global routes of the changed nets and their timing
# Setup, transition and load at ss aged and hold at ff are read on the
# planned routes and judged before any detailed routing.
L32E_ROUTE_RUN = L32E_SCRATCH_DEF=$(L32E_ROUTE_DIR)/scratch_in.def L32E_NETS=$(L32E_ROUTE_DIR)/route_nets.txt \
	L32E_WORK=$(L32E_ROUTE_DIR) L32E_REPORT_DIR=$(L32E_REPORTS) $(L32E_FLAGS)
L32E_TIMING_FILES := flow/corners.tcl constraints/func.sdc constraints/shift.sdc constraints/common.tcl
l32-eco1-plan: $(L32E_REPORTS)/planned.done
$(L32E_REPORTS)/planned.done: $(L32E_ROUTE_DIR)/base.def flow/l32_eco1_route.tcl flow/l32_eco1_plan.tcl $(L32E_TIMING_FILES)
	rm -f $@
	L32E_PLAN_ONLY=1 $(L32E_ROUTE_RUN) $(PNR) flow/l32_eco1_route.tcl 2>&1 | tee $(L32E_PNR_DIR)/global_route.log; \
		test $${PIPESTATUS[0]} -eq 0
	L32E_BASE_DEF=$(L32E_ROUTE_DIR)/base.def L32E_MAP=$(L32E_MAP) L32E_CHANGED=$(L32E_REPORTS)/changed_nets.txt \
		L32E_LENGTHS=$(L32E_REPORTS)/planned_length.txt L32E_KEPT=$(L32E_ROUTE_DIR)/kept.tsv \
		L32E_START_DIR=$(L32_PNR_DIR) L32E_WORK=$(L32E_DIR)/plan L32E_REPORT_DIR=$(L32E_REPORTS) $(L32E_FLAGS) \
		$(PNR) flow/l32_eco1_plan.tcl 2>&1 | tee $(L32E_PNR_DIR)/plan.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# Show that the judgement at the planned routes fails when every planned
# wire is ten times as long
.PHONY: l32-eco1-plan-selftest
l32-eco1-plan-selftest: $(L32E_REPORTS)/planned.done
	mkdir -p $(L32E_DIR)/plan_fault
	if L32E_LENGTH_SCALE=10 L32E_BASE_DEF=$(L32E_ROUTE_DIR)/base.def L32E_MAP=$(L32E_MAP) \
		L32E_CHANGED=$(L32E_REPORTS)/changed_nets.txt L32E_LENGTHS=$(L32E_REPORTS)/planned_length.txt \
		L32E_KEPT=$(L32E_ROUTE_DIR)/kept.tsv L32E_START_DIR=$(L32_PNR_DIR) L32E_WORK=$(L32E_DIR)/plan_fault \
		L32E_REPORT_DIR=$(L32E_DIR)/plan_fault $(L32E_FLAGS) $(PNR) flow/l32_eco1_plan.tcl \
		> $(L32E_DIR)/plan_fault/plan.log 2>&1; then \
		echo "l32-eco1-plan-selftest: wires ten times as long passed the judgement"; exit 1; \
	fi
	grep '^l32_eco1_plan: planned routes:' $(L32E_DIR)/plan_fault/plan.log
	grep -A3 '^FAIL' $(L32E_DIR)/plan_fault/planned_timing.rpt
	grep -q '^transition .* ns on ' $(L32E_DIR)/plan_fault/planned_timing.rpt
	@echo "l32-eco1-plan-selftest: wires ten times as long failed the judgement as it must"

# Detailed routes on met1 to met3 with every other wire held, joined into
# the base layout
l32-eco1-route: $(L32E_PNR_DIR)/routed.def
$(L32E_PNR_DIR)/routed.def: $(L32E_REPORTS)/planned.done flow/l32_eco1_route.tcl scripts/eco_keep_wiring.py \
		scripts/def_splice.py
	L32E_BASE_DEF=$(L32E_ROUTE_DIR)/base.def L32E_KEPT=$(L32E_ROUTE_DIR)/kept.tsv L32E_ROUTED=$@ $(L32E_ROUTE_RUN) \
		$(PNR) flow/l32_eco1_route.tcl 2>&1 | tee $(L32E_PNR_DIR)/route.log; test $${PIPESTATUS[0]} -eq 0

# Checks, netlist and parasitics of the joined layout
l32-eco1-finish: $(L32E_PNR_DIR)/final.done
$(L32E_PNR_DIR)/final.v $(L32E_PNR_DIR)/final.def $(foreach corner,$(CORNER_NAMES),$(L32E_PNR_DIR)/final_$(corner).spef): \
	$(L32E_PNR_DIR)/final.done
$(L32E_PNR_DIR)/final.done: $(L32E_PNR_DIR)/routed.def flow/l32_eco1_finish.tcl $(L32E_TIMING_FILES)
	rm -f $@
	L32E_ROUTED=$< L32E_MAP=$(L32E_MAP) L32E_PNR_DIR=$(L32E_PNR_DIR) L32E_REPORT_DIR=$(L32E_REPORTS) $(L32E_FLAGS) \
		$(PNR) flow/l32_eco1_finish.tcl 2>&1 | tee $(L32E_PNR_DIR)/finish.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

l32-eco1-gds: $(L32E_PNR_DIR)/final.gds
$(L32E_PNR_DIR)/final.gds: $(L32E_PNR_DIR)/final.done scripts/gds.py
	python3 scripts/gds.py $(L32E_PNR_DIR)/final.def $@ --views $(L32_DIR)/views --top $(TOP) 2>&1 | \
		tee $(L32E_PNR_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0

# The project's own checks on the ECO layout
.PHONY: l32-eco1-checks l32-eco1-check-cells l32-eco1-check-trunk l32-eco1-check-clock-tree l32-eco1-scan-sim \
	l32-eco1-xcheck l32-eco1-check-floorplan l32-eco1-equivalence l32-eco1-compare-gds l32-eco1-compare-gds-selftest
l32-eco1-checks: l32-eco1-map-check-selftest l32-eco1-plan-selftest l32-eco1-check-cells l32-eco1-check-trunk l32-eco1-check-clock-tree \
	l32-eco1-scan-sim l32-eco1-xcheck l32-eco1-check-floorplan l32-eco1-check-floorplan-selftest l32-eco1-equivalence \
	l32-eco1-compare-gds l32-eco1-compare-gds-selftest

# Every cell of 2.0 in place, none added or removed
l32-eco1-check-cells: $(L32E_PNR_DIR)/final.done
	mkdir -p $(L32E_DIR)/cells
	echo "# Release 2.1 removes no cell" > $(L32E_DIR)/cells/removed_cells.txt
	echo "# Release 2.1 adds no cell" > $(L32E_DIR)/cells/added_cells.txt
	python3 scripts/check_eco_cells.py $(L32_PNR_DIR)/final.def $(L32E_PNR_DIR)/final.def \
		$(L32E_DIR)/cells/removed_cells.txt $(L32E_DIR)/cells/added_cells.txt

l32-eco1-check-trunk: $(L32E_PNR_DIR)/final.done
	CHECK_DEF=$(L32E_PNR_DIR)/final.def $(L32E_FLAGS) $(PNR) scripts/check_trunk.tcl

l32-eco1-check-clock-tree: $(L32E_PNR_DIR)/final.done
	status=0; for corner in $(CORNER_NAMES); do \
		CHECK_CORNER=$$corner CHECK_DEF=$(L32E_PNR_DIR)/final.def CHECK_SPEF=$(L32E_PNR_DIR)/final_$$corner.spef \
			$(L32E_FLAGS) $(PNR) scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

l32-eco1-scan-sim: $(L32E_PNR_DIR)/final.done
	$(MAKE) scan-sim NETLIST=$(L32E_PNR_DIR)/final.v SIM_DIR=$(L32E_DIR)/sim

# Unknown outputs after reset, on the patched RTL and on the routed netlist
l32-eco1-xcheck: $(L32E_PNR_DIR)/final.done $(L32E_SRC)/.done
	$(MAKE) xcheck XCHECK_RTL="$(L32E_RTL_FILES)" XCHECK_NETLIST=$(L32E_PNR_DIR)/final.v SIM_DIR=$(L32E_DIR)/sim

# Floorplan and scan rules, with the spares of the map wired as it gives
# and every other spare open and tied
l32-eco1-check-floorplan: $(L32E_PNR_DIR)/final.done $(L32E_MAP)
	$(L32E_FLAGS) python3 scripts/check_floorplan.py --legal --used-spares $(L32E_MAP) \
		$(L32_PNR_DIR)/floorplan.def $(L32E_PNR_DIR)/final.def

# Show that the check fails on a map whose NAND2 takes its tie from the low
# output
.PHONY: l32-eco1-check-floorplan-selftest
l32-eco1-check-floorplan-selftest: $(L32E_PNR_DIR)/final.done $(L32E_MAP)
	mkdir -p $(L32E_DIR)/floorplan_faults
	sed -e '0,/nand2_2,\([0-9]*\),A,B=HI/s//nand2_2,\1,A,B=LO/' $(L32E_MAP) > $(L32E_DIR)/floorplan_faults/wrong_tie.csv
	! cmp -s $(L32E_MAP) $(L32E_DIR)/floorplan_faults/wrong_tie.csv
	if $(L32E_FLAGS) python3 scripts/check_floorplan.py --legal --used-spares $(L32E_DIR)/floorplan_faults/wrong_tie.csv \
		$(L32_PNR_DIR)/floorplan.def $(L32E_PNR_DIR)/final.def > $(L32E_DIR)/floorplan_faults/wrong_tie.log 2>&1; then \
		echo "l32-eco1-check-floorplan-selftest: a wrong tie passed the check"; exit 1; \
	fi
	grep 'FAIL used spare input' $(L32E_DIR)/floorplan_faults/wrong_tie.log
	@echo "l32-eco1-check-floorplan-selftest: a wrong tie failed the check as it must"

# Routed netlist against the resynthesized patched RTL
l32-eco1-equivalence: VIEWS := $(L32_DIR)/views
l32-eco1-equivalence: $(L32E_PNR_DIR)/final.done $(L32E_SYNTH_DIR)/$(TOP).v
	EQUIVALENCE_NETLIST=$(L32E_PNR_DIR)/final.v $(PROVE_EQUIVALENCE) $(TOP) $(L32E_PNR_DIR) $(L32E_SYNTH_DIR) \
		$(L32E_RTL_FILES)

# Masks of 2.0 and 2.1, layer by layer
# Nothing below mcon may change, nor the layers that the sign-off holds
# frozen.
L32E_FIXED_LAYERS := via3,met4,via4,met5
l32-eco1-compare-gds: $(L32E_PNR_DIR)/final.gds $(L32_PNR_DIR)/final.gds
	python3 scripts/compare_gds_layers.py $(L32_PNR_DIR)/final.gds $(L32E_PNR_DIR)/final.gds \
		--fixed $(L32E_FIXED_LAYERS) 2>&1 | tee $(L32E_REPORTS)/gds_layers.txt; test $${PIPESTATUS[0]} -eq 0

# Show that the comparison fails when one cell of the 2.1 stream is moved
l32-eco1-compare-gds-selftest: $(L32E_PNR_DIR)/final.gds $(L32_PNR_DIR)/final.gds
	mkdir -p $(L32E_DIR)/gds_faults
	python3 tests/cases/gds_moved_cell.py $(L32E_PNR_DIR)/final.gds $(L32E_DIR)/gds_faults/moved_cell.gds
	if python3 scripts/compare_gds_layers.py $(L32_PNR_DIR)/final.gds $(L32E_DIR)/gds_faults/moved_cell.gds \
		--fixed $(L32E_FIXED_LAYERS) > $(L32E_DIR)/gds_faults/moved_cell.log 2>&1; then \
		echo "l32-eco1-compare-gds-selftest: a moved cell passed the comparison"; exit 1; \
	fi
	grep '^compare_gds_layers: FAIL' $(L32E_DIR)/gds_faults/moved_cell.log
	grep -q '^compare_gds_layers: FAIL 66/20 (poly)' $(L32E_DIR)/gds_faults/moved_cell.log
	@echo "l32-eco1-compare-gds-selftest: a moved cell failed the comparison as it must"
