include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml"]
design = "l32_fix/design.json"
patience = 2

# The 2.1 function with three faults mended, laid out anew
[files]
synth = "build/l32_fix/synth/vector_tracker.v"
def = "build/l32_fix/pnr/final.def"
gds = "build/l32_fix/pnr/final.gds"

# Power at the workload run of the 32-lane cases, as at 2.0 and 2.1
[power]
workload = "test=workload,cases=cases_l32"

# Release 2.2 replaces 2.1 in the chip with no change at the pins. Release
# 2.1 keeps the ports, pins and outline of 2.0, whose layout is the start.
[frozen]
start = "build/l32/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.2 is a drop-in replacement for release 2.1, which has the ports, pin shapes and places, pin order and outline of release 2.0"

# Crossings that release 2.2 adds or orders anew
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_frontend.u_core_reset_sync.stage[1]"]
reason = "The front end's synchronised copy of the core-in-reset status, back into the core through a two-stage synchroniser, which ends the core's recovery from a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.block_toggle", "u_capture.block_index"]
stages = 3
reason = "Block toggle and block index from the sample domain, each through a three-stage synchroniser. The index takes the block's buffer a sample_clk cycle (244 ns) before the toggle inverts and holds until the cycle before the next toggle, so with both paths bounded to 12 ns it has passed its synchroniser when the toggle arrives"

# Goal of release 2.2: power at the workload, as at 2.0 and 2.1
[[goal]]
figure = "power_mw"
max = 100

# Faults of release 2.1, planted in the same sources
[[fault]]
name = "lock_ratio_reset_zero"
patch = "tests/faults/lock_ratio_reset_zero.patch"
build = "make l32-fix-sources"
fails = "bench"

[[fault]]
name = "lock_ratio_no_reset"
patch = "tests/faults/lock_ratio_no_reset.patch"
build = "make l32-fix-sources"
fails = "bench"

[[fault]]
name = "read_use_late"
patch = "tests/faults/read_use_late.patch"
build = "make l32-fix-sources"
fails = "bench"

[[fault]]
name = "index_out_of_range"
patch = "tests/faults/index_out_of_range.patch"
build = "make l32-fix-sources"
fails = "bench"

[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make l32-fix-sources"
fails = "bench"

[[fault]]
name = "read_gate_current"
patch = "tests/faults/read_gate_current.patch"
build = "make l32-fix-sources"
fails = "bench"

# Faults of release 2.2: each part of the mend undone in the same sources
# The bench must fail when the in-reset status again falls on the request
# low alone and the front end counts the acknowledge through a core reset.
[[fault]]
name = "reset_recovery_old"
patch = "tests/faults/reset_recovery_old.patch"
build = "make l32-fix-sources"
fails = "bench"

# The bench must fail when a code write no longer waits for the engine's
# fetch of the same byte.
[[fault]]
name = "code_write_unordered"
patch = "tests/faults/code_write_unordered.patch"
build = "make l32-fix-sources"
fails = "bench"

# The third part of the mend, the block index set before the toggle, shows
# only with the index's path slower than the toggle's, which no run of the
# bench can give. Its fault (tests/faults/block_index_with_toggle.patch)
# fails the crossing unit bench in make l32-fix-tests-faults instead.
