# Swaps between threshold flavours on the routed database. The flavours of a cell share
# footprint and pins, so every wire stays as routed and only the GDS is written again.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/5_4_eco_swap.odb"}]
set routed [expr {![string match 5_1_grt* $input]}]
load_design $input [expr {$routed ? "5_route.sdc" : "5_1_grt.sdc"}]

# function-mode constraints and the routed parasitics of each corner
set sdc [expr {[info exists ::env(BLOCK_SDC)] ? $::env(BLOCK_SDC) : $::env(CLUSTER_SDC)}]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
sta::clear_sta
# the input delays that the loaded SDC gave a reference pin went with the rest
if {[namespace exists ::clock_arrival]} {
  set ::clock_arrival::referenced {}
}
# parasitics ahead of the constraints, which take the port budgets' register from
# the extracted clock latencies, as sign-off does
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
  }
} else {
  estimate_parasitics -global_routing
}
read_sdc $sdc

set flavours {R L SL}
set swaps 0

# the same cell one flavour faster (step 1) or slower (step -1), or nothing
proc flavour_of {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
}

proc swap {inst master} {
  set old [$inst getMaster]
  $inst swapMaster $master
  incr ::swaps
  return $old
}

proc worst {side corner} {
  sta::worst_slack_cmd $side
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack
}

# data cells of a path, from its endpoint back, without the launching register
proc path_cells {path} {
  set cells {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    lappend cells [sta::sta_to_db_inst $cell]
  }
  lreverse $cells
}

proc report_state {label} {
  puts [format "eco swap %s: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps" $label \
    [worst max slow] [worst min fast] $::swaps]
}

# Failing paths as endpoint names and cells, since path objects do not outlive a swap.
proc failing {side corner count} {
  set jobs {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
      -group_path_count $count -endpoint_path_count 1] {
    lappend jobs [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  return $jobs
}

proc endpoint_slack {name side corner} {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports $name]
  }
  get_property [lindex [find_timing_paths -path_delay $side -to $endpoint -corner $corner] 0] slack
}

report_state before

# Slew: the driver of each net with a load over its limit takes the next faster flavour.
sta::redirect_file_begin $::env(RESULTS_DIR)/5_4_eco_slew.rpt
report_check_types -max_slew -violators
sta::redirect_file_end
set drivers [dict create]
set handle [open $::env(RESULTS_DIR)/5_4_eco_slew.rpt]
foreach line [split [read $handle] \n] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name $driver] [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
}
close $handle
dict for {name inst} $drivers {
  set master [flavour_of $inst 1]
  if {$master ne ""} {
    swap $inst $master
  }
}
report_state "after slew"

# Cells on each failing path take the next flavour in one direction, one at a time,
# as long as the other check's worst slack stays where it was.
proc mend {side corner count step other other_corner} {
  set floor [expr {min(0.0, [worst $other $other_corner])}]
  foreach job [failing $side $corner $count] {
    lassign $job endpoint cells
    foreach inst $cells {
      set master [flavour_of $inst $step]
      if {$master eq ""} continue
      set old [swap $inst $master]
      if {[worst $other $other_corner] < $floor} {
        $inst swapMaster $old
        incr ::swaps -1
      }
      if {[endpoint_slack $endpoint $side $corner] >= 0} break
    }
  }
}

# setup at SS by faster cells, then hold at FF by slower ones
mend max slow 200 1 min fast
report_state "after setup"
mend min fast 500 -1 max slow
report_state after

orfs_write_db $output
