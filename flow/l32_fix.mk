# Release 2.2: the 2.1 function with three faults mended, laid out anew
#
# Included by the Makefile after flow/l32_eco1.mk. The 2.1 sources and the
# patches in l32_fix/ are applied to a copy under $(L32F_SRC), and every
# stage of the flow runs again on it in a make of its own with $(L32F_DIR)
# as the build folder, with the settings, outline and pins of 2.0.

L32F_DIR := $(BUILD_DIR)/l32_fix
L32F_SRC := $(L32F_DIR)/src
L32F_PNR_DIR := $(L32F_DIR)/pnr
L32F_SYNTH_DIR := $(L32F_DIR)/synth
L32F_PATCHES := $(L32E_PATCHES) $(sort $(wildcard l32_fix/*.patch))
L32F_RTL_FILES := $(addprefix $(L32F_SRC)/,$(RTL_FILES))
L32F_SIGNOFF_CONFIG := signoff/$(TOP)_l32_fix.toml

L32F_FLAGS = BUILD_DIR=$(L32F_DIR) FLOW_VARIANT=l32_fix PIN_REFERENCE_DEF=$(PNR_DIR)/floorplan.def \
	OUTLINE_REFERENCE_DEF=$(LP_PNR_DIR)/floorplan.def TRUNK_REPAIR_ROUNDS="1 2 3 4 5 6" RTL_FILES="$(L32F_RTL_FILES)" \
	SIGNOFF_CONFIG=$(L32F_SIGNOFF_CONFIG) XCHECK_RTL="$(L32F_RTL_FILES)"

.PHONY: l32-fix-sources l32-fix-synth l32-fix-floorplan l32-fix-place l32-fix-cts l32-fix-route l32-fix-gds

# Patched copy of the RTL and bench
# The copy is made aside and synchronised by content, so that a change to
# the bench patch alone leaves the RTL's dates, and the layout, as they are.
l32-fix-sources: $(L32F_SRC)/.done
$(L32F_SRC)/.done: $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tb/unit/*) $(L32F_PATCHES)
	rm -rf $(L32F_DIR)/src.new && mkdir -p $(L32F_DIR)/src.new $(L32F_SRC)
	cp -r rtl tb $(L32F_DIR)/src.new/
	for patch in $(L32F_PATCHES); do \
		echo "l32-fix-sources: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(L32F_DIR)/src.new < $$patch || exit 1; \
	done
	rsync -r --checksum --delete --exclude=.done --itemize-changes $(L32F_DIR)/src.new/ $(L32F_SRC)/
	rm -rf $(L32F_DIR)/src.new
	touch $@

# Synthesis and every layout stage
l32-fix-synth: l32-fix-%: $(L32F_SRC)/.done
	$(MAKE) $(L32F_FLAGS) $*

l32-fix-floorplan l32-fix-place l32-fix-cts l32-fix-route l32-fix-gds: l32-fix-%: $(L32F_SRC)/.done \
		$(PNR_DIR)/floorplan.odb $(LP_PNR_DIR)/floorplan.odb
	$(MAKE) $(L32F_FLAGS) $*

# Layout picture with the spare clusters marked
.PHONY: l32-fix-image l32-fix-handoff l32-fix-handoff-checks
l32-fix-image: l32-fix-gds
	DEF=$(L32F_PNR_DIR)/final.def VIEWS=$(L32F_DIR)/views IMAGE=$(L32F_PNR_DIR)/layout_spares.png RELEASE=2.2 \
		QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -exit scripts/spare_image.tcl 2>&1 \
		| tee $(L32F_PNR_DIR)/spare_image.log; test $${PIPESTATUS[0]} -eq 0
	convert $(L32F_PNR_DIR)/layout_spares.png -resize 900x -colors 64 doc/layout_l32_fix.png
	test $$(stat -c %s doc/layout_l32_fix.png) -le 300000

# Picture of the sample_clk tree with its repeaters, drawn over the die
.PHONY: l32-fix-sample-clock-image
l32-fix-sample-clock-image: l32-fix-gds
	DEF=$(L32F_PNR_DIR)/final.def VIEWS=$(L32F_DIR)/views IMAGE=$(L32F_PNR_DIR)/die.png WIDTH=1800 \
		QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -exit scripts/die_image.tcl 2>&1 \
		| tee $(L32F_PNR_DIR)/die_image.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^die_image: wrote ' $(L32F_PNR_DIR)/die_image.log
	python3 scripts/sample_clock_image.py $(L32F_PNR_DIR)/final.def $(L32F_PNR_DIR)/die.png doc/sample_clock_l32_fix.png
	test $$(stat -c %s doc/sample_clock_l32_fix.png) -le 300000

# Hand-off views, their checks and the spare cell list
l32-fix-handoff: l32-fix-gds
	$(MAKE) $(L32F_FLAGS) handoff
	python3 scripts/spare_list.py $(L32F_PNR_DIR)/final.def $(L32F_DIR)/handoff/$(TOP)_spares.csv

# The checks write the hand-off again, so the spare list follows them too
l32-fix-handoff-checks: l32-fix-gds
	$(MAKE) $(L32F_FLAGS) $(ECO_HANDOFF_CHECKS)
	python3 scripts/spare_list.py $(L32F_PNR_DIR)/final.def $(L32F_DIR)/handoff/$(TOP)_spares.csv

# The project's own checks on the new layout
.PHONY: l32-fix-checks l32-fix-check-trunk l32-fix-check-clock-tree l32-fix-scan-sim l32-fix-xcheck \
	l32-fix-check-floorplan-final l32-fix-check-same-floorplan l32-fix-check-same-floorplan-selftest \
	l32-fix-equivalence l32-fix-bench-sim
l32-fix-checks: l32-fix-check-trunk l32-fix-check-clock-tree l32-fix-scan-sim l32-fix-xcheck \
	l32-fix-check-floorplan-final l32-fix-check-same-floorplan l32-fix-check-same-floorplan-selftest \
	l32-fix-equivalence l32-fix-bench-sim

l32-fix-check-trunk l32-fix-check-clock-tree l32-fix-scan-sim l32-fix-xcheck l32-fix-check-floorplan-final: \
		l32-fix-%: l32-fix-gds
	$(MAKE) $(L32F_FLAGS) $*

# Outline, pins, macro places and strap ends as in 1.0
l32-fix-check-same-floorplan: l32-fix-gds $(PNR_DIR)/final.gds
	python3 scripts/check_same_floorplan.py $(PNR_DIR)/final.def $(L32F_PNR_DIR)/final.def

l32-fix-check-same-floorplan-selftest: l32-fix-gds $(PNR_DIR)/final.gds
	python3 tests/cases/same_floorplan_faults.py $(PNR_DIR)/final.def $(L32F_PNR_DIR)/final.def \
		$(L32F_DIR)/floorplan_faults

# Routed netlist against the patched RTL
l32-fix-equivalence: l32-fix-gds
	EQUIVALENCE_NETLIST=$(L32F_PNR_DIR)/final.v $(PROVE_EQUIVALENCE) $(TOP) $(L32F_PNR_DIR) $(L32F_SYNTH_DIR) \
		$(L32F_RTL_FILES)

# Every bench run of release 2.2 in the four-state simulator
# As for release 2.1, with the runs and plusargs of l32_fix/design.json.
L32F_DESIGN := l32_fix/design.json
L32F_BENCH_DIR := $(L32F_DIR)/bench_sim
L32F_BENCH_RUNS := $(shell python3 -c 'import json, sys; \
	print(" ".join(p.split()[0].removeprefix("+test=") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(L32F_DESIGN))
L32F_BENCH_TARGETS := $(addprefix l32-fix-bench-run-,$(L32F_BENCH_RUNS))
L32F_BENCH_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	$(L32F_DESIGN))

# List a bench: $(1) sources folder, $(2) list file
define l32f_bench_list
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(abspath $(1)/tb)"; \
	  echo "$(L32_BENCH_CELLS)/primitives.v"; echo "$(L32_BENCH_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(abspath $(1))/tb/models/*.sv; \
	  grep -v '^\s*$$' $(1)/rtl/files.f | sed 's|^|$(abspath $(1))/|'; \
	  echo "$(abspath $(1)/tb/vector_tracker_tb.sv)"; } > $(2).new
	mv $(2).new $(2)
endef

# Run one bench run: $(1) list file, $(2) run name, $(3) log folder
# It is one shell command, so that a loop can run it.
define l32f_bench_run
	rm -f $(3)/$(2).log $(3)/$(2).status $(3)/$(2).seconds; \
	echo "l32-fix-bench-sim: $(2) started"; \
	plusargs=$$(python3 -c 'import json, sys; \
		print(*[p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[2]])' \
		$(L32F_DESIGN) $(2)); \
	if [ -z "$$plusargs" ]; then echo "l32-fix-bench-sim: no run $(2) in $(L32F_DESIGN)"; exit 1; fi; \
	start=$$(date +%s.%N); \
	tools/bench_sim.sh $(1) vector_tracker_tb $$plusargs +period_ns=$(L32F_BENCH_PERIOD) < /dev/null > $(3)/$(2).log 2>&1; \
	status=$$?; echo $$status > $(3)/$(2).status; \
	printf '%.1f\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" > $(3)/$(2).seconds; \
	echo "l32-fix-bench-sim: $(2) ended with exit status $$status after $$(cat $(3)/$(2).seconds) s"
endef

# Judge runs as tb/run.sh does: $(1) log folder, $(2) run names
# A run passes on exit status 0 with BENCH PASS as the bench's last verdict
# line and no failure printed anywhere in its log. A missing log fails.
define l32f_bench_judge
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
		printf 'l32-fix-bench-sim: %-16s %-4s exit %-4s %6s s  %s\n' $$run $$verdict $$status $$seconds "$$figures"; \
		if [[ $$verdict == FAIL ]]; then \
			grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log 2>/dev/null | cut -c1-160; \
		fi; \
	done; \
	printf 'l32-fix-bench-sim: %.1f s in all, load %s\n' $$total "$$(cut -d ' ' -f 1-3 /proc/loadavg)"; \
	echo "l32-fix-bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
endef

.PHONY: l32-fix-bench-sim $(L32F_BENCH_TARGETS)
$(L32F_BENCH_DIR)/bench.f: $(L32F_SRC)/.done
	mkdir -p $(L32F_BENCH_DIR)
	$(call l32f_bench_list,$(L32F_SRC),$@)

$(L32F_BENCH_TARGETS): l32-fix-bench-run-%: $(L32F_BENCH_DIR)/bench.f $(L32F_DESIGN)
	@$(call l32f_bench_run,$<,$*,$(L32F_BENCH_DIR))

l32-fix-bench-sim: $(L32F_BENCH_TARGETS)
	test $(words $(L32F_BENCH_RUNS)) -eq 12
	@$(call l32f_bench_judge,$(L32F_BENCH_DIR),$(L32F_BENCH_RUNS))

# Unknown outputs after reset on the patched RTL alone, for CI
.PHONY: l32-fix-xcheck-rtl
l32-fix-xcheck-rtl: $(L32F_SRC)/.done
	$(MAKE) xcheck-rtl XCHECK_RTL="$(L32F_RTL_FILES)" SIM_DIR=$(L32F_DIR)/sim

# Room on the SRAM arcs of the 2.2 layout
.PHONY: l32-fix-sram-room
l32-fix-sram-room: l32-fix-gds
	$(MAKE) $(L32F_FLAGS) sram-room
