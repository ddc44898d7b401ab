# vector_tracker synthesis target

source [file join [file dirname [info script]] func.sdc]

# Tighten setup by the clock tree margin
# Synthesis sees ideal clocks, so 1.1 ns more setup uncertainty stands for
# the skew and insertion that the tree will cost. Every stage is then pushed
# to the 8.6 ns of logic that the plan leaves it, not only to the period.
set_clock_uncertainty -setup [expr {0.38 + 1.1}] [all_clocks]
