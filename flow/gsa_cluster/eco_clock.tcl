# Clock skew ECO on the routed top. Clock cells below the trunk take a faster threshold
# flavour where the registers under them arrive later than the tile registers allow. The
# flavours share footprint and pins, so every wire stays as routed.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BLOCK_FLOW)/clock_arrival.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$::env(RESULTS_DIR)/5_4_eco_clock.odb"}]
set routed [expr {![string match 5_1_grt* $input]}]
load_design $input [expr {$routed ? "5_route.sdc" : "5_1_grt.sdc"}]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
sta::clear_sta
# the input delays that the loaded SDC gave a reference pin went with the rest
set ::clock_arrival::referenced {}
# parasitics ahead of the constraints, which take the port budgets' register from
# the extracted clock latencies, as sign-off does
if {$routed} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
  }
} else {
  estimate_parasitics -global_routing
}
read_sdc $::env(CLUSTER_SDC)

set block [ord::get_db_block]
set flavours {R L SL}
set skew_limit $::env(CLUSTER_SKEW_LIMIT)
set latency_limit $::env(CLUSTER_LATENCY_LIMIT)
set margin $::env(CLOCK_ECO_MARGIN)

proc faster {inst} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavour]} {
    return ""
  }
  [ord::get_db] findMaster $stem[lindex $::flavours [expr {[lsearch $::flavours $flavour] + 1}]]
}

proc arrival {name corner} {
  set pin [get_pins $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    return ""
  }
  expr {[dict get $times clk $corner] * 1e12}
}

# clock network below the trunk: each cell's registers, and each register's cells above it
set tile_pins {}
set cells_above [dict create]
set registers_below [dict create]
proc walk {net above} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$master eq "gsa_tile"} {
      lappend ::tile_pins [get_full_name $pin]
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && $port eq "CLK")} {
      set chain $above
      set inst [sta::sta_to_db_inst $cell]
      if {![string match clk_trunk_* [$inst getName]]} { lappend chain $inst }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        walk [get_nets -of_objects $output] $chain
      }
    } elseif {$port in {CLK clk}} {
      set name [get_full_name $pin]
      dict set ::cells_above $name $above
      foreach inst $above {
        dict lappend ::registers_below $inst $name
      }
    }
  }
}
walk [get_nets [[[$block findBTerm clk] getNet] getName]] {}
puts "clock eco: [dict size $cells_above] top register and SRAM clock pins, [dict size $registers_below] clock cells below the trunk, [llength $tile_pins] tile pins"

# window of each corner: within the skew limit of every tile register, and under the latency limit
sta::worst_slack_cmd max
set window [dict create]
foreach {corner lib} [list slow $::env(TILE_LIB_SLOW) fast $::env(TILE_LIB_FAST)] {
  lassign [view_tree_range $lib] tree_low tree_high
  set times [lmap pin $tile_pins { arrival $pin $corner }]
  set earliest [expr {[tcl::mathfunc::min {*}$times] + $tree_low}]
  set latest [expr {[tcl::mathfunc::max {*}$times] + $tree_high}]
  set low [expr {$latest - $skew_limit + $margin}]
  set high [expr {min($earliest + $skew_limit, $latency_limit) - $margin}]
  dict set window $corner [list $low $high]
  puts [format "clock eco: %s tile registers %.1f to %.1f ps, top registers wanted within %.1f to %.1f ps" \
    $corner $earliest $latest $low $high]
}

proc report_spread {label} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    lassign [dict get $::window $corner] low high
    set times {}
    set late 0
    set early 0
    dict for {pin above} $::cells_above {
      set time [arrival $pin $corner]
      if {$time eq ""} continue
      lappend times $time
      if {$time > $high} { incr late }
      if {$time < $low} { incr early }
    }
    puts [format "clock eco %s: %s %.1f to %.1f ps, %d late, %d early" $label $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $late $early]
  }
}

# Each round, every late register's nearest clock cell that has a faster flavour takes it,
# unless a register under that cell would then be early. A swap gains at most a third of
# the cell's delay, which bounds the gain that is allowed for.
set swaps 0
report_spread before
for {set round 0} {$round < $::env(CLOCK_ECO_ROUNDS)} {incr round} {
  sta::worst_slack_cmd max
  set times [dict create]
  dict for {pin above} $cells_above {
    dict set times $pin [list [arrival $pin slow] [arrival $pin fast]]
  }
  set chosen [dict create]
  dict for {pin above} $cells_above {
    lassign [dict get $times $pin] slow fast
    if {$slow eq "" || $fast eq ""} continue
    if {$slow <= [lindex [dict get $window slow] 1] && $fast <= [lindex [dict get $window fast] 1]} continue
    foreach inst [lreverse $above] {
      if {[faster $inst] eq ""} continue
      set room 1
      foreach below [dict get $registers_below $inst] {
        lassign [dict get $times $below] below_slow below_fast
        if {$below_slow eq ""} continue
        if {$below_slow - $::env(CLOCK_ECO_GAIN) < [lindex [dict get $window slow] 0] ||
            $below_fast - $::env(CLOCK_ECO_GAIN) < [lindex [dict get $window fast] 0]} {
          set room 0
          break
        }
      }
      if {$room} {
        dict set chosen [$inst getName] $inst
        break
      }
    }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    $inst swapMaster [faster $inst]
    incr swaps
  }
  # estimates of a global route lapse on the nets of a swapped cell
  if {!$routed} {
    estimate_parasitics -global_routing
  }
  report_spread "round $round, [dict size $chosen] swaps"
}
puts "clock eco: $swaps swaps"

# registers still late, with the clock cells above them
sta::worst_slack_cmd max
set shown 0
dict for {pin above} $cells_above {
  set time [arrival $pin slow]
  if {$time eq "" || $time <= [lindex [dict get $window slow] 1]} continue
  if {[incr shown] > 20} break
  puts [format "clock eco: late %.1f ps %s through %s" $time $pin \
    [join [lmap inst $above { string cat [$inst getName] " " [[$inst getMaster] getName] }] ", "]]
}

sta::worst_slack_cmd max
proc worst {side corner} {
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack
}
puts [format "clock eco: setup %.1f ps at SS, hold %.1f ps at FF" [worst max slow] [worst min fast]]
orfs_write_db $output
