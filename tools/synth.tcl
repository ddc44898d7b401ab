# vector_tracker synthesis
#
# Run as: gatesyn tools/synth.tcl MODE OUT_DIR TOP SDC FILE...
# MODE is netlist (the flat netlist for layout) or count (a second build that
# keeps every module, for the cell count by unit).
# Libraries, LEF and thread count come from the environment that
# tools/tools.mk sets (SYNTH_LIBS, SYNTH_LEFS, SYNTH_THREADS, SYNTH_DONT_USE).

lassign $argv mode out_dir top sdc
set sources [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, since the first library sets the units, and the
# SRAM views last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Bar cells
# The platform bars probes and low-power cells. Flops without a scan twin of
# the same function (QN outputs, set and reset together, enable flops) and
# the scan flops themselves are barred too, so that the layout's swap finds
# an sdfxtp, sdfrtp or sdfstp for every register.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written
# Registers stay, also constant and equal ones, and hold the source's value,
# so that register-by-register checks against the RTL pair every bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module in the counting build
if {$mode eq "count"} {
    set_keep_hierarchy -all
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

if {$mode eq "count"} {
    synthesize
    report_cell_usage > $out_dir/cells_by_module.txt
    report_results > $out_dir/count_results.txt
    exit
}

# Build at high effort
# At medium effort one correlator lane came out as a ripple of full adders
# that missed the placed clock, with the tree margin, by 1.1 ns. High effort
# also builds at medium and keeps the better netlist (0.16 ns short there).
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
