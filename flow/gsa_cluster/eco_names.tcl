# The clock balance named its pad buffers after the clock gate that they feed, and a gate
# inside a kept module brings a '/' along. Parasitics readers take that for a hierarchy
# divider and leave such nets unannotated, so the '/' becomes '_'.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_pad_* $name] || [string first / $name] < 0} continue
  $inst rename [string map {/ _} $name]
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clk_pad_* $name] || [string first / $name] < 0} continue
  $net rename [string map {/ _} $name]
  incr renamed
}
puts "eco names: $renamed pad buffers and nets renamed"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_names.odb
