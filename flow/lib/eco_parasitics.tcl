# Parasitics of the routed database for the ECO, in a session of their own, because
# extract_parasitics drops the router's patches from the database it reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}] 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
