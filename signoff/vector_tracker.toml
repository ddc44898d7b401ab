include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml", "signoff/vector_tracker.blocks_21.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/synth/vector_tracker.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Power at the workload run of the 24-lane cases
[power]
workload = "test=workload"


# The array index checks bound into every run of the bench (tests/index_checks)
# must fail when the scheduler reads cfg_slot past its end. The sign-off
# bench itself may not reach inside the design, so the project's own run of
# the same bench with the checks bound in is the command.
[[fault]]
name = "index_out_of_range"
patch = "tests/faults/index_out_of_range.patch"
command = "make index-checks-bench"
says = "rtl/pass_scheduler.sv:419"
