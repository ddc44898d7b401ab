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
L32E_START := $(L32_PNR_DIR)/final.odb $(L32_PNR_DIR)/final.def $(L32_PNR_DIR)/final.gds
$(L32E_START) &:
	$(MAKE) l32-gds

$(L32_DIR)/views/.done:
	$(MAKE) $(L32_FLAGS) views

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
	status=0; for corner in $(CORNER_NAMES); do for mode in $(CLOCK_CHECK_MODES); do \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(L32E_PNR_DIR)/final.def CHECK_SPEF=$(L32E_PNR_DIR)/final_$$corner.spef \
			$(L32E_FLAGS) $(PNR) scripts/check_clock_tree.tcl || status=1; \
	done; done; exit $$status

l32-eco1-scan-sim: $(L32E_PNR_DIR)/final.done
	$(MAKE) scan-sim NETLIST=$(L32E_PNR_DIR)/final.v SIM_DIR=$(L32E_DIR)/sim

# Unknown outputs after reset on the patched RTL alone, for CI
.PHONY: l32-eco1-xcheck-rtl
l32-eco1-xcheck-rtl: $(L32E_SRC)/.done
	$(MAKE) xcheck-rtl XCHECK_RTL="$(L32E_RTL_FILES)" SIM_DIR=$(L32E_DIR)/sim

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

# Hand-off views of release 2.1
# The rules of flow/handoff.mk and the Makefile run on the ECO layout in a
# make of their own with $(L32E_DIR) as the build folder, as for ECO 1.
# The ECO's stage outputs are taken as they stand, since the inner make
# sees them as outputs of the 1.0 stages and would rebuild them.
L32E_HANDOFF_DIR := $(L32E_DIR)/handoff
L32E_STAGE_OUTPUTS := $(L32E_PNR_DIR)/eco.done $(L32E_PNR_DIR)/final.def $(L32E_PNR_DIR)/final.gds \
	$(L32E_PNR_DIR)/final.v $(foreach corner,$(CORNER_NAMES),$(L32E_PNR_DIR)/final_$(corner).spef) \
	$(L32E_SYNTH_DIR)/$(TOP).v $(L32E_DIR)/views/.done
L32E_HANDOFF_FLAGS = BUILD_DIR=$(L32E_DIR) FLOW_VARIANT=l32 SIGNOFF_CONFIG=$(L32E_SIGNOFF_CONFIG) \
	$(addprefix -o ,$(L32E_STAGE_OUTPUTS))
L32E_SPARE_LIST = python3 scripts/spare_list.py $(L32E_PNR_DIR)/final.def $(L32E_HANDOFF_DIR)/$(TOP)_spares.csv \
	--used $(L32E_MAP)

.PHONY: l32-eco1-handoff-inputs l32-eco1-handoff l32-eco1-handoff-checks l32-eco1-compare-lef \
	l32-eco1-compare-lef-selftest

# Link the 2.0 SRAM views and check the layout that sign-off times
# Sign-off takes the layout from its configuration, so the final.def it
# names must be the one handed off.
l32-eco1-handoff-inputs: $(L32E_PNR_DIR)/final.gds
	ln -sfnT ../l32/views $(L32E_DIR)/views
	layout=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' \
		$(L32E_SIGNOFF_CONFIG)) || exit 1; \
		cmp -s $$layout $(L32E_PNR_DIR)/final.def || \
		{ echo "l32-eco1-handoff: $(L32E_SIGNOFF_CONFIG) names $$layout, which is not $(L32E_PNR_DIR)/final.def"; exit 1; }

# Views, constraints and the spare list with the used spares marked
l32-eco1-handoff: l32-eco1-handoff-inputs
	$(MAKE) $(L32E_HANDOFF_FLAGS) handoff
	$(L32E_SPARE_LIST)

# Hand-off checks and their self-tests, then the abstract against 2.0's
# The inner hand-off rule lays the folder out anew, so the spare list is
# written again after it.
l32-eco1-handoff-checks: l32-eco1-handoff-inputs
	$(MAKE) $(L32E_HANDOFF_FLAGS) $(ECO_HANDOFF_CHECKS)
	$(L32E_SPARE_LIST)
	$(MAKE) l32-eco1-compare-lef l32-eco1-compare-lef-selftest

