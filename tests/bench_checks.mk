# Bench checks beyond the sign-off runs
#
# Included by the Makefile. Each check copies one level's patched sources
# under $(BENCH_CHECKS_DIR), applies a lane count or a fault patch, builds
# the bench in Verilator as tb/run.sh builds it and runs one bench run from
# the project's root, where the cases lie:
#   lock-lost-lanes     lock_lost at 24, 26, 28, 30 and 32 lanes, each with
#                       its count of landed probes, and the same run failing
#                       at each count when a clear wins over a fall
#   resets-faults       two faults that the resets run must fail
#   landed-probes-selftest  the count of landed probes failing on bad logs

BENCH_CHECKS_DIR := $(abspath $(BUILD_DIR))/bench_checks
BENCH_CHECKS_CELLS := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CHECKS_LANES := 24 26 28 30 32
BENCH_CHECKS_JOBS ?= 4

# The least count of landed probes: clears and reads in the core cycle of a
# fall, then in the cycle after. These are the counts that the earlier
# bench, which placed its probes three passes apart, landed at 24 lanes
# (release 1.1, Verilator).
LANDED_LEAST := 3 1 1 3

# Messages of the two resets faults
WORD_AFTER_RESET_MESSAGE := result_valid high while core_rst_n is asserted
IN_FLIGHT_MESSAGE := partly taken

# Copy sources: $(1) source folder, $(2) copy name, $(3) patch commands
define bench_copy
	rm -rf $(BENCH_CHECKS_DIR)/$(2) && mkdir -p $(BENCH_CHECKS_DIR)/$(2)/src
	cp -r $(1)/rtl $(1)/tb $(BENCH_CHECKS_DIR)/$(2)/src/
	$(3)
endef

# Build the bench on a copy: $(1) copy name
define bench_build
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(BENCH_CHECKS_DIR)/$(1)/src/tb"; \
	  echo "$(BENCH_CHECKS_CELLS)/primitives.v"; echo "$(BENCH_CHECKS_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(BENCH_CHECKS_DIR)/$(1)/src/tb/models/*.sv; \
	  grep -v '^\s*$$' $(BENCH_CHECKS_DIR)/$(1)/src/rtl/files.f | sed 's|^|$(BENCH_CHECKS_DIR)/$(1)/src/|'; \
	  echo "$(BENCH_CHECKS_DIR)/$(1)/src/tb/vector_tracker_tb.sv"; } > $(BENCH_CHECKS_DIR)/$(1)/bench.f
	echo "bench-checks: building $(1)"
	verilator --binary --timing -j $(BENCH_CHECKS_JOBS) --top-module vector_tracker_tb -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-Mdir $(BENCH_CHECKS_DIR)/$(1)/obj -o bench -f $(BENCH_CHECKS_DIR)/$(1)/bench.f > $(BENCH_CHECKS_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(BENCH_CHECKS_DIR)/$(1)/build.log; exit 1; }
endef

# Run one bench run: $(1) copy name, $(2) plusargs, $(3) log name
# The exit status goes beside the log; the verdict is the bench's last line.
define bench_run
	$(BENCH_CHECKS_DIR)/$(1)/obj/bench +verilator+seed+1 $(2) +period_ns=12.658 \
		> $(BENCH_CHECKS_DIR)/$(1)/$(3).log 2>&1; echo $$? > $(BENCH_CHECKS_DIR)/$(1)/$(3).status
	echo "bench-checks: $(1) $(3): $$(grep -E '^(BENCH) ' $(BENCH_CHECKS_DIR)/$(1)/$(3).log | tail -1), exit $$(cat $(BENCH_CHECKS_DIR)/$(1)/$(3).status)"
endef

# A run that must pass: $(1) copy name, $(2) log name
define bench_expect_pass
	test "$$(cat $(BENCH_CHECKS_DIR)/$(1)/$(2).status)" = 0
	test "$$(grep -E '^(RUN|BENCH|ERROR) ' $(BENCH_CHECKS_DIR)/$(1)/$(2).log | tail -1)" = "BENCH PASS"
	! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(BENCH_CHECKS_DIR)/$(1)/$(2).log
endef

# A run that must fail with a message, not on the watchdog:
# $(1) copy name, $(2) log name, $(3) message
define bench_expect_fail
	if [ "$$(grep -E '^(RUN|BENCH|ERROR) ' $(BENCH_CHECKS_DIR)/$(1)/$(2).log | tail -1)" = "BENCH PASS" ]; then \
		echo "bench-checks: $(1) passed $(2), which it must fail"; exit 1; fi
	grep -m 3 '$(3)' $(BENCH_CHECKS_DIR)/$(1)/$(2).log
	! grep -q 'watchdog' $(BENCH_CHECKS_DIR)/$(1)/$(2).log
endef

# Landed probes against the least count: $(1) log
# Fails on a log without the bench's count line or with fewer of any kind.
define bench_landed
	python3 scripts/landed_probes.py $(1) $(LANDED_LEAST)
endef

LANE_TARGETS := $(addprefix lock-lost-lanes-,$(BENCH_CHECKS_LANES))
CLEAR_WINS_TARGETS := $(addprefix lock-lost-clear-wins-,$(BENCH_CHECKS_LANES))
.PHONY: bench-checks lock-lost-lanes resets-faults word-after-reset hold-late landed-probes-selftest \
	$(LANE_TARGETS) $(CLEAR_WINS_TARGETS)

bench-checks: lock-lost-lanes resets-faults landed-probes-selftest

# Release 1.2's sources at each legal lane count, from 2.0's lane patch
lane_patch = $(if $(filter 24,$(1)),true,sed 's/^+  parameter int LANES = 32$$/+  parameter int LANES = $(1)/' l32/lanes.patch \
	| patch -p1 --no-backup-if-mismatch -d $(BENCH_CHECKS_DIR)/$(2)/src)

# lock_lost at each lane count: passes, with the probes landed
$(LANE_TARGETS): lock-lost-lanes-%: $(LP_SRC)/.done
	$(call bench_copy,$(LP_SRC),lanes$*,$(call lane_patch,$*,lanes$*))
	$(call bench_build,lanes$*)
	$(call bench_run,lanes$*,+test=lock_lost,lock_lost)
	$(call bench_expect_pass,lanes$*,lock_lost)
	$(call bench_landed,$(BENCH_CHECKS_DIR)/lanes$*/lock_lost.log)

