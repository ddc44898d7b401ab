# Staged bench revision
#
# Included by the Makefile. The revised sign-off bench stands in bench_rev2/
# at the paths it will take in the tree. These targets copy the tree under
# $(BR2_DIR)/tree, lay bench_rev2/ over the copy and run the sign-off
# command there on every level, each group with its own output folder.
# The copy takes the released netlists and layouts from this build, checked
# against signoff/released_builds.txt, so that no layout is built again.

BR2_DIR := $(BUILD_DIR)/bench_rev2
BR2_STAGE ?= bench_rev2
BR2_TREE := $(BR2_DIR)/tree
BR2_OUT := $(abspath $(BR2_DIR))/out
BR2_LEVELS := $(TOP) $(TOP)_eco1 $(TOP)_lp $(TOP)_l32
BR2_GROUPS ?= design bench coverage mutants gatesim faults
BR2_JOBS ?= $(or $(THREADS),4)
BR2_LAYOUT_DIR_$(TOP) := .
BR2_LAYOUT_DIR_$(TOP)_eco1 := eco1
BR2_LAYOUT_DIR_$(TOP)_lp := lp
BR2_LAYOUT_DIR_$(TOP)_l32 := l32

.PHONY: bench-rev2-tree bench-rev2-layouts bench-rev2 bench-rev2-ci $(addprefix bench-rev2-,$(BR2_LEVELS))

# Copy of the tree with the staged bench laid over it
# The pending rows go in the copy, so that no failure is taken as listed.
bench-rev2-tree:
	rm -rf $(BR2_TREE) && mkdir -p $(BR2_TREE)
	git ls-files -co --exclude-standard -z | grep -zv '^bench_rev2/' | tar --null -T - -cf - | tar -xf - -C $(BR2_TREE)
	cp -r $(BR2_STAGE)/. $(BR2_TREE)/
	grep -v '^vector_tracker' signoff/pending > $(BR2_TREE)/signoff/pending || true
	$(MAKE) -C $(BR2_TREE) --no-print-directory BUILD_DIR=build eco-sources lp-sources l32-sources
	@echo "bench-rev2-tree: $(BR2_TREE) holds the tree with $$(find $(BR2_STAGE) -type f | wc -l) staged files laid over it"

# Released netlists and layouts, linked into the copy
bench-rev2-layouts: bench-rev2-tree
	$(foreach level,$(BR2_LEVELS),python3 scripts/layout_digest.py --check signoff/released_builds.txt --level $(level) && ) true
	mkdir -p $(BR2_TREE)/build
	ln -sfnT $(abspath $(VIEWS)) $(BR2_TREE)/build/views
	$(foreach level,$(BR2_LEVELS),\
	mkdir -p $(BR2_TREE)/build/$(BR2_LAYOUT_DIR_$(level))/synth $(BR2_TREE)/build/$(BR2_LAYOUT_DIR_$(level))/pnr && \
	ln -sf $(abspath $(BUILD_DIR)/$(BR2_LAYOUT_DIR_$(level))/synth/$(TOP).v) $(BR2_TREE)/build/$(BR2_LAYOUT_DIR_$(level))/synth/ && \
	for file in final.def final.v final.gds; do \
		ln -sf $(abspath $(BUILD_DIR)/$(BR2_LAYOUT_DIR_$(level))/pnr)/$$file $(BR2_TREE)/build/$(BR2_LAYOUT_DIR_$(level))/pnr/ || exit 1; \
	done && ) true

# One group at one level, in its own output folder
# The verdict line and the command's exit status are kept beside the
# folder. The target fails if the group fails or leaves an item open.
define br2_group
.PHONY: bench-rev2-$(1)-$(2)
bench-rev2-$(1)-$(2):
	@mkdir -p $(BR2_OUT)/$(1)
	@start=$$$$(date +%s); \
	echo "bench-rev2: $(1) $(2) started, load $$$$(cut -d' ' -f1 /proc/loadavg)"; \
	( cd $(BR2_TREE) && signoff run signoff/$(1).toml --only $(2) -j $(BR2_JOBS) --out $(BR2_OUT)/$(1)/$(2) ) \
		> $(BR2_OUT)/$(1)/$(2).log 2>&1; \
	status=$$$$?; echo $$$$status > $(BR2_OUT)/$(1)/$(2).status; \
	verdict=$$$$(grep -E '^SIGNOFF ' $(BR2_OUT)/$(1)/$(2).log | tail -1); \
	echo "bench-rev2: $(1) $(2): $$$${verdict:-no verdict} ($$$$(( $$$$(date +%s) - start )) s, load $$$$(cut -d' ' -f1 /proc/loadavg))"; \
	test $$$$status = 0 && test -n "$$$$verdict" && ! echo "$$$$verdict" | grep -qE 'failed:|open:|FAIL|ERROR'
