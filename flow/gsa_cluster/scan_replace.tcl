source $::env(FLOW_LIB)/scan.tcl

# The synchronizers keep their plain flops, and the reset synchronizers have no scan twin.
set replaced [scan_replace scan_en {*_sync.* *.u_core_reset_bridge.*}]
puts "$replaced flops replaced by scan flops"

# The swap replaces registers that the constraints name, so they are read again.
sta::clear_sta
read_sdc $::env(CLUSTER_SDC)
