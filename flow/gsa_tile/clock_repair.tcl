# Port budgets count from the registers' mean clock arrival, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack
report_clock_skew
report_worst_slack -max
report_worst_slack -min
