source $::env(BLOCK_FLOW)/setup.tcl
source $::env(FLOW_LIB)/pins.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# north edge, clear of the supply straps
set clearance 0.1
set straps {}
for {set x [expr {$core_x0 + $::strap_offset}]} {$x < $core_x1} {set x [expr {$x + $::strap_pitch}]} {
  lappend straps [expr {$x - $clearance}] [expr {$x + 2 * $::strap_width + $::strap_spacing + $clearance}]
}
set tracks [edge_tracks $::north_layer north [expr {$core_x0 + 1}] [expr {$core_x1 - 1}]]
set tracks [tracks_outside $tracks $straps]

# clock at the middle of the edge
set clock_track [nearest_track $tracks [expr {($core_x0 + $core_x1) / 2}]]
place_port clk $::north_layer north $clock_track $::pin_depth
set taken [list [expr {$clock_track - 0.1}] [expr {$clock_track + 0.1}]]

# each chain's ports above its own strip of the core
set strip [expr {($core_x1 - $core_x0) / $::scan_chains}]
for {set k 0} {$k < $::scan_chains} {incr k} {
  set free [tracks_outside $tracks $taken]
  set track [nearest_track $free [expr {$core_x0 + ($k + 0.25) * $strip}]]
  place_port "scan_in\[$k\]" $::north_layer north $track $::pin_depth
  lappend taken [expr {$track - 0.1}] [expr {$track + 0.1}]
  set free [tracks_outside $tracks $taken]
  set track [nearest_track $free [expr {$core_x0 + ($k + 0.75) * $strip}]]
  place_port "scan_out\[$k\]" $::north_layer north $track $::pin_depth
  lappend taken [expr {$track - 0.1}] [expr {$track + 0.1}]
}

# the rest from west to east, control near the clock
lassign [halves [port_names cpl_line]] lanes_west lanes_east
lassign [halves [port_names spin_out]] spins_west spins_east
set names [concat $spins_west $lanes_west \
  [port_names cpl_beta] cpl_valid cpl_first cpl_color rst_n scan_en test_mode \
  stat_active stat_complete cfg_valid [port_names cfg_sel] [port_names cfg_addr] \
  [port_names cfg_data] $lanes_east $spins_east]
spread_ports $names [tracks_outside $tracks $taken] $::north_layer north $::pin_depth

# halo, each east pin level with its west partner, spin 0 at the north end
set rows [lreverse [edge_tracks $::side_layer west [expr {$core_y0 + 1}] [expr {$core_y1 - 1}]]]
set count [llength [port_names halo_west_in]]
set slots [expr {2 * $count}]
for {set k 0} {$k < $count} {incr k} {
  set inward [lindex $rows [expr {int((2 * $k + 0.5) * [llength $rows] / $slots)}]]
  set outward [lindex $rows [expr {int((2 * $k + 1.5) * [llength $rows] / $slots)}]]
  place_port "halo_west_in\[$k\]" $::side_layer west $inward $::pin_depth
  place_port "halo_east_out\[$k\]" $::side_layer east $inward $::pin_depth
  place_port "halo_west_out\[$k\]" $::side_layer west $outward $::pin_depth
  place_port "halo_east_in\[$k\]" $::side_layer east $outward $::pin_depth
}

# every port has its place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    error "port [$bterm getName] has no place on the edge"
  }
}
