source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# size
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
line [format "die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
line [format "standard cells %d, %.0f um2; macros %.0f um2" $cells $cell_area $macro_area]
line [format "utilization %.1f%% of the core, %.1f%% of the core outside the macros" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# timing at SS
foreach clock {clk host_clk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    line [format "%s worst setup slack %.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
line [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORT_FILE).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE).paths

# picture of the placement, without the supply grid
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  save_image -resolution 0.5 $::env(IMAGE_FILE)
" false
