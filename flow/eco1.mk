# ECO 1: sticky loss-of-lock flags on the routed layout of release 1.0
#
# Included by the Makefile after flow/backend.mk. The RTL and bench of 1.0
# stay as they are; the patches in eco/ are applied to a copy under
# $(ECO_DIR)/src, which is synthesized again, and the flow's ECO script
# patches the routed 1.0 database.

ECO_DIR := $(BUILD_DIR)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources eco-synth eco-patch eco-route eco-finish eco-gds

# Patched copy of the RTL and bench
eco-sources: $(ECO_SRC)/.done
$(ECO_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference for the equivalence of the patch
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SRC)/.done $(SYNTH_SDC) constraints/func.sdc constraints/common.tcl tools/synth.tcl $(VIEWS)/.done
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIZE) netlist $(ECO_SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	test -s $@

# Patch of the routed 1.0 layout: cells, room, clock leaves and scan
ECO_FLOW_FILES := flow/settings.tcl flow/setup.tcl tools/hooks.tcl
eco-patch: $(ECO_PNR_DIR)/eco1_patch.def
$(ECO_PNR_DIR)/eco1_patch.def: $(PNR_DIR)/eco.done flow/eco1_patch.tcl $(ECO_FLOW_FILES)
	mkdir -p $(ECO_PNR_DIR)
	$(PNR) flow/eco1_patch.tcl 2>&1 | tee $(ECO_PNR_DIR)/eco1_patch.log; test $${PIPESTATUS[0]} -eq 0

# Route the changed nets with every other net held, and join them
eco-route: $(ECO_PNR_DIR)/eco1_routed.def
$(ECO_PNR_DIR)/eco1_routed.def: $(ECO_PNR_DIR)/eco1_patch.def flow/eco_route.tcl scripts/def_splice.py $(ECO_FLOW_FILES)
	ECO_ROUTE_DEF=$(ECO_PNR_DIR)/eco1_patch.def ECO_ROUTE_NETS=$(ECO_DIR)/reports/changed_nets.txt \
		ECO_ROUTE_OUT=$@ ECO_ROUTE_DIR=$(ECO_DIR)/route \
		$(PNR) flow/eco_route.tcl 2>&1 | tee $(ECO_PNR_DIR)/eco1_route.log; test $${PIPESTATUS[0]} -eq 0

# Fill, netlist, parasitics and the stream of the patched layout
eco-finish: $(ECO_PNR_DIR)/eco.done
$(ECO_PNR_DIR)/eco.done: $(ECO_PNR_DIR)/eco1_routed.def flow/eco1_finish.tcl flow/corners.tcl flow/clock_tree.tcl $(ECO_FLOW_FILES)
	$(PNR) flow/eco1_finish.tcl 2>&1 | tee $(ECO_PNR_DIR)/eco1_finish.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

eco-gds: $(ECO_PNR_DIR)/final.gds
$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/eco.done scripts/gds.py
	python3 scripts/gds.py $(ECO_PNR_DIR)/final.def $@ --views $(VIEWS) --top $(TOP) 2>&1 | tee $(ECO_PNR_DIR)/gds.log; \
		test $${PIPESTATUS[0]} -eq 0

# The project's own checks on the patched layout
.PHONY: eco-checks eco-check-trunk eco-check-clock-tree eco-scan-sim eco-xcheck eco-check-floorplan \
	eco-check-cells eco-check-cells-selftest
eco-checks: eco-check-cells eco-check-trunk eco-check-clock-tree eco-scan-sim eco-xcheck eco-check-floorplan

eco-check-trunk: $(ECO_PNR_DIR)/eco.done
	CHECK_DEF=$(ECO_PNR_DIR)/final.def $(PNR) scripts/check_trunk.tcl

eco-check-clock-tree: $(ECO_PNR_DIR)/eco.done
	status=0; for corner in $(CORNER_NAMES); do for mode in $(CLOCK_CHECK_MODES); do \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DEF=$(ECO_PNR_DIR)/final.def CHECK_SPEF=$(ECO_PNR_DIR)/final_$$corner.spef \
			$(PNR) scripts/check_clock_tree.tcl || status=1; \
	done; done; exit $$status

eco-scan-sim: $(ECO_PNR_DIR)/eco.done
	$(MAKE) scan-sim NETLIST=$(ECO_PNR_DIR)/final.v SIM_DIR=$(ECO_DIR)/sim

eco-xcheck: $(ECO_SYNTH_DIR)/$(TOP).v
	$(MAKE) xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SIM_DIR=$(ECO_DIR)/sim

eco-check-floorplan: $(ECO_PNR_DIR)/eco.done
	python3 scripts/check_floorplan.py --legal $(PNR_DIR)/floorplan.def $(ECO_PNR_DIR)/final.def

# Every start cell in place, and every removed or added cell listed
ECO_CELL_LISTS := $(ECO_DIR)/reports/removed_cells.txt $(ECO_DIR)/reports/added_cells.txt
eco-check-cells: $(ECO_PNR_DIR)/eco.done
	python3 scripts/check_eco_cells.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def $(ECO_CELL_LISTS)

# Show that the cell check fails on a moved flop, an unlisted removal and an
# unlisted addition
eco-check-cells-selftest: $(ECO_PNR_DIR)/eco.done
	python3 tests/cases/eco_cell_faults.py $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def $(ECO_CELL_LISTS) \
		$(ECO_DIR)/cell_faults

# Unknown outputs after reset on the patched RTL alone, for CI
.PHONY: eco-xcheck-rtl
eco-xcheck-rtl: $(ECO_SRC)/.done
	$(MAKE) xcheck-rtl XCHECK_RTL="$(ECO_RTL_FILES)" SIM_DIR=$(ECO_DIR)/sim
include flow/eco1_handoff.mk
