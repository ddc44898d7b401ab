# vector_tracker functional mode

# Clocks
create_clock -name core_clk -period 12.658 [get_ports core_clk]
create_clock -name pclk -period 25.0 [get_ports pclk]
create_clock -name sample_clk -period 244.379 [get_ports sample_clk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan_en and scan_mode at 0, because in functional mode the tester
# keeps both low: flops load their functional data and the reset
# synchronisers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] common.tcl]

# Port budgets
source /opt/signoff/sdc.tcl

# Sample interface (west edge), 40% of sample_clk outside
set sample_clock [at_mean_arrival sample_clk]
set sample_inputs [get_ports {sample_valid sample_i[*] sample_q[*]}]
set_input_delay {*}$sample_clock -max 98.0 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# APB4 slave (south edge), 45% of pclk outside
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 11.3 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 11.3 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Result stream (east edge), 50% of core_clk outside
set core_clock [at_mean_arrival core_clk]
set result_inputs [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_input_delay {*}$core_clock -max 6.3 $result_inputs
set_input_delay {*}$core_clock -min 0.0 $result_inputs
set_output_delay {*}$core_clock -max 6.3 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# Scan ports (south edge)
# The SCD pins of scan flops keep their setup check with scan_en low, so
# scan_in and scan_out are timed in this mode too, at the shift mode's
# share of their chain's clock (40%). Chains 0 to 13 shift on core_clk,
# chain 14 on pclk and chain 15 on sample_clk.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 14} {
        lassign [list $core_clock 5.063] chain_clock budget
    } elseif {$chain == 14} {
        lassign [list $apb_clock 10.0] chain_clock budget
    } else {
        lassign [list $sample_clock 97.752] chain_clock budget
    }
    set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
