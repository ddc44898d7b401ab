include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml", "signoff/vector_tracker.blocks_21.toml"]
design = "eco/design.json"
patience = 2

# The resynthesized patched RTL, and the patched routed layout
[files]
synth = "build/eco1/synth/vector_tracker.v"
def = "build/eco1/pnr/final.def"
gds = "build/eco1/pnr/final.gds"

# Power at the workload run of the 24-lane cases
[power]
workload = "test=workload"

# The routed layout of release 1.0 is the start. The decap and fill taken
# out of the patch's window and slots are not cells to this check, so they
# are listed by the patch (build/eco1/reports/removed_cells.txt, each with
# its reason) and checked by scripts/check_eco_cells.py, not named here.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_clock_leaf_buffer_*", "u_host.u_registers.lock_before*", "u_host.u_registers.lock_lost*"]
reason = "The 24 new flops of LOCK_LOST and the two leaf buffers that clock them are the patch's own additions to the core clock tree"

# Goals of the ECO (specification, ECO 1)
# The planned patch is 87 cells: 24 flops, 59 gates, two leaf buffers and
# the buffers of the new flops' reset and scan enable. The patch may add at
# most twice that. It reroutes its own 159 nets (87 new, 72 existing ones
# whose pins change) and at most as many again whose wires cross the new
# cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 174

[[goal]]
figure = "nets_rerouted"
max = 318

# The patched RTL asserts the eight array indices that synthesis warns of
# (eco/index_assertions.patch); the bench must fail when the scheduler reads
# cfg_slot past its end.
[[fault]]
patch = "tests/faults/index_out_of_range.patch"
build = "make eco-sources"
fails = "bench"
