# The cluster's constraints for the threshold swap of the fourth ECO round, with more clock
# uncertainty than the 30 ps of setup and 10 ps of hold that the cluster's constraints set,
# so that the swaps leave a margin against sign-off's own extraction. The round repairs only by swaps, which keep every wire, on the
# parasitics that it extracts from the routed database.
source $::env(PROJECT_ROOT)/constraints/gsa_cluster.sdc
set_clock_uncertainty -setup [expr {30 + $::env(ECO_SETUP_MARGIN)}] [all_clocks]
set_clock_uncertainty -hold [expr {10 + $::env(ECO_HOLD_MARGIN)}] [all_clocks]
