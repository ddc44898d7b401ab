# Bench checks of release 2.2, three faults of release 2.1 mended
#
# Included by the Makefile after flow/l32_fix.mk. Each check copies a
# release's patched sources under $(L32FT_DIR), applies the patches it
# names, builds the bench in Verilator as tests/lock_ratio.mk does and runs
# the runs of the faults from the project's root. The block index crossing
# is a unit bench, which tb/unit/run.sh builds and runs inside the copy.

L32FT_DIR := $(abspath $(BUILD_DIR))/l32_fix_tests
L32FT_TB_PATCH := l32_fix/faults_tb.patch
L32FT_CELLS := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
L32FT_JOBS ?= 4
L32FT_CASES := tests/cases_l32
L32FT_SECONDS := 40
L32FT_TIMEOUT := 600

# Messages of the expected failures, as extended regular expressions
L32FT_RECOVERY_FAIL := ^RECOVERY [1-9][0-9]* of [0-9]+ cases failed$$
L32FT_RECOVERY_CHECK := ^ERROR .* reset_recovery check [12], case [0-9]+ \(
L32FT_CODE_STOP := %Error: .*u_code_mem[01]\.u_macro.*: port 0 writes and port 1 reads address [0-9]+ at once
L32FT_CROSSING_FAIL := ^FAIL block_crossing_tb
L32FT_CROSSING_SKEW0 := ^skew 0: [0-9]+ epochs, [0-9]+ on their block's buffer, .* 0 errors$$
L32FT_CROSSING_SKEW1 := ^skew 1: .* [1-9][0-9]* errors$$
L32FT_CROSSING_SKEW2 := ^skew 2: .* [1-9][0-9]* errors$$
L32FT_CROSSING_OWNS := ^ERROR .* skew [12]: epoch [0-9]+ owns buffer [01] at its start, its block [0-9]+ was written to buffer [01]

# Copy sources: $(1) source folder, $(2) copy name, $(3) patches
define l32ft_copy
	rm -rf $(L32FT_DIR)/$(2) && mkdir -p $(L32FT_DIR)/$(2)/src
	cp -r $(1)/rtl $(1)/tb $(L32FT_DIR)/$(2)/src/
	for patch in $(3); do \
		echo "l32-fix-tests: $(2): applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(L32FT_DIR)/$(2)/src < $$patch || exit 1; \
	done
	test -f $(L32FT_DIR)/$(2)/src/tb/tests_reset_recovery.svh && test -f $(L32FT_DIR)/$(2)/src/tb/unit/block_crossing_tb.sv
endef

# Copy the 2.1 sources with the 2.2 patches, a fault planted in the RTL
# patch as sign-off plants it: $(1) copy name, $(2) fault patch
define l32ft_copy_planted
	rm -rf $(L32FT_DIR)/$(1)_patches && mkdir -p $(L32FT_DIR)/$(1)_patches/l32_fix
	cp l32_fix/faults_rtl.patch $(L32FT_DIR)/$(1)_patches/l32_fix/
	patch -p1 --no-backup-if-mismatch -d $(L32FT_DIR)/$(1)_patches < $(2)
	$(call l32ft_copy,$(L32E_SRC),$(1),$(L32FT_DIR)/$(1)_patches/l32_fix/faults_rtl.patch $(L32FT_TB_PATCH))
endef

# Build the bench on a copy: $(1) copy name
define l32ft_build
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(L32FT_DIR)/$(1)/src/tb"; \
	  echo "$(L32FT_CELLS)/primitives.v"; echo "$(L32FT_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(L32FT_DIR)/$(1)/src/tb/models/*.sv; \
	  grep -v '^\s*$$' $(L32FT_DIR)/$(1)/src/rtl/files.f | sed 's|^|$(L32FT_DIR)/$(1)/src/|'; \
	  echo "$(L32FT_DIR)/$(1)/src/tb/vector_tracker_tb.sv"; } > $(L32FT_DIR)/$(1)/bench.f
	echo "l32-fix-tests: building $(1) with $(L32FT_JOBS) jobs"
	verilator --binary --timing -j $(L32FT_JOBS) --top-module vector_tracker_tb -Wno-fatal -Wno-lint -Wno-style \
		-Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		-Mdir $(L32FT_DIR)/$(1)/obj -o bench -f $(L32FT_DIR)/$(1)/bench.f > $(L32FT_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(L32FT_DIR)/$(1)/build.log; exit 1; }
endef

# Run a run of the bench on a copy: $(1) copy name, $(2) run
# The exit status goes beside the log, a run over the time-out ends with 124.
define l32ft_run
	timeout $(L32FT_TIMEOUT) $(L32FT_DIR)/$(1)/obj/bench +verilator+seed+1 +test=$(2) +cases=$(L32FT_CASES) \
		+period_ns=12.658 < /dev/null > $(L32FT_DIR)/$(1)/$(2).log 2>&1; \
		echo $$? > $(L32FT_DIR)/$(1)/$(2).status
	echo "l32-fix-tests: $(1) $(2): $$(grep -E '^BENCH ' $(L32FT_DIR)/$(1)/$(2).log | tail -1), exit $$(cat $(L32FT_DIR)/$(1)/$(2).status), cpu $$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(L32FT_DIR)/$(1)/$(2).log) s"
endef

# Run the crossing unit bench on a copy: $(1) copy name
define l32ft_unit
	cd $(L32FT_DIR)/$(1)/src && timeout $(L32FT_TIMEOUT) sh tb/unit/run.sh crossing < /dev/null \
		> $(L32FT_DIR)/$(1)/crossing.log 2>&1; echo $$? > $(L32FT_DIR)/$(1)/crossing.status
	echo "l32-fix-tests: $(1) crossing: $$(grep -E '^(PASS|FAIL) ' $(L32FT_DIR)/$(1)/crossing.log | tail -1), exit $$(cat $(L32FT_DIR)/$(1)/crossing.status)"
endef

# A run passes as sign-off judges it, within the sign-off budget: $(1) log
define l32ft_expect_pass
	test "$$(cat $(1:.log=.status))" = 0 || { echo "l32-fix-tests: $(1) exited with $$(cat $(1:.log=.status))"; exit 1; }; \
	test "$$(grep -E '^(RUN|BENCH|ERROR) ' $(1) | tail -1)" = "BENCH PASS" \
		|| { echo "l32-fix-tests: $(1) does not end on BENCH PASS"; exit 1; }; \
	! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1) || { echo "l32-fix-tests: $(1) holds an error"; exit 1; }; \
	cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(1)); \
	test -n "$$cpu" && test "$$(echo "$$cpu <= $(L32FT_SECONDS)" | bc)" = 1 \
		|| { echo "l32-fix-tests: $(1) took '$$cpu' s, over $(L32FT_SECONDS) s or unknown"; exit 1; }
endef

# A run ends on BENCH FAIL by itself, with every message given: $(1) log,
# $(2) names of the message variables
define l32ft_expect_fail
	test "$$(cat $(1:.log=.status))" = 0 || { echo "l32-fix-tests: $(1) exited with $$(cat $(1:.log=.status))"; exit 1; }; \
	test "$$(grep -E '^(RUN|BENCH|ERROR) ' $(1) | tail -1)" = "BENCH FAIL" \
		|| { echo "l32-fix-tests: $(1) does not end on BENCH FAIL"; exit 1; }; \
	! grep -q -e 'watchdog' -e '%Error' $(1) || { echo "l32-fix-tests: $(1) stopped on the watchdog or an error"; exit 1; }; \
	for message in $(foreach message,$(2),'$($(message))'); do \
		grep -E -m 1 "$$message" $(1) || { echo "l32-fix-tests: $(1) lacks a line matching: $$message"; exit 1; }; \
	done
endef

# A run is stopped by the code-store model's report of a write meeting a
# read, as Verilator stops on $$error, before any verdict: $(1) log
define l32ft_expect_stop
	status=$$(cat $(1:.log=.status)); \
	test "$$status" != 0 && test "$$status" != 124 \
		|| { echo "l32-fix-tests: $(1) exited with $$status, not stopped by the model"; exit 1; }; \
	! grep -q -E '^BENCH (PASS|FAIL)' $(1) || { echo "l32-fix-tests: $(1) reached a verdict"; exit 1; }; \
	! grep -q 'watchdog' $(1) || { echo "l32-fix-tests: $(1) stopped on the watchdog"; exit 1; }; \
	grep -E -m 1 '$(L32FT_CODE_STOP)' $(1) || { echo "l32-fix-tests: $(1) lacks the model's report of a meeting"; exit 1; }
endef

# The crossing unit bench passes at every skew: $(1) log
define l32ft_unit_pass
	test "$$(cat $(1:.log=.status))" = 0 || { echo "l32-fix-tests: $(1) exited with $$(cat $(1:.log=.status))"; exit 1; }; \
	grep -q '^PASS block_crossing_tb' $(1) || { echo "l32-fix-tests: $(1) has no PASS line"; exit 1; }; \
	test "$$(grep -c -E '^skew [012]: .* 0 errors$$' $(1))" = 3 || { echo "l32-fix-tests: $(1) lacks a clean skew"; exit 1; }
endef

# The crossing unit bench fails at skews 1 and 2 alone: $(1) log
define l32ft_unit_fail
	test "$$(cat $(1:.log=.status))" != 124 || { echo "l32-fix-tests: $(1) timed out"; exit 1; }; \
	for message in '$(L32FT_CROSSING_FAIL)' "$(L32FT_CROSSING_SKEW0)" '$(L32FT_CROSSING_SKEW1)' '$(L32FT_CROSSING_SKEW2)' \
		'$(L32FT_CROSSING_OWNS)'; do \
		grep -E -m 1 "$$message" $(1) || { echo "l32-fix-tests: $(1) lacks a line matching: $$message"; exit 1; }; \
	done
endef

.PHONY: l32-fix-tests l32-fix-tests-2.2 l32-fix-tests-on-2.1 l32-fix-tests-faults l32-fix-tests-fault-recovery \
	l32-fix-tests-fault-crossing l32-fix-tests-fault-code l32-fix-tests-expect-selftest

# Four copies build the whole bench, about 12 minutes each on a loaded
# machine; make -j2 with L32FT_JOBS=2 runs two builds at once.
l32-fix-tests: l32-fix-tests-2.2 l32-fix-tests-on-2.1 l32-fix-tests-faults l32-fix-tests-expect-selftest

# Release 2.2: the three tests pass
l32-fix-tests-2.2: $(L32F_SRC)/.done
	$(call l32ft_copy,$(L32F_SRC),on_2.2,)
	$(call l32ft_build,on_2.2)
	$(call l32ft_run,on_2.2,reset_recovery)
	$(call l32ft_run,on_2.2,code_write_fetch)
	$(call l32ft_unit,on_2.2)
	$(call l32ft_expect_pass,$(L32FT_DIR)/on_2.2/reset_recovery.log)
	$(call l32ft_expect_pass,$(L32FT_DIR)/on_2.2/code_write_fetch.log)
	$(call l32ft_unit_pass,$(L32FT_DIR)/on_2.2/crossing.log)
	@echo "l32-fix-tests-2.2: PASS, reset_recovery, code_write_fetch and the crossing unit bench pass on 2.2"

# Release 2.1 with the bench patch: each test fails for its fault
l32-fix-tests-on-2.1: $(L32E_SRC)/.done
	$(call l32ft_copy,$(L32E_SRC),on_2.1,$(L32FT_TB_PATCH))
	$(call l32ft_build,on_2.1)
	$(call l32ft_run,on_2.1,reset_recovery)
	$(call l32ft_run,on_2.1,code_write_fetch)
	$(call l32ft_unit,on_2.1)
	$(call l32ft_expect_fail,$(L32FT_DIR)/on_2.1/reset_recovery.log,L32FT_RECOVERY_FAIL L32FT_RECOVERY_CHECK)
	$(call l32ft_expect_stop,$(L32FT_DIR)/on_2.1/code_write_fetch.log)
	$(call l32ft_unit_fail,$(L32FT_DIR)/on_2.1/crossing.log)
	@echo "l32-fix-tests-on-2.1: PASS, each test fails on 2.1 for its fault"

# Each part of the mend reverted in the 2.2 sources fails its test
l32-fix-tests-fault-recovery: $(L32E_SRC)/.done
	$(call l32ft_copy_planted,fault_recovery,tests/faults/reset_recovery_old.patch)
	$(call l32ft_build,fault_recovery)
	$(call l32ft_run,fault_recovery,reset_recovery)
	$(call l32ft_expect_fail,$(L32FT_DIR)/fault_recovery/reset_recovery.log,L32FT_RECOVERY_FAIL L32FT_RECOVERY_CHECK)

l32-fix-tests-fault-crossing: $(L32F_SRC)/.done
	$(call l32ft_copy,$(L32F_SRC),fault_crossing,tests/faults/block_index_with_toggle.patch)
	$(call l32ft_unit,fault_crossing)
	$(call l32ft_unit_fail,$(L32FT_DIR)/fault_crossing/crossing.log)

l32-fix-tests-fault-code: $(L32E_SRC)/.done
	$(call l32ft_copy_planted,fault_code,tests/faults/code_write_unordered.patch)
	$(call l32ft_build,fault_code)
	$(call l32ft_run,fault_code,code_write_fetch)
	$(call l32ft_expect_stop,$(L32FT_DIR)/fault_code/code_write_fetch.log)

l32-fix-tests-faults: l32-fix-tests-fault-recovery l32-fix-tests-fault-crossing l32-fix-tests-fault-code
	@echo "l32-fix-tests-faults: PASS, each fault patch fails its test"

# Show that the judges refuse logs that cannot count
# For reset_recovery: a passing run, a failure on the watchdog or on an
# error of Verilator's, a timed-out run and one without the case lines. For
# code_write_fetch: a passing run, a verdict reached, a stop on another
# error, a run on the watchdog and a timed-out one. Only the logs with the
# expected failure pass, and a pass without a processor time is refused.
L32FT_SELFTEST_DIR := $(L32FT_DIR)/expect_selftest
l32-fix-tests-expect-selftest:
	rm -rf $(L32FT_SELFTEST_DIR) && mkdir -p $(L32FT_SELFTEST_DIR)
	cd $(L32FT_SELFTEST_DIR) && \
	cases='RECOVERY 27 of 288 cases failed'; \
	check='ERROR 9.0 ns: reset_recovery check 2, case 7 (phase 3, 2 idle): CTRL read returned 00000100'; \
	printf 'RUN reset_recovery\nBENCH PASS\n' > r_passed.log; \
	printf '%s\n%s\nERROR 20.0 ns: watchdog: run reset_recovery still going\nBENCH FAIL\n' "$$check" "$$cases" > r_watchdog.log; \
	printf '%s\n%%Error: tests_reset_recovery.svh:10: Assertion failed\nBENCH FAIL\n' "$$check" > r_error.log; \
	printf '%s\n%s\nBENCH FAIL\n' "$$check" "$$cases" > r_timedout.log; \
	printf 'ERROR 9.0 ns: reset_recovery: write of CHAN_CFG[10]: pslverr\nBENCH FAIL\n' > r_other.log; \
	printf '%s\n%s\nBENCH FAIL\n' "$$check" "$$cases" > r_good.log; \
	stop='[287000] %Error: sky130_sram_1kbyte_1rw1r_8x1024_8.sv:53: Assertion failed in vector_tracker_tb.dut.u_code_mem0.u_macro: vector_tracker_tb.dut.u_code_mem0.u_macro: port 0 writes and port 1 reads address 61 at once'; \
	printf 'RUN code_write_fetch\nBENCH PASS\n' > c_passed.log; \
	printf 'RUN code_write_fetch\n%s\nBENCH FAIL\n' "$$stop" > c_verdict.log; \
	printf 'RUN code_write_fetch\n%%Error: tests_code_write.svh:40: Assertion failed\nAborting...\n' > c_other.log; \
	printf 'RUN code_write_fetch\nERROR 20.0 ns: watchdog: run code_write_fetch still going\n%s\nAborting...\n' "$$stop" > c_watchdog.log; \
	printf 'RUN code_write_fetch\n' > c_timedout.log; \
	printf 'RUN code_write_fetch\n%s\n%%Error: sky130_sram_1kbyte_1rw1r_8x1024_8.sv:53: Verilog $$stop\nAborting...\n' "$$stop" > c_good.log; \
	for log in r_passed r_watchdog r_error r_other r_good c_passed c_verdict; do echo 0 > $$log.status; done; \
	echo 124 > r_timedout.status; echo 1 > c_other.status; echo 1 > c_watchdog.status; echo 124 > c_timedout.status; \
	echo 1 > c_good.status
	for log in r_passed r_watchdog r_error r_timedout r_other; do \
		if ( $(call l32ft_expect_fail,$(L32FT_SELFTEST_DIR)/$$log.log,L32FT_RECOVERY_FAIL L32FT_RECOVERY_CHECK) ) > /dev/null; then \
			echo "l32-fix-tests-expect-selftest: the $$log log passed the check"; exit 1; fi; \
		echo "l32-fix-tests-expect-selftest: the $$log log fails the check"; \
	done
	( $(call l32ft_expect_fail,$(L32FT_SELFTEST_DIR)/r_good.log,L32FT_RECOVERY_FAIL L32FT_RECOVERY_CHECK) )
	for log in c_passed c_verdict c_other c_watchdog c_timedout; do \
		if ( $(call l32ft_expect_stop,$(L32FT_SELFTEST_DIR)/$$log.log) ) > /dev/null; then \
			echo "l32-fix-tests-expect-selftest: the $$log log passed the check"; exit 1; fi; \
		echo "l32-fix-tests-expect-selftest: the $$log log fails the check"; \
	done
	( $(call l32ft_expect_stop,$(L32FT_SELFTEST_DIR)/c_good.log) )
	printf 'RUN code_write_fetch\nBENCH PASS\n' > $(L32FT_SELFTEST_DIR)/nocpu.log; echo 0 > $(L32FT_SELFTEST_DIR)/nocpu.status
	if ( $(call l32ft_expect_pass,$(L32FT_SELFTEST_DIR)/nocpu.log) ) > /dev/null; then \
		echo "l32-fix-tests-expect-selftest: a pass without a processor time passed"; exit 1; fi
	@echo "l32-fix-tests-expect-selftest: PASS, only the logs with the expected failures pass"
