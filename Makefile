SHELL := /bin/bash
# vector_tracker build

include tools/tools.mk

BUILD_DIR ?= build
VIEWS := $(BUILD_DIR)/views
SYNTH_DIR := $(BUILD_DIR)/synth
PNR_DIR := $(BUILD_DIR)/pnr
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_VARIANT ?=
VARIANT_FILES := $(if $(FLOW_VARIANT),flow/settings_$(FLOW_VARIANT).tcl)
PIN_REFERENCE_DEF ?=
OUTLINE_REFERENCE_DEF ?=
FLOW_FILES := flow/settings.tcl flow/setup.tcl tools/hooks.tcl $(VARIANT_FILES) $(PIN_REFERENCE_DEF) $(OUTLINE_REFERENCE_DEF)
HANDOFF_DIR := $(BUILD_DIR)/handoff
export BUILD_DIR THREADS FLOW_VARIANT

SRAM_LIBS = $(wildcard $(VIEWS)/sky130_sram_*.lib)
SRAM_LEFS = $(wildcard $(VIEWS)/sky130_sram_*.lef)

.PHONY: all views synth floorplan place cts-trial handoff signoff image equivalence \
	ci ci-flow ci-early ci-floorplan check-floorplan check-floorplan-final check-floorplan-fails clean

# The layouts and hand-off of 1.0, 1.2, 2.0 and 2.2
# The ECOs of releases 1.1 and 2.1 are made on the 1.0 and 2.0 routed
# layouts and no later layout needs them, so they are left out here; their
# own targets and make signoff still build them.
all: gds handoff lp-gds lp-handoff l32-gds l32-handoff l32-fix-gds l32-fix-handoff

# Release 2.1 after the 2.0 layout it is made on
.PHONY: l32-eco1-all
l32-eco1-all: l32-gds
	$(MAKE) l32-eco1-gds l32-eco1-handoff

include flow/backend.mk
include flow/eco1.mk
include flow/eco_window.mk
include flow/lp.mk
include flow/l32.mk
include flow/l32_eco1.mk
include flow/l32_fix.mk
include tests/l32_bench.mk
include tools/sim.mk
include tests/index_checks.mk
include tests/bench_checks.mk
include tests/lock_ratio.mk
include tests/l32_fix_bench.mk

# Run-time SRAM views
views: $(VIEWS)/.done
$(VIEWS)/.done: scripts/sram_views.py
	python3 scripts/sram_views.py $(VIEWS)
	touch $@

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/synth.sdc
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SYNTH_SDC) constraints/func.sdc constraints/common.tcl tools/synth.tcl $(VIEWS)/.done
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) netlist $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(SYNTHESIZE) count $(SYNTH_DIR) $(TOP) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/count.log 2>&1
	python3 tools/cells_by_unit.py $(SYNTH_DIR)/cells_by_module.txt | tee $(SYNTH_DIR)/cells_by_unit.txt
	test -s $@

# Floorplan, scan swap and power grid
floorplan: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/floorplan.odb: $(SYNTH_DIR)/$(TOP).v $(FLOW_FILES) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl flow/spares.tcl flow/run_floorplan.tcl
	mkdir -p $(PNR_DIR)
	$(PNR) flow/run_floorplan.tcl 2>&1 | tee $(PNR_DIR)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

# Placement with scan stitching and the placed timing report
place: $(PNR_DIR)/placed.odb
$(PNR_DIR)/placed.odb: $(PNR_DIR)/floorplan.odb flow/place.tcl flow/report.tcl flow/run_place.tcl
	$(PNR) flow/run_place.tcl 2>&1 | tee $(PNR_DIR)/place.log; test $${PIPESTATUS[0]} -eq 0

# Trial clock tree on a copy of the placed design
cts-trial: $(PNR_DIR)/cts_trial.odb
$(PNR_DIR)/cts_trial.odb: $(PNR_DIR)/placed.odb flow/run_cts_trial.tcl
	$(PNR) flow/run_cts_trial.tcl 2>&1 | tee $(PNR_DIR)/cts_trial.log; test $${PIPESTATUS[0]} -eq 0

# Hand-off views for chip integration
HANDOFF_FILES := $(PNR_DIR)/final.gds $(PNR_DIR)/$(TOP).lef $(PNR_DIR)/$(TOP)_ss.lib $(PNR_DIR)/$(TOP)_ff.lib \
	$(PNR_DIR)/final.v $(foreach corner,$(CORNER_NAMES),$(PNR_DIR)/handoff_$(corner).spef)
