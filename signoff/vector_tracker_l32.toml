include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml", "signoff/vector_tracker.blocks_21.toml"]
design = "l32/design.json"
patience = 2

# The 1.2 function at 32 lanes, laid out anew with spare cells
[files]
synth = "build/l32/synth/vector_tracker.v"
def = "build/l32/pnr/final.def"
gds = "build/l32/pnr/final.gds"

# Power at the workload run of the 32-lane cases
[power]
workload = "test=workload,cases=cases_l32"

# Release 2.0 replaces 1.2 in the chip with no change at the pins
[frozen]
start = "build/lp/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 2.0 is a drop-in replacement for release 1.2: the same ports, pin shapes and places, pin order and outline"

# Goal of release 2.0: power at the workload, on the same settings as
# release 1.2 with the 32-lane cases
[[goal]]
figure = "power_mw"
max = 100

# Read data is asserted where it is used (assertions in the power patch).
# The bench must fail when the grid dump takes its old power word a cycle
# after the macro returned it.
[[fault]]
name = "read_use_late"
patch = "tests/faults/read_use_late.patch"
build = "make l32-sources"
fails = "bench"

# The patched RTL asserts the eight array indices that synthesis warns of;
# the bench must fail when the scheduler reads cfg_slot past its end.
[[fault]]
name = "index_out_of_range"
patch = "tests/faults/index_out_of_range.patch"
build = "make l32-sources"
fails = "bench"

# The power patch, where this fault is planted, gates each macro clock by
# its select. The bench must fail when the grid memories' write port is
# clocked a cycle after its select, losing the first write of every burst.
[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make l32-sources"
fails = "bench"

# A read-data register is clocked only in the cycle after its read. The
# bench must fail when the read port's register in sram_512x32 is clocked in
# the read's own cycle, where it takes the word of the read before.
[[fault]]
name = "read_gate_current"
patch = "tests/faults/read_gate_current.patch"
build = "make l32-sources"
fails = "bench"
