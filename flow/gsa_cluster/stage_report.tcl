source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_FLOW)/clock_arrival.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# parasitics as far as the stage has wires
if {[string match 5_2* $::env(STAGE)] || [string match 5_4* $::env(STAGE)] || [string match 6_* $::env(STAGE)] || $::env(STAGE) eq "5_route"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_1* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
}

set report [open $::env(REPORT_FILE) w]
foreach corner {slow fast} {
  foreach side {max min} {
    set worst ""
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$worst eq ""} { set worst $slack }
      set total [expr {$total + $slack}]
      incr count
    }
    if {$worst eq ""} {
      set worst [get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]
    }
    set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps, %d endpoints failing" \
      $corner [dict get {max setup min hold} $side] $worst $total $count]
    puts $report $line
    puts $line
  }
}
close $report
report_clock_arrival $::env(REPORT_FILE).clock
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORT_FILE).paths
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $::env(REPORT_FILE).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE).paths
