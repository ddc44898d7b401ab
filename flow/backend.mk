# Clock tree, routing, finishing and hand-off views
#
# Included by the Makefile after tools/tools.mk, which gives PNR and
# OPENROAD, and after PNR_DIR, VIEWS and TOP are set.

BACKEND_FILES := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/clock_tree.tcl tools/hooks.tcl $(VARIANT_FILES)
CTS_SCRIPT ?= flow/cts.tcl
CORNER_NAMES := ss tt ff
TRUNK_REPAIR_ROUNDS ?=
STAGE_LOG = 2>&1 | tee $(PNR_DIR)/$(1).log; test $${PIPESTATUS[0]} -eq 0

.PHONY: cts route balance finish gds eco handoff-views check-trunk check-trunk-selftest \
	check-clock-tree check-clock-tree-selftest check-gds-selftest

# Clock trees
cts: $(PNR_DIR)/cts.odb
$(PNR_DIR)/cts.odb: $(PNR_DIR)/placed.odb $(CTS_SCRIPT) scripts/clock_trunk.py flow/trunk_pins.tcl $(BACKEND_FILES)
	$(PNR) $(CTS_SCRIPT) $(call STAGE_LOG,cts)

# Global and detailed routing
route: $(PNR_DIR)/route.odb
$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb flow/route.tcl $(BACKEND_FILES)
	$(PNR) flow/route.tcl $(call STAGE_LOG,route)

# Clock skew balanced on the extracted layout
balance: $(PNR_DIR)/balance.odb
$(PNR_DIR)/balance.odb: $(PNR_DIR)/route.odb flow/balance.tcl $(BACKEND_FILES)
	$(PNR) flow/balance.tcl $(call STAGE_LOG,balance)

# Fill, final checks, netlist and parasitics
finish: $(PNR_DIR)/final.def
$(PNR_DIR)/final.def: $(PNR_DIR)/balance.odb flow/finish.tcl $(BACKEND_FILES)
	$(PNR) flow/finish.tcl $(call STAGE_LOG,finish)

# Timing ECO round on the extracted layout, then finishing again from it
# The round repairs what extraction shows after detailed routing (hold at
# the slow, aged corner on the scan inputs), and final.def is its result.
# TRUNK_REPAIR_ROUNDS lists rounds in which trunk nets that the trunk check
# faults are routed again; release 1.0 has none. Then the small clock
# trees' root nets over the clock slew guard get repeaters, and the layout
# is finished again from them; a layout with none over it is left as the
# ECO round finished it.
eco: $(PNR_DIR)/eco.done
$(PNR_DIR)/eco.done: $(PNR_DIR)/final.def flow/eco.tcl flow/trunk_repair.tcl scripts/check_trunk.tcl \
		flow/clock_repeaters.tcl $(BACKEND_FILES)
	$(PNR) flow/eco.tcl $(call STAGE_LOG,eco)
	for round in $(TRUNK_REPAIR_ROUNDS); do \
		if CHECK_DEF=$(PNR_DIR)/eco.def $(PNR) scripts/check_trunk.tcl > $(PNR_DIR)/trunk_check_$$round.log 2>&1; then \
			echo "trunk repair: the trunk passes before round $$round"; break; \
		fi; \
		grep '^check_trunk: FAIL' $(PNR_DIR)/trunk_check_$$round.log; \
		TRUNK_FAULTS=$(PNR_DIR)/trunk_check_$$round.log TRUNK_REPAIR_SEED=$$round $(PNR) flow/trunk_repair.tcl \
			> $(PNR_DIR)/trunk_repair_$$round.log 2>&1 || { tail -20 $(PNR_DIR)/trunk_repair_$$round.log; exit 1; }; \
	done
	FINISH_FROM=eco $(PNR) flow/finish.tcl $(call STAGE_LOG,finish_eco)
	rm -f $(PNR_DIR)/clock_repeaters.odb
	$(PNR) flow/clock_repeaters.tcl $(call STAGE_LOG,clock_repeaters)
	if [ -f $(PNR_DIR)/clock_repeaters.odb ]; then \
		FINISH_FROM=clock_repeaters $(PNR) flow/finish.tcl $(call STAGE_LOG,finish_repeaters); \
	fi
	touch $@

# Stream
gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/eco.done scripts/gds.py
	python3 scripts/gds.py $(PNR_DIR)/final.def $@ --views $(VIEWS) --top $(TOP) 2>&1 | tee $(PNR_DIR)/gds.log; \
		test $${PIPESTATUS[0]} -eq 0

