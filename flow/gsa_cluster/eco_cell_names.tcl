# Cells named as a net are renamed (cell_names.tcl) ahead of an ECO round's extraction, so
# that the round times every net on all of its wires. Without it the second round's
# session dropped the parasitic nodes of 1,000 and more nets' wires (STA-1652), among them
# the split clock leaves and the tile clock pins' delay stages, and read the tile clock
# pins about 20 ps later than sign-off did on the same wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
source $::env(BLOCK_FLOW)/cell_names.tcl
rename_cells_as_nets "eco names"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
