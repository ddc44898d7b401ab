# Bench checks of release 2.1, LOCK_RATIO reset to 0xFF
#
# Included by the Makefile after flow/l32_eco1.mk. Each check copies a
# level's patched sources under $(LOCK_RATIO_DIR), applies the patches
# it names, builds the bench in Verilator as tests/bench_checks.mk does and
# runs the bench from the project's root, where the cases lie.

LOCK_RATIO_DIR := $(abspath $(BUILD_DIR))/lock_ratio
LOCK_RATIO_CASES := tests/cases_lock_ratio
LOCK_RATIO_TB_PATCH := l32_eco1/lock_ratio_tb.patch
LOCK_RATIO_CELLS := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
LOCK_RATIO_JOBS ?= 3
LOCK_RATIO_RUN := +test=lock_ratio_reset +cases=$(LOCK_RATIO_CASES)
LOCK_RATIO_SECONDS := 40

# Release 2.1's patched sources, which the faults and the timed runs take
LOCK_RATIO_21_SRC ?= $(L32E_SRC)

# Messages of the run's failures, each with its check
LOCK_RATIO_READS_ZERO := lock_ratio_reset check 3: LOCK_RATIO reads 0x00 after core_rst_n, expected the reset value 0xff
LOCK_RATIO_KEPT := lock_ratio_reset check 3: LOCK_RATIO kept the written 0x5a through core_rst_n, expected the reset value 0xff
LOCK_RATIO_NOISE_LOCKS := lock_ratio_reset check 6: channel 1 on noise alone passed its lock test at the reset value of LOCK_RATIO
LOCK_RATIO_NOISE_NEW_MEAS := lock_ratio_reset check 6: NEW_MEAS[1] set after the detection of channel 1 on noise alone

# Copy sources: $(1) source folder, $(2) copy name, $(3) patches
define ratio_copy
	rm -rf $(LOCK_RATIO_DIR)/$(2) && mkdir -p $(LOCK_RATIO_DIR)/$(2)/src
	cp -r $(1)/rtl $(1)/tb $(LOCK_RATIO_DIR)/$(2)/src/
	for patch in $(3); do \
		echo "lock-ratio: $(2): applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(LOCK_RATIO_DIR)/$(2)/src < $$patch || exit 1; \
	done
endef

