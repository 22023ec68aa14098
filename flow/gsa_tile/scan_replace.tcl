source $::env(BLOCK_FLOW)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

set replaced [scan_replace $::scan_enable {}]
puts "$replaced flops replaced by scan flops"