include flow/handoff.mk
handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/constraints
	cp $(PNR_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(PNR_DIR)/final.v $(HANDOFF_DIR)/$(TOP).v
	cp $(PNR_DIR)/$(TOP).lef $(PNR_DIR)/$(TOP)_ss.lib $(PNR_DIR)/$(TOP)_ff.lib $(HANDOFF_DIR)/
	for corner in $(CORNER_NAMES); do cp $(PNR_DIR)/handoff_$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; done
	cp $(HANDOFF_SDCS) $(HANDOFF_DIR)/constraints/
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/constraints

# Sign-off of every level, with the project's own checks on each layout
# Every level is rebuilt, the released ones compared with the build of
# their release (signoff/released_builds.txt), and judged by the sign-off
# command, since
# the bench is an input of every level's verdict as much as the layout is.
# A layout that differs from its release fails the target. Release 2.1 is
# made on the 2.0 layout, so its stages run after 2.0's sign-off, and its
# build is compared with its release once made. Release 2.2 is a new
# layout, built and judged last.
# The levels run one after the other: three side by side took all 47 GB,
# and the router's checker of one level was killed for memory.
# The bench checks (lock_lost at every lane count, the resets faults) run
# last, two at a time. SIGNOFF_FLAGS=--record renews runs/signoff.csv after
# a change that moves the main figures. Every part runs, and the target
# fails if any part does.
# The checks run one at a time, because the hand-off and its checks share
# a sign-off output folder.
# SIGNOFF_JOBS sets the sign-off command's cores apart from THREADS, which
# stays pinned for the layouts; the levels are signed off one at a time,
# with nothing else running, and the command's draws follow its seed.
SIGNOFF_JOBS ?= $(THREADS)
RELEASED_LEVELS := $(TOP) $(TOP)_eco1 $(TOP)_lp
LEVEL_CHECKS_$(TOP) := check-trunk check-clock-tree scan-sim xcheck check-floorplan-final index-checks-bench
LEVEL_CHECKS_$(TOP)_eco1 := eco-checks
LEVEL_CHECKS_$(TOP)_lp := lp-checks
signoff: gds eco-gds eco-synth eco-sources lp-gds l32-gds
	status=0; \
	$(foreach level,$(RELEASED_LEVELS) $(TOP)_l32,\
	python3 scripts/layout_digest.py --check signoff/released_builds.txt --level $(level) || status=1; ) \
	$(foreach level,$(RELEASED_LEVELS),\
	signoff run signoff/$(level).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -j1 -k $(LEVEL_CHECKS_$(level)) || status=1; ) \
	signoff run signoff/$(TOP)_l32.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for checks in l32-checks l32-handoff l32-handoff-checks; do \
		$(MAKE) -j1 -k $$checks || status=1; \
	done; \
	$(MAKE) l32-eco1-gds l32-eco1-synth || status=1; \
	python3 scripts/layout_digest.py --check signoff/released_builds.txt --level $(TOP)_l32_eco1 || status=1; \
	signoff run signoff/$(TOP)_l32_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for checks in l32-eco1-checks l32-eco1-handoff l32-eco1-handoff-checks; do \
		$(MAKE) -j1 -k $$checks || status=1; \
	done; \
	$(MAKE) l32-fix-gds l32-fix-synth || status=1; \
	python3 scripts/layout_digest.py --check signoff/released_builds.txt --level $(TOP)_l32_fix || status=1; \
	signoff run signoff/$(TOP)_l32_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for checks in $(L32F_SIGNOFF_CHECKS); do \
		$(MAKE) -j1 -k $$checks || status=1; \
	done; \
	$(MAKE) -j2 -k bench-checks || status=1; \
	exit $$status

# Sign-off of release 2.2 alone, as make signoff runs it, for a whole run
# of the new level; the released levels are left as they are, but the 2.0
# layout is built, since the frozen check compares 2.2's pins with it
L32F_SIGNOFF_CHECKS := l32-fix-checks l32-fix-handoff l32-fix-handoff-checks l32-fix-tests
.PHONY: signoff-l32-fix
signoff-l32-fix:
	status=0; \
	$(MAKE) l32-gds l32-fix-gds l32-fix-synth || status=1; \
	python3 scripts/layout_digest.py --check signoff/released_builds.txt --level $(TOP)_l32_fix || status=1; \
	signoff run signoff/$(TOP)_l32_fix.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for checks in $(L32F_SIGNOFF_CHECKS); do \
		$(MAKE) -j1 -k $$checks || status=1; \
	done; \
	exit $$status

# Layout picture
IMAGE_PNG ?= doc/layout.png
image: $(IMAGE_PNG)
$(IMAGE_PNG): $(PNR_DIR)/eco.done scripts/layout_image.tcl
	DEF=$(PNR_DIR)/final.def VIEWS=$(VIEWS) IMAGE=$(PNR_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit scripts/layout_image.tcl
	convert $(PNR_DIR)/layout_full.png -resize 900x -colors 64 $@
	test $$(stat -c %s $@) -le 300000

# Equivalence of the last CI netlist with the RTL
equivalence: $(PNR_DIR)/global.odb
	$(PROVE_EQUIVALENCE) $(TOP) $(PNR_DIR) $(SYNTH_DIR) $(RTL_FILES)

# CI: every step in its own folder, with one summary line
ci:
	scripts/ci.sh

# CI flow: synthesis, floorplan with the scan swap, global placement with
# stitching and the flow's checks
ci-flow: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(PNR_DIR)
	$(PNR) flow/run_ci.tcl 2>&1 | tee $(PNR_DIR)/ci.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/check_log.py $(PNR_DIR)/ci.log

ci-early:
	signoff run signoff/$(TOP).toml --early $(PNR_DIR)/global.def --out $(BUILD_DIR)/signoff-early -j $(THREADS)

ci-floorplan:
	python3 scripts/check_floorplan.py $(PNR_DIR)/floorplan.def $(PNR_DIR)/global.def

check-floorplan:
	python3 scripts/check_floorplan.py --legal $(PNR_DIR)/floorplan.def $(PNR_DIR)/placed.def

# The same check on the routed layout
check-floorplan-final: $(PNR_DIR)/final.def
	python3 scripts/check_floorplan.py --legal $(PNR_DIR)/floorplan.def $(PNR_DIR)/final.def

# Show that the floorplan check fails on a moved macro and a moved pin
check-floorplan-fails:
	python3 tests/cases/floorplan_faults.py $(PNR_DIR)/floorplan.def $(PNR_DIR)/global.def $(BUILD_DIR)/floorplan_faults

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(VIEWS) $(HANDOFF_DIR) $(ECO_DIR) $(BUILD_DIR)/signoff-early $(BUILD_DIR)/ci