# Abstract of release 2.0
# The 2.0 hand-off's abstract is taken where it was built. Otherwise the
# hand-off's own view script writes it from the 2.0 database into a scratch
# folder, so that nothing under the 2.0 build changes. That session also
# writes a timing model from the router's extraction, which is not used.
L32E_LEF_SCRATCH := $(L32E_DIR)/l32_lef
L32E_LEF_BUILT := $(firstword $(wildcard $(L32_DIR)/handoff/$(TOP).lef $(L32_PNR_DIR)/$(TOP).lef))
L32E_LEF_REFERENCE := $(or $(L32E_LEF_BUILT),$(L32E_LEF_SCRATCH)/pnr/$(TOP).lef)

$(L32E_LEF_SCRATCH)/pnr/$(TOP).lef: $(L32_PNR_DIR)/final.odb $(L32_PNR_DIR)/final_ss.spef flow/views.tcl
	rm -rf $(L32E_LEF_SCRATCH) && mkdir -p $(L32E_LEF_SCRATCH)/pnr
	ln -s $(abspath $(L32_DIR)/views) $(L32E_LEF_SCRATCH)/views
	ln -s $(abspath $(L32_PNR_DIR)/final.odb) $(L32E_LEF_SCRATCH)/pnr/final.odb
	ln -s $(abspath $(L32_PNR_DIR)/final_ss.spef) $(L32E_LEF_SCRATCH)/pnr/handoff_ss.spef
	VIEW_CORNER=ss BUILD_DIR=$(L32E_LEF_SCRATCH) FLOW_VARIANT=l32 $(PNR) flow/views.tcl 2>&1 \
		| tee $(L32E_LEF_SCRATCH)/views_ss.log; test $${PIPESTATUS[0]} -eq 0
	test -s $@

# The metal-only change keeps the abstract of 2.0
# Every pin, the obstructions and the macro's own lines must be those of
# 2.0, line for line. The 2.1 database is read from a DEF, which lists the
# supply pins first, and LEF gives pins no order, so a pin written in
# another place is only noted.
l32-eco1-compare-lef: $(L32E_LEF_REFERENCE)
	python3 scripts/compare_lef.py $(L32E_LEF_REFERENCE) $(L32E_HANDOFF_DIR)/$(TOP).lef \
		2>&1 | tee $(L32E_REPORTS)/lef_compare.txt; test $${PIPESTATUS[0]} -eq 0

# Show that the comparison fails on an abstract with one pin moved
l32-eco1-compare-lef-selftest: $(L32E_LEF_REFERENCE)
	mkdir -p $(L32E_DIR)/lef_faults
	python3 tests/cases/lef_moved_pin.py $(L32E_HANDOFF_DIR)/$(TOP).lef $(L32E_DIR)/lef_faults/moved_pin.lef \
		| tee $(L32E_DIR)/lef_faults/moved_pin.txt; test $${PIPESTATUS[0]} -eq 0
	if python3 scripts/compare_lef.py $(L32E_LEF_REFERENCE) $(L32E_DIR)/lef_faults/moved_pin.lef \
		> $(L32E_DIR)/lef_faults/moved_pin.log 2>&1; then \
		echo "l32-eco1-compare-lef-selftest: a moved pin passed the comparison"; exit 1; \
	fi
	pin=$$(sed -n 's/^lef_moved_pin: moved pin \(\S*\) .*/\1/p' $(L32E_DIR)/lef_faults/moved_pin.txt); \
		test -n "$$pin" && grep -F "compare_lef: FAIL pin $$pin " $(L32E_DIR)/lef_faults/moved_pin.log
	@echo "l32-eco1-compare-lef-selftest: a moved pin failed the comparison as it must"

