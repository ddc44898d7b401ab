# Tools of the vector_tracker build

THREADS ?= 8

SC_HD := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

# Synthesis
SYNTH_TOOL := gatesyn
export SYNTH_THREADS := $(THREADS)
export SYNTH_EFFORT ?= high
export SYNTH_LIBS = $(SC_HD)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export SYNTH_LEFS = $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
export SYNTH_DONT_USE := \
	sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* \
	sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* \
	sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
	sky130_fd_sc_hd__dl*
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
REFERENCE = $(SYNTH_TOOL) ref

# Place and route
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -exit

# Pictures and sign-off views
OPENROAD := openroad

# Equivalence
EQUIV_TOOL := eqcheck
EQUIVALENCE = $(EQUIV_TOOL) --config
PROVE_EQUIVALENCE = tools/eqcheck.sh

# Simulation
SIM_TOOL := poppy
