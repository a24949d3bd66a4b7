# ==============================================================================
# post_cts.tcl
# Port budgets from the built tree, then repair
# ==============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again before timing repair. ORFS has
# dropped SDC_FILE by this stage, hence the project's own variable.
set ::clock_tree_built 1
read_sdc $::env(APD_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_tns -max
report_worst_slack -min
