include = ["signoff/vector_tracker.limits.toml", "signoff/vector_tracker.common.toml", "signoff/vector_tracker.blocks_21.toml"]
design = "lp/design.json"
patience = 2

# The 1.1 function with gated macro clocks, laid out anew
[files]
synth = "build/lp/synth/vector_tracker.v"
def = "build/lp/pnr/final.def"
gds = "build/lp/pnr/final.gds"

# Power at the workload run of the 24-lane cases
[power]
workload = "test=workload"

# Release 1.2 replaces 1.1 in the chip with no change at the pins
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.2 is a drop-in replacement for release 1.1: the same ports, pin shapes and places, pin order and outline"

# Goal of release 1.2: power at the workload, on the same run and settings
# as release 1.1
[[goal]]
figure = "power_mw"
max = 100

# Read data is asserted where it is used: each use, qualified by its valid
# signal, follows its read by the planned cycles (assertions in the power
# patch). The bench must fail when the grid dump takes its old power word a
# cycle after the macro returned it.
[[fault]]
name = "read_use_late"
patch = "tests/faults/read_use_late.patch"
build = "make lp-sources"
fails = "bench"

# The patched RTL of 1.1 asserts the eight array indices that synthesis
# warns of; the bench must fail when the scheduler reads cfg_slot past its
# end.
[[fault]]
name = "index_out_of_range"
patch = "tests/faults/index_out_of_range.patch"
build = "make lp-sources"
fails = "bench"

# The power patch, where this fault is planted, gates each macro clock by
# its select. The bench must fail when the grid memories' write port is
# clocked a cycle after its select, losing the first write of every burst.
[[fault]]
name = "macro_gate_late"
patch = "tests/faults/macro_gate_late.patch"
build = "make lp-sources"
fails = "bench"

# A read-data register is clocked only in the cycle after its read. The
# bench must fail when the read port's register in sram_512x32 is clocked in
# the read's own cycle, where it takes the word of the read before.
[[fault]]
name = "read_gate_current"
patch = "tests/faults/read_gate_current.patch"
build = "make lp-sources"
fails = "bench"
