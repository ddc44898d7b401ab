# Hand-off timing

source scripts/handoff_session.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff_dir $::env(CHECK_HANDOFF_DIR)
set out_file $::env(CHECK_OUT)
set sdc_file $handoff_dir/constraints/${design}_${mode}_$corner.sdc

# Read the hand-off files with the kit's views alone
# A constraint that the hand-off SDC lacks then shows as a changed slack.
if {![file exists $sdc_file]} {
    error "handoff_timing: $sdc_file is missing"
}
read_kit_views $corner
read_block $handoff_dir/$design.v $handoff_dir/${design}_$corner.spef
read_sdc $sdc_file

# Write the slacks
source flow/handoff_slacks.tcl
write_slacks $out_file
puts [format "handoff_timing: %s %s: setup %.3f ns, hold %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]
puts "handoff_timing: wrote $out_file"
