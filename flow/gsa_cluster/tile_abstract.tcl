# Views of the placed tile for the top: an abstract LEF, and one Liberty model for
# the corner in TILE_CORNER. Each corner is written in a session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
set corner $::env(TILE_CORNER)
set out_dir $::env(TILE_VIEWS)
file mkdir $out_dir

set kit [dict get {ss SS tt TT ff FF} $corner]
foreach lib [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${kit}_nldm_*.lib*]] {
  if {[string match *FAKE* $lib]} continue
  read_liberty $lib
}
read_db $::env(TILE_ODB)

# The tile's constraints without their driving cell, which write_timing_model
# would otherwise count into every arc.
set handle [open constraints/gsa_tile.sdc]
set text [read $handle]
close $handle
set handle [open $out_dir/gsa_tile_views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* [string trim $line]]} { puts $handle $line }
}
close $handle
read_sdc $out_dir/gsa_tile_views.sdc

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name gsa_tile_$corner $out_dir/gsa_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/gsa_tile.lef
}
