source $::env(FLOW_LIB)/pins.tcl

set pin_layer M5
set pin_depth 0.192
set pin_step 4

set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set tracks [edge_tracks $pin_layer north [expr {$middle - 100}] [expr {$middle + 100}]]

# clock at the middle of the north edge
set clock_index [lsearch -exact $tracks [nearest_track $tracks $middle]]
place_port clk $pin_layer north [lindex $tracks $clock_index] $pin_depth

# host stream to the west, core side to the east, nearest the clock first
set west [concat host_clk host_rst_n {scan_in[8]} {scan_out[8]} host_in_valid host_in_ready \
  [port_names host_in_data]]
set east [concat rst_n stat_busy stat_done stat_error scan_en test_mode \
  [lrange [port_names scan_in] 0 end-1] [lrange [port_names scan_out] 0 end-1] \
  host_out_valid host_out_ready [port_names host_out_data]]

set step 0
foreach name $west {
  incr step $pin_step
  place_port $name $pin_layer north [lindex $tracks [expr {$clock_index - $step}]] $pin_depth
}
set step 0
foreach name $east {
  incr step $pin_step
  place_port $name $pin_layer north [lindex $tracks [expr {$clock_index + $step}]] $pin_depth
}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "port [$bterm getName] has no place on the north edge"
  }
}