# Release 2.1 picture: the changed nets and the used spares on the layout
# The highlight commands only work with the GUI, so it is started and
# drawn off screen. The time limit stops a GUI that never exits.
L32E_IMAGE_DIR := $(L32E_DIR)/image
.PHONY: l32-eco1-image
l32-eco1-image: doc/layout_l32_eco1.png
doc/layout_l32_eco1.png: $(L32E_PNR_DIR)/final.done $(L32E_MAP) scripts/l32_eco1_image.tcl
	mkdir -p $(L32E_IMAGE_DIR)
	DEF=$(L32E_PNR_DIR)/final.def VIEWS=$(L32_DIR)/views NETS=$(L32E_REPORTS)/changed_nets.txt MAP=$(L32E_MAP) \
		IMAGE=$(L32E_IMAGE_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
		timeout 600 $(OPENROAD) -gui -no_init -exit scripts/l32_eco1_image.tcl 2>&1 | tee $(L32E_IMAGE_DIR)/image.log; \
		test $${PIPESTATUS[0]} -eq 0
	grep -q '^l32_eco1_image: wrote ' $(L32E_IMAGE_DIR)/image.log
	convert $(L32E_IMAGE_DIR)/layout_full.png -resize 900x -colors 64 $@
	test $$(identify -format %w $@) -eq 900 || { rm -f $@; exit 1; }
	test $$(stat -c %s $@) -le 300000 || { rm -f $@; exit 1; }

# Every bench run of release 2.1 in the four-state simulator
# Each run takes its own plusargs from l32_eco1/design.json, and the
# first clock's period last, as sign-off adds it. The array index
# assertions stand in the patched RTL, so every run holds them. Each run
# keeps its log, exit status and time, so one failing run does not stop
# the others. Run two at a time with make -j2.
L32E_DESIGN := l32_eco1/design.json
L32E_BENCH_DIR := $(L32E_DIR)/bench_sim
L32E_BENCH_RUNS := $(shell python3 -c 'import json, sys; \
	print(" ".join(p.split()[0].removeprefix("+test=") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(L32E_DESIGN))
L32E_BENCH_TARGETS := $(addprefix l32-eco1-bench-run-,$(L32E_BENCH_RUNS))
L32E_BENCH_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(L32E_DESIGN))

# List a bench: $(1) sources folder, $(2) list file
define l32e_bench_list
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(abspath $(1)/tb)"; \
	  echo "$(L32_BENCH_CELLS)/primitives.v"; echo "$(L32_BENCH_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(abspath $(1))/tb/models/*.sv; \
	  grep -v '^\s*$$' $(1)/rtl/files.f | sed 's|^|$(abspath $(1))/|'; \
	  echo "$(abspath $(1)/tb/vector_tracker_tb.sv)"; } > $(2).new
	mv $(2).new $(2)
endef

# Run one bench run: $(1) list file, $(2) run name, $(3) log folder
# It is one shell command, so that a loop can run it.
define l32e_bench_run
	rm -f $(3)/$(2).log $(3)/$(2).status $(3)/$(2).seconds; \
	echo "l32-eco1-bench-sim: $(2) started"; \
	plusargs=$$(python3 -c 'import json, sys; \
		print(*[p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]])' \
		$(L32E_DESIGN) $(2)); \
	if [ -z "$$plusargs" ]; then echo "l32-eco1-bench-sim: no run $(2) in $(L32E_DESIGN)"; exit 1; fi; \
	start=$$(date +%s.%N); \
	tools/bench_sim.sh $(1) vector_tracker_tb $$plusargs +period_ns=$(L32E_BENCH_PERIOD) < /dev/null > $(3)/$(2).log 2>&1; \
	status=$$?; echo $$status > $(3)/$(2).status; \
	printf '%.1f\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" > $(3)/$(2).seconds; \
	echo "l32-eco1-bench-sim: $(2) ended with exit status $$status after $$(cat $(3)/$(2).seconds) s"
endef

# Judge runs as tb/run.sh does: $(1) log folder, $(2) run names
# A run passes on exit status 0 with BENCH PASS as the bench's last verdict
# line and no failure printed anywhere in its log. A missing log fails.
define l32e_bench_judge
	passed=0; failed=0; total=0; \
	for run in $(2); do \
		log=$(1)/$$run.log; \
		status=$$(cat $(1)/$$run.status 2>/dev/null || echo none); \
		seconds=$$(cat $(1)/$$run.seconds 2>/dev/null || echo 0); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -E '^(RUN|BENCH|ERROR) ' $$log 2>/dev/null | tail -1); \
		if [[ $$status == 0 && $$last == "BENCH PASS" ]] && \
			! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			verdict=pass; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		figures=$$(sed -n 's/^FIGURE //p' $$log 2>/dev/null | paste -sd ' '); \
		printf 'l32-eco1-bench-sim: %-16s %-4s exit %-4s %6s s  %s\n' $$run $$verdict $$status $$seconds "$$figures"; \
		if [[ $$verdict == FAIL ]]; then \
			grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log 2>/dev/null | cut -c1-160; \
		fi; \
	done; \
	printf 'l32-eco1-bench-sim: %.1f s in all, load %s\n' $$total "$$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	echo "l32-eco1-bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
endef

.PHONY: l32-eco1-bench-sim l32-eco1-bench-sim-selftest $(L32E_BENCH_TARGETS)
$(L32E_BENCH_DIR)/bench.f: $(L32E_SRC)/.done
	mkdir -p $(L32E_BENCH_DIR)
	$(call l32e_bench_list,$(L32E_SRC),$@)

$(L32E_BENCH_TARGETS): l32-eco1-bench-run-%: $(L32E_BENCH_DIR)/bench.f $(L32E_DESIGN)
	@$(call l32e_bench_run,$<,$*,$(L32E_BENCH_DIR))

l32-eco1-bench-sim: $(L32E_BENCH_TARGETS)
	test $(words $(L32E_BENCH_RUNS)) -eq 10
	@$(call l32e_bench_judge,$(L32E_BENCH_DIR),$(L32E_BENCH_RUNS))

# Show that the runs fail on the 2.0 RTL with this bench, whose
# LOCK_RATIO reads 0 after a core reset, and on the 2.1 RTL with the
# scheduler's slot read one channel past its array
# The 2.0 sources are copied anew here, since nothing under the 2.0 build
# may change.
L32E_BENCH_FAULTS_DIR := $(L32E_BENCH_DIR)/faults
L32E_BENCH_INDEX_MESSAGE := rtl/pass_scheduler.sv:419: cfg_slot read at channel
L32E_BENCH_FAULT_SUMMARY := sed -e 's/^l32-eco1-bench-sim: /l32-eco1-bench-sim-selftest: /' \
	-e 's/ \([0-9]*\) passed, \([0-9]*\) failed$$/ \1 runs passed and \2 failed on the fault/'
l32-eco1-bench-sim-selftest: $(L32E_SRC)/.done
	rm -rf $(L32E_BENCH_FAULTS_DIR) && mkdir -p $(L32E_BENCH_FAULTS_DIR)/on_2.0/src $(L32E_BENCH_FAULTS_DIR)/index/src
	cp -r rtl tb $(L32E_BENCH_FAULTS_DIR)/on_2.0/src/
	for patch in $(L32_PATCHES) l32_eco1/lock_ratio_tb.patch; do \
		patch -p1 --no-backup-if-mismatch -s -d $(L32E_BENCH_FAULTS_DIR)/on_2.0/src < $$patch || exit 1; \
	done
	cp -r $(L32E_SRC)/rtl $(L32E_SRC)/tb $(L32E_BENCH_FAULTS_DIR)/index/src/
	patch -p1 --no-backup-if-mismatch -d $(L32E_BENCH_FAULTS_DIR)/index/src < tests/faults/index_out_of_range.patch
	$(call l32e_bench_list,$(L32E_BENCH_FAULTS_DIR)/on_2.0/src,$(L32E_BENCH_FAULTS_DIR)/on_2.0/bench.f)
	$(call l32e_bench_list,$(L32E_BENCH_FAULTS_DIR)/index/src,$(L32E_BENCH_FAULTS_DIR)/index/bench.f)
	@$(call l32e_bench_run,$(L32E_BENCH_FAULTS_DIR)/on_2.0/bench.f,lock_ratio_reset,$(L32E_BENCH_FAULTS_DIR)/on_2.0)
	@for run in $(L32E_BENCH_RUNS); do \
		$(call l32e_bench_run,$(L32E_BENCH_FAULTS_DIR)/index/bench.f,$$run,$(L32E_BENCH_FAULTS_DIR)/index) || exit 1; \
	done
	@if ( $(call l32e_bench_judge,$(L32E_BENCH_FAULTS_DIR)/on_2.0,lock_ratio_reset) ) > $(L32E_BENCH_FAULTS_DIR)/on_2.0/judged.txt; then \
		cat $(L32E_BENCH_FAULTS_DIR)/on_2.0/judged.txt; \
		echo "l32-eco1-bench-sim-selftest: the 2.0 reset value passed the runs"; exit 1; \
	fi
	@$(L32E_BENCH_FAULT_SUMMARY) $(L32E_BENCH_FAULTS_DIR)/on_2.0/judged.txt
	grep -F -m 1 '$(LOCK_RATIO_READS_ZERO)' $(L32E_BENCH_FAULTS_DIR)/on_2.0/lock_ratio_reset.log
	@if ( $(call l32e_bench_judge,$(L32E_BENCH_FAULTS_DIR)/index,$(L32E_BENCH_RUNS)) ) > $(L32E_BENCH_FAULTS_DIR)/index/judged.txt; then \
		cat $(L32E_BENCH_FAULTS_DIR)/index/judged.txt; \
		echo "l32-eco1-bench-sim-selftest: the slot read past its array passed the runs"; exit 1; \
	fi
	@$(L32E_BENCH_FAULT_SUMMARY) $(L32E_BENCH_FAULTS_DIR)/index/judged.txt
	grep -F -m 1 '$(L32E_BENCH_INDEX_MESSAGE)' $(L32E_BENCH_FAULTS_DIR)/index/*.log
	@echo "l32-eco1-bench-sim-selftest: both faults failed the runs as they must"

l32-eco1-checks: l32-eco1-bench-sim l32-eco1-bench-sim-selftest
