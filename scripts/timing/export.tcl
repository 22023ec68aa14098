source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set out $::env(OUT)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

read_corner_liberty $corner $::env(LIBERTY_COPIES)
foreach file [split [string trim [expr {[info exists ::env(EXTRA_LIBERTY)] ? $::env(EXTRA_LIBERTY) : ""}]]] {
  read_liberty $file
}
read_db $::env(ODB)

# A timing view needs an SDC without set_driving_cell, because write_timing_model counts
# the driver into every arc.
if {[info exists ::env(VIEW)]} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
}
read_sdc $::env(SDC)
if {[info exists ::env(VIEW)]} {
  rename set_driving_cell {}
  rename set_driving_cell_kept set_driving_cell
}
set_propagated_clock [all_clocks]

# placement estimate in place of extraction
source $::timing_platform/setRC.tcl
file mkdir $out/layout $out/parasitics
estimate_parasitics -placement -spef_file $out/parasitics/$corner.spef

# physical-only cells have no Liberty view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out/layout/final.v

# one corner in the session, so the view is that corner's alone
if {[info exists ::env(VIEW)]} {
  file mkdir [file dirname $::env(VIEW)]
  write_timing_model -library_name gsa_tile_[string tolower $corner] -cell_name gsa_tile $::env(VIEW)
}