endef
$(foreach level,$(BR2_LEVELS),$(foreach group,$(BR2_GROUPS),$(eval $(call br2_group,$(level),$(group)))))

# One level: every group, side by side under make -j
$(addprefix bench-rev2-,$(BR2_LEVELS)): bench-rev2-%:
	$(MAKE) --no-print-directory -k $(addprefix bench-rev2-$*-,$(BR2_GROUPS))

# Every level, after the copy and the released layouts are in place
bench-rev2: bench-rev2-layouts
	$(MAKE) --no-print-directory -k $(addprefix bench-rev2-,$(BR2_LEVELS))

# CI: the design and bench groups at release 2.0
bench-rev2-ci: bench-rev2-tree
	$(MAKE) --no-print-directory bench-rev2-$(TOP)_l32 BR2_GROUPS="design bench"

# Verilator runs on scratch copies of the staged sources
# Each copy is one level's patched sources from the staged tree, with a
# lane count or a fault patch applied. The bench is built as tb/run.sh
# builds it and run from the staged tree, where the cases lie.
BR2_SCRATCH := $(abspath $(BR2_DIR))/scratch
BR2_CELLS := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BR2_LANES := 24 26 28 30 32
BR2_VERILATOR_JOBS ?= 4

# Probes that the locked bench lands at 24 lanes (release 1.1, Verilator):
# clears and reads in the core cycle of a fall, then in the cycle after
BR2_LOCKED_LANDED := 3 1 1 3

# Messages of the two resets faults
BR2_WORD_AFTER_RESET_MESSAGE := result_valid high while core_rst_n is asserted
BR2_IN_FLIGHT_MESSAGE := partly taken

# Copy sources: $(1) source folder, $(2) scratch name, $(3) patch commands
define br2_copy
	rm -rf $(BR2_SCRATCH)/$(2) && mkdir -p $(BR2_SCRATCH)/$(2)/src
	cp -r $(1)/rtl $(1)/tb $(BR2_SCRATCH)/$(2)/src/
	$(3)
endef

# Build the bench on a scratch copy: $(1) scratch name
define br2_build
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(BR2_SCRATCH)/$(1)/src/tb"; \
	  echo "$(BR2_CELLS)/primitives.v"; echo "$(BR2_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(BR2_SCRATCH)/$(1)/src/tb/models/*.sv; \
	  grep -v '^\s*$$' $(BR2_SCRATCH)/$(1)/src/rtl/files.f | sed 's|^|$(BR2_SCRATCH)/$(1)/src/|'; \
	  echo "$(BR2_SCRATCH)/$(1)/src/tb/vector_tracker_tb.sv"; } > $(BR2_SCRATCH)/$(1)/bench.f
	echo "bench-rev2: building $(1)"
	verilator --binary --timing -j $(BR2_VERILATOR_JOBS) --top-module vector_tracker_tb -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-Mdir $(BR2_SCRATCH)/$(1)/obj -o bench -f $(BR2_SCRATCH)/$(1)/bench.f > $(BR2_SCRATCH)/$(1)/build.log 2>&1 \
		|| { tail -20 $(BR2_SCRATCH)/$(1)/build.log; exit 1; }
endef

# Run one bench run: $(1) scratch name, $(2) plusargs, $(3) log name
# The exit status goes beside the log; the verdict is the bench's last line.
define br2_run
	cd $(BR2_TREE) && $(BR2_SCRATCH)/$(1)/obj/bench +verilator+seed+1 $(2) +period_ns=12.658 \
		> $(BR2_SCRATCH)/$(1)/$(3).log 2>&1; echo $$? > $(BR2_SCRATCH)/$(1)/$(3).status
	echo "bench-rev2: $(1) $(3): $$(grep -E '^(BENCH) ' $(BR2_SCRATCH)/$(1)/$(3).log | tail -1), exit $$(cat $(BR2_SCRATCH)/$(1)/$(3).status)"
endef

# A run that must pass: $(1) scratch name, $(2) log name
define br2_expect_pass
	test "$$(cat $(BR2_SCRATCH)/$(1)/$(2).status)" = 0
	test "$$(grep -E '^(RUN|BENCH|ERROR) ' $(BR2_SCRATCH)/$(1)/$(2).log | tail -1)" = "BENCH PASS"
	! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BR2_SCRATCH)/$(1)/$(2).log
endef

# A run that must fail with a message: $(1) scratch name, $(2) log name, $(3) message
define br2_expect_fail
	if [ "$$(grep -E '^(RUN|BENCH|ERROR) ' $(BR2_SCRATCH)/$(1)/$(2).log | tail -1)" = "BENCH PASS" ]; then \
		echo "bench-rev2: $(1) passed $(2), which it must fail"; exit 1; fi
	grep -m 3 '$(3)' $(BR2_SCRATCH)/$(1)/$(2).log
	! grep -q 'watchdog' $(BR2_SCRATCH)/$(1)/$(2).log
endef

# Landed probes against the locked bench's count at 24 lanes: $(1) log
# Fails on a log without the bench's count line or with fewer of any kind.
define br2_landed
	python3 scripts/landed_probes.py $(1) $(BR2_LOCKED_LANDED)
endef

BR2_LANE_TARGETS := $(addprefix bench-rev2-lanes-,$(BR2_LANES))
BR2_CLEAR_TARGETS := $(addprefix bench-rev2-clear-wins-,$(BR2_LANES))
.PHONY: bench-rev2-lanes bench-rev2-resets-faults bench-rev2-word-after-reset bench-rev2-hold-late \
	bench-rev2-landed-selftest $(BR2_LANE_TARGETS) $(BR2_CLEAR_TARGETS)

# The 1.2 sources at each legal lane count, from the 2.0 lane patch
br2_lane_patch = $(if $(filter 24,$(1)),true,sed 's/^+  parameter int LANES = 32$$/+  parameter int LANES = $(1)/' l32/lanes.patch \
	| patch -p1 --no-backup-if-mismatch -d $(BR2_SCRATCH)/$(2)/src)

# lock_lost at each lane count: passes, with the probes landed
$(BR2_LANE_TARGETS): bench-rev2-lanes-%:
	$(call br2_copy,$(BR2_TREE)/build/lp/src,lanes$*,$(call br2_lane_patch,$*,lanes$*))
	$(call br2_build,lanes$*)
	$(call br2_run,lanes$*,+test=lock_lost,lock_lost)
	$(call br2_expect_pass,lanes$*,lock_lost)
	$(call br2_landed,$(BR2_SCRATCH)/lanes$*/lock_lost.log)

