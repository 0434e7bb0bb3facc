# One mode's constraints as they stand on the routed database: budgets are
# written against a register's clock pin, so no helper is needed to read them.
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
set_propagated_clock [all_clocks]
write_sdc $::env(SDC_OUTPUT)
