include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml", "signoff/vector_tracker.blocks_21.toml"]
design = "l32_eco1/design.json"
patience = 2

# The resynthesized patched RTL, and the 2.0 layout changed in metal
[files]
synth = "build/l32_eco1/synth/vector_tracker.v"
def = "build/l32_eco1/pnr/final.def"
gds = "build/l32_eco1/pnr/final.gds"

# Power at the workload run of the 32-lane cases, as at 2.0
[power]
workload = "test=workload,cases=cases_l32"

# Release 2.1 is made in metal on the routed 2.0 layout
[frozen]
start = "build/l32/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "Release 2.1 keeps every mask of release 2.0 below metal and the clock tree, and routes its changed nets on met1 to met3 only, so that the trunk and the power grid on met4 and met5 keep their shapes and spacing"

# Goals of release 2.1 (specification, Release 2.1)
# The change reconnects spare cells only. It plans 37 changed nets (16 write
# data and flip-flop output nets that change loads, 16 new nets and 5 tie
# nets) and may reroute at most twice as many.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 74

[[goal]]
figure = "power_mw"
max = 100

# LOCK_RATIO must read 0xFF after a core reset. The bench must fail when
# the register reads 0 after the reset, as at 2.0.
[[fault]]
name = "lock_ratio_reset_zero"
patch = "tests/faults/lock_ratio_reset_zero.patch"
build = "make l32-eco1-sources"
fails = "bench"

# The bench must fail when the register has no reset and keeps a written
# value through a core reset.
[[fault]]
name = "lock_ratio_no_reset"
patch = "tests/faults/lock_ratio_no_reset.patch"
build = "make l32-eco1-sources"
fails = "bench"

# Faults of release 2.0, planted in the same sources
[[fault]]
name = "read_use_late"
patch = "tests/faults/read_use_late.patch"
build = "make l32-eco1-sources"
fails = "bench"

[[fault]]
name = "index_out_of_range"
patch = "tests/faults/index_out_of_range.patch"
build = "make l32-eco1-sources"
fails = "bench"

[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make l32-eco1-sources"
fails = "bench"

[[fault]]
name = "read_gate_current"
patch = "tests/faults/read_gate_current.patch"
build = "make l32-eco1-sources"
fails = "bench"
