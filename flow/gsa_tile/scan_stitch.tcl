source $::env(BLOCK_FLOW)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

set lengths [scan_stitch $::scan_chains]
puts "scan chains of [join $lengths {, }] flops"
