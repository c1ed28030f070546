# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the registers, which
# exists only now: the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(KPD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