# Hand-off views: abstract and timing models at the slow, aged corner and
# the fast one, each corner in a session of its own
handoff-views: $(PNR_DIR)/$(TOP)_ss.lib $(PNR_DIR)/$(TOP)_ff.lib
$(PNR_DIR)/$(TOP)_%.lib: $(PNR_DIR)/eco.done flow/views.tcl constraints/common.tcl $(BACKEND_FILES)
	VIEW_CORNER=$* $(PNR) flow/views.tcl $(call STAGE_LOG,views_$*)
$(PNR_DIR)/$(TOP).lef: $(PNR_DIR)/$(TOP)_ss.lib
$(PNR_DIR)/final.v $(foreach corner,$(CORNER_NAMES),$(PNR_DIR)/final_$(corner).spef): $(PNR_DIR)/eco.done

# Trunk layers, width and spacing on the routed layout
check-trunk: $(PNR_DIR)/final.def
	CHECK_DEF=$< $(PNR) scripts/check_trunk.tcl

# Show that the trunk check fails on a segment moved to met3, a narrowed
# segment, a supply wire too close, a patch that touches no trunk wire and
# a supply wire too close to a patch but not to the trunk wire
check-trunk-selftest: $(PNR_DIR)/final.def
	python3 scripts/trunk_faults.py $< $(BUILD_DIR)/trunk_faults
	for fault in trunk_on_met3 trunk_narrowed trunk_crowded trunk_patch_alone trunk_patch_crowded; do \
		if CHECK_DEF=$(BUILD_DIR)/trunk_faults/$$fault.def $(PNR) scripts/check_trunk.tcl; then \
			echo "check-trunk-selftest: $$fault passed the check"; exit 1; \
		fi; \
		echo "check-trunk-selftest: $$fault failed the check as it must"; \
	done

# Skew and insertion delay of core_clk and the transition on every clock's
# tree, at every corner in both modes, extracted
CLOCK_CHECK_MODES := func shift
check-clock-tree: $(PNR_DIR)/final.def
	status=0; for corner in $(CORNER_NAMES); do for mode in $(CLOCK_CHECK_MODES); do \
		CHECK_CORNER=$$corner CHECK_MODE=$$mode $(PNR) scripts/check_clock_tree.tcl || status=1; \
	done; done; exit $$status

# Show that the clock tree check fails on one sink made 10 ns late, and
# names that sink as the latest, and on a sample_clk net loaded with 1 pF
check-clock-tree-selftest: $(PNR_DIR)/final.def
	mkdir -p $(BUILD_DIR)/clock_tree_selftest
	if CHECK_CORNER=ff CHECK_LATE_PIN_NS=10.0 $(PNR) scripts/check_clock_tree.tcl \
		> $(BUILD_DIR)/clock_tree_selftest/late_pin.log 2>&1; then \
		echo "check-clock-tree-selftest: the late pin passed the check"; exit 1; \
	fi
	victim=$$(sed -n 's/^check_clock_tree: ff: \(.*\) made .* late$$/\1/p' $(BUILD_DIR)/clock_tree_selftest/late_pin.log); \
		grep -F "insertion" $(BUILD_DIR)/clock_tree_selftest/late_pin.log | grep -qF "at $$victim " || \
		{ echo "check-clock-tree-selftest: the late pin $$victim was not found"; exit 1; }
	@echo "check-clock-tree-selftest: the late pin failed the check as it must"
	if CHECK_CORNER=tt CHECK_HEAVY_NET=sample_clk_root_net $(PNR) scripts/check_clock_tree.tcl \
		> $(BUILD_DIR)/clock_tree_selftest/heavy_net.log 2>&1; then \
		echo "check-clock-tree-selftest: the heavy sample_clk root net passed the check"; exit 1; \
	fi
	grep -q "^check_clock_tree: tt: FAIL (sample_clk transition" $(BUILD_DIR)/clock_tree_selftest/heavy_net.log || \
		{ echo "check-clock-tree-selftest: the heavy net failed for another reason"; exit 1; }
	@echo "check-clock-tree-selftest: the heavy sample_clk root net failed the check as it must"

# Show that the stream check fails when a macro is missing from the count
check-gds-selftest: $(PNR_DIR)/final.def
	if python3 scripts/gds.py $< $(BUILD_DIR)/gds_selftest.gds --views $(VIEWS) --top $(TOP) --macros 11; then \
		echo "check-gds-selftest: a wrong macro count passed the check"; exit 1; \
	fi
	@echo "check-gds-selftest: a wrong macro count failed the check as it must"
