# port budgets on the built tree, then timing repair
# The budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so
# the constraints are read again here and the stock repair after the tree is left out.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
