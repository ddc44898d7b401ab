# Simulator runs: scan shift and unknown outputs after reset

SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_DIR = $(or $(BUILD_DIR),build)/sim
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MEMORIES := tests/xprop/sram_models.sv

# Four-state run on the kit's functional cell models, without timing
SIM_RUN = $(SIM_TOOL) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	-v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v

# Keep the cell library's port warnings in the log only
SIM_QUIET = grep --line-buffered -v -e 'warning: a port without net type' -e 'more like \[row'

NETLIST ?= $(or $(PNR_DIR),build/pnr)/final.v
XCHECK_RTL ?= $(if $(wildcard rtl/files.f),$(shell grep -v -e '^ *#' -e '^ *$$' rtl/files.f),$(RTL_FILES))
XCHECK_NETLIST ?= $(or $(SYNTH_DIR),build/synth)/$(or $(TOP),vector_tracker).v

SCAN_DIR = $(SIM_DIR)/scan
SCAN_CUT_DIR = $(SIM_DIR)/scan_cut
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_BAD_DIR = $(SIM_DIR)/xcheck_bad
SCAN_CUT_CHAIN ?= 5

.PHONY: scan-sim scan-sim-selftest scan-sim-verilator xcheck xcheck-rtl xcheck-netlist xcheck-selftest

scan-sim xcheck-rtl xcheck-netlist scan-sim-selftest xcheck-selftest: SHELL := /bin/bash

# Scan shift on a stitched netlist
scan-sim: $(NETLIST)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(NETLIST) --models $(SIM_MEMORIES) \
		--include $(SCAN_DIR)/scan_chains.svh --list $(SCAN_DIR)/chains.list | tee $(SCAN_DIR)/chains.txt
	set -o pipefail; cd $(SCAN_DIR) && $(SIM_RUN) -I. $(abspath $(SIM_MEMORIES) $(NETLIST) tests/scan/scan_shift_tb.sv) \
		--top scan_shift_tb 2>&1 | tee sim.log | $(SIM_QUIET)
	grep -q '^scan_shift_tb: PASS' $(SCAN_DIR)/sim.log

# The same run on a copy with one flop taken out of a chain must fail on
# that chain alone
scan-sim-selftest: scan-sim
	@rm -rf $(SCAN_CUT_DIR) && mkdir -p $(SCAN_CUT_DIR)
	python3 scripts/cut_scan_chain.py $(NETLIST) $(SCAN_DIR)/chains.list $(SCAN_CUT_DIR)/cut.v --chain $(SCAN_CUT_CHAIN)
	cp $(SCAN_DIR)/scan_chains.svh $(SCAN_CUT_DIR)/
	! python3 scripts/scan_chains.py $(SCAN_CUT_DIR)/cut.v --models $(SIM_MEMORIES) > $(SCAN_CUT_DIR)/chains.txt
	grep 'scan_chains: FAIL' $(SCAN_CUT_DIR)/chains.txt
	cd $(SCAN_CUT_DIR) && ! $(SIM_RUN) -I. $(abspath $(SIM_MEMORIES) tests/scan/scan_shift_tb.sv) cut.v \
		--top scan_shift_tb > sim.log 2>&1
	grep '^scan_shift_tb: chain' $(SCAN_CUT_DIR)/sim.log | grep -v ': pass$$'
	grep -q '^scan_shift_tb: chain $(SCAN_CUT_CHAIN) (.*FAIL' $(SCAN_CUT_DIR)/sim.log
	grep -q '^scan_shift_tb: FAIL, 1 of' $(SCAN_CUT_DIR)/sim.log
	@echo "scan-sim-selftest: PASS, the cut chain $(SCAN_CUT_CHAIN) fails and no other"

# Unknown outputs after reset, on the RTL and on the synthesized netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_RTL)
	@rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	set -o pipefail; cd $(XCHECK_DIR)/rtl && $(SIM_RUN) $(abspath $(SIM_MEMORIES) $(XCHECK_RTL) tests/xprop/x_after_reset_tb.sv) \
		--top x_after_reset_tb 2>&1 | tee sim.log | $(SIM_QUIET)
	grep -q '^x_after_reset_tb: PASS' $(XCHECK_DIR)/rtl/sim.log

xcheck-netlist: $(XCHECK_NETLIST)
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist
	set -o pipefail; cd $(XCHECK_DIR)/netlist && $(SIM_RUN) $(abspath $(SIM_MEMORIES) $(XCHECK_NETLIST) tests/xprop/x_after_reset_tb.sv) \
		--top x_after_reset_tb 2>&1 | tee sim.log | $(SIM_QUIET)
	grep -q '^x_after_reset_tb: PASS' $(XCHECK_DIR)/netlist/sim.log

# A copy of the RTL whose result_valid has no reset must fail
xcheck-selftest: $(XCHECK_RTL)
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)/rtl
	cp $(XCHECK_RTL) $(XCHECK_BAD_DIR)/rtl/
	file=$$(grep -l "result_valid *<= *1'b0;" $(XCHECK_BAD_DIR)/rtl/* | head -1) && test -n "$$file" && \
		cp $$file $(XCHECK_BAD_DIR)/original.sv && \
		sed -i "0,/result_valid *<= *1'b0;/s///" $$file && \
		! diff $(XCHECK_BAD_DIR)/original.sv $$file
	cd $(XCHECK_BAD_DIR) && ! $(SIM_RUN) $(abspath $(SIM_MEMORIES) tests/xprop/x_after_reset_tb.sv) \
		$(addprefix rtl/,$(notdir $(XCHECK_RTL))) --top x_after_reset_tb > sim.log 2>&1
	grep -m 3 '^x_after_reset_tb: .*result_valid is' $(XCHECK_BAD_DIR)/sim.log
	grep -q '^x_after_reset_tb: FAIL' $(XCHECK_BAD_DIR)/sim.log
	@echo "xcheck-selftest: PASS, result_valid without reset is caught"

# The scan shift in two states, from random flop values
# The build of a placed netlist of this size took 21 minutes on 2 threads.
VERILATOR ?= verilator
SCAN_VL_DIR = $(SIM_DIR)/scan_verilator

scan-sim-verilator: SHELL := /bin/bash
scan-sim-verilator: $(NETLIST)
	@rm -rf $(SCAN_VL_DIR) && mkdir -p $(SCAN_VL_DIR)
	set -o pipefail; python3 scripts/scan_chains.py $(NETLIST) --models $(SIM_MEMORIES) \
		--include $(SCAN_VL_DIR)/scan_chains.svh | tee $(SCAN_VL_DIR)/chains.txt
	cd $(SCAN_VL_DIR) && $(VERILATOR) --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -I. --top-module scan_shift_tb \
		$(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v $(abspath $(SIM_MEMORIES) $(NETLIST) tests/scan/scan_shift_tb.sv) \
		> build.log 2>&1
	set -o pipefail; cd $(SCAN_VL_DIR) && ./obj_dir/Vscan_shift_tb +verilator+rand+reset+2 2>&1 | tee sim.log
	grep -q '^scan_shift_tb: PASS' $(SCAN_VL_DIR)/sim.log
