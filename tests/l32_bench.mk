# 32-lane cases and bench runs

L24_CASES := tests/cases
L32_CASE_NAMES := workload mixed full_scale timebase
CASES_CHECK_DIR := $(BUILD_DIR)/cases_check
CASES_BAD_DIR := $(BUILD_DIR)/cases_bad

.PHONY: cases-l32 cases-check cases-check-selftest l32-bench-sim

# Write the 32-lane cases
cases-l32:
	python3 model/generate_cases.py --lanes 32 --out $(L32_CASES) $(L32_CASE_NAMES)

# Regenerate both sets and compare them with the committed ones
# README.rst and the fault scripts beside the cases are not generated.
cases-check:
	rm -rf $(CASES_CHECK_DIR) && mkdir -p $(CASES_CHECK_DIR)
	python3 model/generate_cases.py --out $(CASES_CHECK_DIR)/cases
	python3 model/generate_cases.py --lanes 32 --out $(CASES_CHECK_DIR)/cases_l32 $(L32_CASE_NAMES)
	diff -rq -x README.rst -x '*.py' $(CASES_CHECK_DIR)/cases $(L24_CASES)
	diff -rq -x README.rst $(CASES_CHECK_DIR)/cases_l32 $(L32_CASES)
	@echo "cases-check: PASS, $(L24_CASES) and $(L32_CASES) are as the generator writes them"

# Show that the check fails on a copy of the 32-lane cases with one line changed
cases-check-selftest:
	rm -rf $(CASES_BAD_DIR) && mkdir -p $(CASES_BAD_DIR)
	cp -r $(L32_CASES) $(CASES_BAD_DIR)/cases_l32
	sed -i 's/^epochs 3$$/epochs 4/' $(CASES_BAD_DIR)/cases_l32/workload/case.txt
	! cmp -s $(L32_CASES)/workload/case.txt $(CASES_BAD_DIR)/cases_l32/workload/case.txt
	if $(MAKE) --no-print-directory cases-check L32_CASES=$(CASES_BAD_DIR)/cases_l32 \
		CASES_CHECK_DIR=$(CASES_BAD_DIR)/check > $(CASES_BAD_DIR)/check.log 2>&1; then \
		echo "cases-check-selftest: the edited copy passed the check"; exit 1; \
	fi
	grep 'workload/case.txt differ' $(CASES_BAD_DIR)/check.log
	@echo "cases-check-selftest: PASS, the edited copy fails the check"

# Every bench run on the 32-lane sources in the four-state simulator
# Each run keeps its log and exit status, so one failing run does not stop
# the others. Run two at a time with make -j2.
L32_BENCH_RUNS := workload mixed timebase full_scale resets toggle_resets handshake_sweep apb_map lock_lost
L32_BENCH_DIR := $(L32_DIR)/bench_sim
L32_BENCH_CELLS := $(or $(PDK_ROOT),/opt/pdk)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
L32_BENCH_TARGETS := $(addprefix l32-bench-run-,$(L32_BENCH_RUNS))

.PHONY: $(L32_BENCH_TARGETS)

# List the 32-lane sources, the bench and the cell models
$(L32_BENCH_DIR)/bench.f: $(L32_SRC)/.done
	mkdir -p $(L32_BENCH_DIR)
	{ echo "+define+FUNCTIONAL"; echo "+define+UNIT_DELAY="; echo "+incdir+$(abspath $(L32_SRC)/tb)"; \
	  echo "$(L32_BENCH_CELLS)/primitives.v"; echo "$(L32_BENCH_CELLS)/sky130_fd_sc_hd.v"; \
	  ls $(abspath $(L32_SRC))/tb/models/*.sv; \
	  grep -v '^\s*$$' $(L32_SRC)/rtl/files.f | sed 's|^|$(abspath $(L32_SRC))/|'; \
	  echo "$(abspath $(L32_SRC)/tb/vector_tracker_tb.sv)"; } > $@.new
	mv $@.new $@

$(L32_BENCH_TARGETS): l32-bench-run-%: $(L32_BENCH_DIR)/bench.f
	@rm -f $(L32_BENCH_DIR)/$*.log $(L32_BENCH_DIR)/$*.status
	@echo "l32-bench-sim: $* started"
	@start=$$(date +%s); \
	tools/bench_sim.sh $< vector_tracker_tb +test=$* +period_ns=12.658 +cases=$(L32_CASES) \
		> $(L32_BENCH_DIR)/$*.log 2>&1; \
	status=$$?; echo $$status > $(L32_BENCH_DIR)/$*.status; \
	echo "l32-bench-sim: $* ended with exit status $$status after $$(($$(date +%s) - start)) s"

# Judge each run as tb/run.sh does
# A run passes on exit status 0 with BENCH PASS as the bench's last verdict
# line and no failure printed anywhere in its log.
l32-bench-sim: $(L32_BENCH_TARGETS)
	@passed=0; failed=0; \
	for run in $(L32_BENCH_RUNS); do \
		log=$(L32_BENCH_DIR)/$$run.log; \
		status=$$(cat $(L32_BENCH_DIR)/$$run.status 2>/dev/null || echo none); \
		last=$$(grep -E '^(RUN|BENCH|ERROR) ' $$log 2>/dev/null | tail -1); \
		if [[ $$status == 0 && $$last == "BENCH PASS" ]] && \
			! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			verdict=pass; passed=$$((passed + 1)); \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		figures=$$(sed -n 's/^FIGURE //p' $$log 2>/dev/null | paste -sd ' '); \
		printf 'l32-bench-sim: %-16s %-4s exit %-4s %s\n' $$run $$verdict $$status "$$figures"; \
		if [[ $$verdict == FAIL ]]; then \
			grep -m 1 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log 2>/dev/null | cut -c1-160; \
		fi; \
	done; \
	echo "l32-bench-sim: $$passed passed, $$failed failed of $(words $(L32_BENCH_RUNS)) runs on $(L32_SRC) with $(L32_CASES)"; \
	test $$failed -eq 0
