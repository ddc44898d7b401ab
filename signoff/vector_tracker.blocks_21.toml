# Block toggle and index of releases 1.0 to 2.1
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.block_toggle", "u_capture.block_index"]
stages = 3
reason = "Block toggle and block index from the sample domain, each through a three-stage synchroniser. Both change at the same sample_clk edge and nothing orders the two paths, so the core can take the previous block's index with a toggle, a fault of releases 1.0 to 2.1 that release 2.2 mends"
