# After the tree
# The SDC read again with clock_tree_built set counts every port budget from
# the mean arrival at its clock's registers, so repair sees the real budgets.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