# A clear that wins over a fall fails lock_lost at each lane count
$(BR2_CLEAR_TARGETS): bench-rev2-clear-wins-%:
	$(call br2_copy,$(BR2_TREE)/build/lp/src,clear_wins$*,$(call br2_lane_patch,$*,clear_wins$*) && \
		patch -p1 --no-backup-if-mismatch -d $(BR2_SCRATCH)/clear_wins$*/src < tests/faults/clear_wins.patch)
	$(call br2_build,clear_wins$*)
	$(call br2_run,clear_wins$*,+test=lock_lost,lock_lost)
	$(call br2_expect_fail,clear_wins$*,lock_lost,check 5: clear of LOCK_LOST.*left it clear)

bench-rev2-lanes: $(BR2_LANE_TARGETS) $(BR2_CLEAR_TARGETS)

# The port register of the result stream reset on the clock, not at once,
# so a word stays offered after core_rst_n falls: resets fails at 2.0
bench-rev2-word-after-reset:
	$(call br2_copy,$(BR2_TREE)/build/l32/src,word_after_reset,\
		patch -p1 --no-backup-if-mismatch -d $(BR2_SCRATCH)/word_after_reset/src < tests/faults/word_after_reset.patch)
	$(call br2_build,word_after_reset)
	$(call br2_run,word_after_reset,+test=resets +cases=tests/cases_l32,resets)
	$(call br2_expect_fail,word_after_reset,resets,$(BR2_WORD_AFTER_RESET_MESSAGE))

# The hold of result_ready set a cycle late: the in-flight check fails
bench-rev2-hold-late:
	$(call br2_copy,$(BR2_TREE)/build/l32/src,hold_late,\
		patch -p1 --no-backup-if-mismatch -d $(BR2_SCRATCH)/hold_late/src < tests/faults/hold_late.patch)
	$(call br2_build,hold_late)
	$(call br2_run,hold_late,+test=resets +cases=tests/cases_l32,resets)
	$(call br2_expect_fail,hold_late,resets,$(BR2_IN_FLIGHT_MESSAGE))

bench-rev2-resets-faults: bench-rev2-word-after-reset bench-rev2-hold-late

# Show that the count of landed probes fails on fewer probes and on a log
# without the count line
bench-rev2-landed-selftest:
	mkdir -p $(BR2_SCRATCH)/landed_selftest
	echo "LOST landed: fall cycle 3 clears 0 reads, next cycle 1 clears 3 reads" > $(BR2_SCRATCH)/landed_selftest/fewer.log
	echo "LOST 3 clears landed in the cycle of a fall, 0 probes not judged" > $(BR2_SCRATCH)/landed_selftest/none.log
	for log in fewer none; do \
		if $(call br2_landed,$(BR2_SCRATCH)/landed_selftest/$$log.log); then \
			echo "bench-rev2-landed-selftest: the $$log log passed"; exit 1; fi; \
	done
	@echo "bench-rev2-landed-selftest: PASS, both bad logs fail the count"