# Build the bench on a copy: $(1) copy name
define ratio_build
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(LOCK_RATIO_DIR)/$(1)/src/tb"; \
	  echo "$(LOCK_RATIO_CELLS)/primitives.v"; echo "$(LOCK_RATIO_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(LOCK_RATIO_DIR)/$(1)/src/tb/models/*.sv; \
	  grep -v '^\s*$$' $(LOCK_RATIO_DIR)/$(1)/src/rtl/files.f | sed 's|^|$(LOCK_RATIO_DIR)/$(1)/src/|'; \
	  echo "$(LOCK_RATIO_DIR)/$(1)/src/tb/vector_tracker_tb.sv"; } > $(LOCK_RATIO_DIR)/$(1)/bench.f
	echo "lock-ratio: building $(1) with $(LOCK_RATIO_JOBS) jobs"
	verilator --binary --timing -j $(LOCK_RATIO_JOBS) --top-module vector_tracker_tb -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-Mdir $(LOCK_RATIO_DIR)/$(1)/obj -o bench -f $(LOCK_RATIO_DIR)/$(1)/bench.f > $(LOCK_RATIO_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(LOCK_RATIO_DIR)/$(1)/build.log; exit 1; }
endef

# Run lock_ratio_reset on a copy: $(1) copy name
# The exit status goes beside the log; the verdict is the bench's last line.
define ratio_run
	$(LOCK_RATIO_DIR)/$(1)/obj/bench +verilator+seed+1 $(LOCK_RATIO_RUN) +period_ns=12.658 < /dev/null \
		> $(LOCK_RATIO_DIR)/$(1)/lock_ratio_reset.log 2>&1; echo $$? > $(LOCK_RATIO_DIR)/$(1)/lock_ratio_reset.status
	echo "lock-ratio: $(1): $$(grep -E '^BENCH ' $(LOCK_RATIO_DIR)/$(1)/lock_ratio_reset.log | tail -1), exit $$(cat $(LOCK_RATIO_DIR)/$(1)/lock_ratio_reset.status)"
endef

# The run must end on BENCH FAIL, not on the watchdog, with every message
# given: $(1) log, $(2) names of the message variables
# It is one shell command, so that the self-test can run it on bad logs.
define ratio_expect_fail
	test "$$(grep -E '^(RUN|BENCH|ERROR) ' $(1) | tail -1)" = "BENCH FAIL" \
		|| { echo "lock-ratio: $(1) does not end on BENCH FAIL"; exit 1; }; \
	! grep -q 'watchdog' $(1) || { echo "lock-ratio: $(1) stopped on the watchdog"; exit 1; }; \
	for message in $(foreach message,$(2),'$($(message))'); do \
		grep -F -m 1 "$$message" $(1) || { echo "lock-ratio: $(1) lacks the message: $$message"; exit 1; }; \
	done
endef

# Run every entry of a plusargs file on the 2.1 build, each timed, and judge
# each as sign-off does: $(1) plusargs file, $(2) log folder, $(3) budget in s
define ratio_bench_runs
	mkdir -p $(2); total=0; failed=0; number=0; \
	while read -r plusargs; do \
		number=$$((number + 1)); \
		name=$$(echo "$$plusargs" | sed 's/^+test=\([a-z_0-9]*\).*/\1/'); \
		log=$(2)/$$number-$$name.log; \
		start=$$(date +%s.%N); \
		$(LOCK_RATIO_BENCH) +verilator+seed+1 $$plusargs +period_ns=12.658 < /dev/null > $$log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		last=$$(grep -E '^(RUN|BENCH|ERROR) ' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'lock-ratio-bench: %-18s %-4s %6.1f s\n' "$$name" "$$verdict" "$$seconds"; \
	done < $(1); \
	printf 'lock-ratio-bench: %d runs in %.1f s against %s s, load %s, %d failed\n' "$$number" "$$total" \
		$(3) "$$(cut -d ' ' -f 1-3 /proc/loadavg)" "$$failed"; \
	test "$$number" -gt 0 && test "$$failed" -eq 0 && test "$$(echo "$$total <= $(3)" | bc)" = 1
endef

.PHONY: lock-ratio-cases lock-ratio-cases-check lock-ratio-cases-check-selftest lock-ratio-on-2.0 \
	lock-ratio-faults lock-ratio-fault-zero lock-ratio-fault-no-reset lock-ratio-expect-selftest lock-ratio-bench \
	lock-ratio-bench-selftest

# Write the cases
lock-ratio-cases:
	python3 model/generate_lock_ratio_cases.py --out $(LOCK_RATIO_CASES)

# Write the cases again and compare them, README.rst included, with the
# committed ones
lock-ratio-cases-check:
	rm -rf $(LOCK_RATIO_DIR)/cases_check && mkdir -p $(LOCK_RATIO_DIR)/cases_check
	python3 model/generate_lock_ratio_cases.py --out $(LOCK_RATIO_DIR)/cases_check
	diff -r $(LOCK_RATIO_DIR)/cases_check $(LOCK_RATIO_CASES) > $(LOCK_RATIO_DIR)/cases_check.diff \
		|| { head -20 $(LOCK_RATIO_DIR)/cases_check.diff; echo "lock-ratio-cases-check: $(LOCK_RATIO_CASES) differs"; exit 1; }
	@echo "lock-ratio-cases-check: PASS, $(LOCK_RATIO_CASES) is as the generator writes it"

# Show that the check fails on a copy of the cases with one line changed
lock-ratio-cases-check-selftest:
	rm -rf $(LOCK_RATIO_DIR)/cases_bad && mkdir -p $(LOCK_RATIO_DIR)/cases_bad
	cp -r $(LOCK_RATIO_CASES) $(LOCK_RATIO_DIR)/cases_bad/cases
	sed -i 's/^R 004c 00000001 /R 004c 00000003 /' $(LOCK_RATIO_DIR)/cases_bad/cases/noise_and_signal/expect_reads.txt
	! cmp -s $(LOCK_RATIO_CASES)/noise_and_signal/expect_reads.txt \
		$(LOCK_RATIO_DIR)/cases_bad/cases/noise_and_signal/expect_reads.txt
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory lock-ratio-cases-check LOCK_RATIO_CASES=$(LOCK_RATIO_DIR)/cases_bad/cases \
		LOCK_RATIO_DIR=$(LOCK_RATIO_DIR)/cases_bad > $(LOCK_RATIO_DIR)/cases_bad/check.log 2>&1; then \
		echo "lock-ratio-cases-check-selftest: the edited copy passed the check"; exit 1; \
	fi
	grep 'lock-ratio-cases-check: .* differs' $(LOCK_RATIO_DIR)/cases_bad/check.log
	grep 'expect_reads.txt' $(LOCK_RATIO_DIR)/cases_bad/check.log
	@echo "lock-ratio-cases-check-selftest: PASS, the edited copy fails the check"

# Release 2.0's sources with the bench patch alone: the run must fail for
# the reset value, in its first part and in its detections
lock-ratio-on-2.0: $(L32_SRC)/.done
	$(call ratio_copy,$(L32_SRC),on_2.0,$(LOCK_RATIO_TB_PATCH))
	$(call ratio_build,on_2.0)
	$(call ratio_run,on_2.0)
	$(call ratio_expect_fail,$(LOCK_RATIO_DIR)/on_2.0/lock_ratio_reset.log,LOCK_RATIO_READS_ZERO LOCK_RATIO_NOISE_LOCKS LOCK_RATIO_NOISE_NEW_MEAS)
	@echo "lock-ratio-on-2.0: PASS, the 2.0 design fails lock_ratio_reset for its reset value"

# A fault planted in the RTL patch: $(1) copy name, $(2) fault patch
# The patched RTL patch and the bench patch go on release 2.0's sources.
define ratio_fault_copy
	mkdir -p $(LOCK_RATIO_DIR)
	patch --no-backup-if-mismatch -o $(LOCK_RATIO_DIR)/$(1).rtl.patch l32_eco1/lock_ratio_rtl.patch < $(2)
	$(call ratio_copy,$(L32_SRC),$(1),$(LOCK_RATIO_DIR)/$(1).rtl.patch $(LOCK_RATIO_TB_PATCH))
endef

# The register reads 0 after a core reset again
lock-ratio-fault-zero: $(L32_SRC)/.done
	$(call ratio_fault_copy,fault_zero,tests/faults/lock_ratio_reset_zero.patch)
	$(call ratio_build,fault_zero)
	$(call ratio_run,fault_zero)
	$(call ratio_expect_fail,$(LOCK_RATIO_DIR)/fault_zero/lock_ratio_reset.log,LOCK_RATIO_READS_ZERO LOCK_RATIO_NOISE_LOCKS)

# The register's reset dropped, so a written value survives core_rst_n
lock-ratio-fault-no-reset: $(L32_SRC)/.done
	$(call ratio_fault_copy,fault_no_reset,tests/faults/lock_ratio_no_reset.patch)
	$(call ratio_build,fault_no_reset)
	$(call ratio_run,fault_no_reset)
	$(call ratio_expect_fail,$(LOCK_RATIO_DIR)/fault_no_reset/lock_ratio_reset.log,LOCK_RATIO_KEPT)

lock-ratio-faults: lock-ratio-fault-zero lock-ratio-fault-no-reset
	@echo "lock-ratio-faults: PASS, both faults fail lock_ratio_reset with their messages"

# Show that the failure check refuses a passing run, a run stopped on the
# watchdog, a failure with another message and a run without a verdict,
# and takes a log with the messages
LOCK_RATIO_SELFTEST_DIR := $(LOCK_RATIO_DIR)/expect_selftest
lock-ratio-expect-selftest:
	rm -rf $(LOCK_RATIO_SELFTEST_DIR) && mkdir -p $(LOCK_RATIO_SELFTEST_DIR)
	printf 'RUN lock_ratio_reset\nBENCH PASS\n' > $(LOCK_RATIO_SELFTEST_DIR)/passed.log
	printf 'ERROR 1.0 ns: %s\nERROR 2.0 ns: watchdog: run lock_ratio_reset still going\nBENCH FAIL\n' \
		'$(LOCK_RATIO_KEPT)' > $(LOCK_RATIO_SELFTEST_DIR)/watchdog.log
	printf 'ERROR 1.0 ns: %s\nBENCH FAIL\n' '$(LOCK_RATIO_READS_ZERO)' > $(LOCK_RATIO_SELFTEST_DIR)/other.log
	printf 'RUN lock_ratio_reset\nERROR 1.0 ns: %s\n' '$(LOCK_RATIO_KEPT)' > $(LOCK_RATIO_SELFTEST_DIR)/crashed.log
	printf 'ERROR 1.0 ns: %s\nBENCH FAIL\n' '$(LOCK_RATIO_KEPT)' > $(LOCK_RATIO_SELFTEST_DIR)/good.log
	for log in passed watchdog other crashed; do \
		if ( $(call ratio_expect_fail,$(LOCK_RATIO_SELFTEST_DIR)/$$log.log,LOCK_RATIO_KEPT) ) > /dev/null; then \
			echo "lock-ratio-expect-selftest: the $$log log passed the check"; exit 1; fi; \
		echo "lock-ratio-expect-selftest: the $$log log fails the check"; \
	done
	( $(call ratio_expect_fail,$(LOCK_RATIO_SELFTEST_DIR)/good.log,LOCK_RATIO_KEPT) )
	@echo "lock-ratio-expect-selftest: PASS, only the log with the message passes"

# Every run of the 2.1 bench, each timed, against the sign-off budget
# The plusargs come from l32_eco1/design.json, and each run gets the first
# clock's period last, as sign-off adds it.
LOCK_RATIO_BENCH := $(LOCK_RATIO_DIR)/bench/obj/bench

$(LOCK_RATIO_BENCH): $(LOCK_RATIO_21_SRC)/.done
	$(call ratio_copy,$(LOCK_RATIO_21_SRC),bench,)
	$(call ratio_build,bench)

lock-ratio-bench: $(LOCK_RATIO_BENCH)
	python3 -c 'import json; print("\n".join(json.load(open("l32_eco1/design.json"))["bench"]["plusargs"]))' \
		> $(LOCK_RATIO_DIR)/bench/plusargs.txt
	test "$$(grep -c . $(LOCK_RATIO_DIR)/bench/plusargs.txt)" = 10
	$(call ratio_bench_runs,$(LOCK_RATIO_DIR)/bench/plusargs.txt,$(LOCK_RATIO_DIR)/bench/runs,$(LOCK_RATIO_SECONDS))

# Show that the timed runs fail on an unknown run and over the budget
lock-ratio-bench-selftest: $(LOCK_RATIO_BENCH)
	rm -rf $(LOCK_RATIO_DIR)/bench/selftest && mkdir -p $(LOCK_RATIO_DIR)/bench/selftest
	printf '%s\n' '+test=apb_map +cases=tests/cases_l32' '+test=no_such_run' > $(LOCK_RATIO_DIR)/bench/selftest/unknown.txt
	printf '%s\n' '+test=apb_map +cases=tests/cases_l32' > $(LOCK_RATIO_DIR)/bench/selftest/over.txt
	if ( $(call ratio_bench_runs,$(LOCK_RATIO_DIR)/bench/selftest/unknown.txt,$(LOCK_RATIO_DIR)/bench/selftest/unknown,40) ); then \
		echo "lock-ratio-bench-selftest: an unknown run passed"; exit 1; fi
	if ( $(call ratio_bench_runs,$(LOCK_RATIO_DIR)/bench/selftest/over.txt,$(LOCK_RATIO_DIR)/bench/selftest/over,0.01) ); then \
		echo "lock-ratio-bench-selftest: a run over a budget of 0.01 s passed"; exit 1; fi
	( $(call ratio_bench_runs,$(LOCK_RATIO_DIR)/bench/selftest/over.txt,$(LOCK_RATIO_DIR)/bench/selftest/within,40) )
	@echo "lock-ratio-bench-selftest: PASS, an unknown run and a run over its budget fail"
