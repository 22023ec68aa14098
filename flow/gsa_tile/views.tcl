set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session, since with several loaded every view gets the slow clock-to-output
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::env(BLOCK_VIEWS) 1
read_sdc $::env(BLOCK_SDC)
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/gsa_tile_$corner.spef
write_timing_model -library_name gsa_tile_$corner $views/gsa_tile_$corner.lib

# corner-free views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/gsa_tile.lef
  write_verilog $views/gsa_tile.v
  write_sdc -no_timestamp $views/gsa_tile.sdc
}