# A clear that wins over a fall fails lock_lost at each lane count
$(CLEAR_WINS_TARGETS): lock-lost-clear-wins-%: $(LP_SRC)/.done
	$(call bench_copy,$(LP_SRC),clear_wins$*,$(call lane_patch,$*,clear_wins$*) && \
		patch -p1 --no-backup-if-mismatch -d $(BENCH_CHECKS_DIR)/clear_wins$*/src < tests/faults/clear_wins.patch)
	$(call bench_build,clear_wins$*)
	$(call bench_run,clear_wins$*,+test=lock_lost,lock_lost)
	$(call bench_expect_fail,clear_wins$*,lock_lost,check 5: clear of LOCK_LOST.*left it clear)

lock-lost-lanes: $(LANE_TARGETS) $(CLEAR_WINS_TARGETS)

# The port register of the result stream reset on the clock, not at once,
# so a word stays offered after core_rst_n falls: resets fails at 2.0
word-after-reset: $(L32_SRC)/.done
	$(call bench_copy,$(L32_SRC),word_after_reset,\
		patch -p1 --no-backup-if-mismatch -d $(BENCH_CHECKS_DIR)/word_after_reset/src < tests/faults/word_after_reset.patch)
	$(call bench_build,word_after_reset)
	$(call bench_run,word_after_reset,+test=resets +cases=$(L32_CASES),resets)
	$(call bench_expect_fail,word_after_reset,resets,$(WORD_AFTER_RESET_MESSAGE))

# The hold of result_ready set a cycle late: the in-flight check fails
hold-late: $(L32_SRC)/.done
	$(call bench_copy,$(L32_SRC),hold_late,\
		patch -p1 --no-backup-if-mismatch -d $(BENCH_CHECKS_DIR)/hold_late/src < tests/faults/hold_late.patch)
	$(call bench_build,hold_late)
	$(call bench_run,hold_late,+test=resets +cases=$(L32_CASES),resets)
	$(call bench_expect_fail,hold_late,resets,$(IN_FLIGHT_MESSAGE))

resets-faults: word-after-reset hold-late

# Show that the count of landed probes fails on fewer probes and on a log
# without the count line
landed-probes-selftest:
	mkdir -p $(BENCH_CHECKS_DIR)/landed_selftest
	echo "LOST landed: fall cycle 3 clears 0 reads, next cycle 1 clears 3 reads" > $(BENCH_CHECKS_DIR)/landed_selftest/fewer.log
	echo "LOST 3 clears landed in the cycle of a fall, 0 probes not judged" > $(BENCH_CHECKS_DIR)/landed_selftest/none.log
	for log in fewer none; do \
		if $(call bench_landed,$(BENCH_CHECKS_DIR)/landed_selftest/$$log.log); then \
			echo "landed-probes-selftest: the $$log log passed"; exit 1; fi; \
	done
	@echo "landed-probes-selftest: PASS, both bad logs fail the count"
