# Before the final database and netlist are written, cells named as a net are renamed
# (cell_names.tcl).
source $::env(BLOCK_FLOW)/cell_names.tcl
rename_cells_as_nets "final names"

# the flow's hook before the final report
source $::env(BLOCK_FLOW)/layer_rc.tcl
