# Hold swaps on the capture clock, the last step of the fourth ECO round, on the result of
# its threshold swaps (eco_swap.tcl). Those swaps make the data cells of a path that misses
# hold slower; where every data cell is already the slowest flavour they can do nothing.
# On cluster-rebuild-4 one such path was left: an SRAM address register through one
# inverter to the SRAM, whose clock pin sits on a leaf copy that the second round made and
# reaches the SRAM 48 ps after the register's clock at FF. Here a clock cell that drives
# only the capture side of such a path, below the point that it shares with the launch
# clock, takes the next faster flavour, nearest the sink first. Flavours share footprint
# and pins, so every wire stays as routed. A swap stays only if the endpoint's hold gets
# better, worst hold at FF does not fall under its figure before the swap and worst setup
# at SS stays at or above the lower of 0 and its figure at the start.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# function-mode constraints with the round's margins and the routed parasitics of each
# corner, read ahead of the constraints as in eco_swap.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
sta::clear_sta
if {[namespace exists ::clock_arrival]} {
  set ::clock_arrival::referenced {}
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
read_sdc $::env(CLUSTER_SDC)

set flavours {R L SL}
set swaps 0

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + 1}]
  if {$index >= [llength $::flavours]} {
    return ""
  }
  return [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
}

proc worst {side corner} {
  sta::worst_slack_cmd $side
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack
}

proc endpoint_slack {name side corner} {
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_pins $name]] 0] slack
}

# clock cells above a clock pin, nearest first: buffers, inverters and clock gates
proc clock_cells {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB|ICG)} [get_property $cell ref_name]]} break
    lappend cells [get_full_name $cell]
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
    if {[llength $pin] != 1} break
  }
  return $cells
}

# the launching register's clock pin: the startpoint, or the clock pin of its cell; none for
# a port
proc launch_clock_pin {path} {
  set start [get_property $path startpoint]
  if {[sta::object_type $start] ne "Pin"} {
    return ""
  }
  if {[get_property $start is_register_clock]} {
    return $start
  }
  get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"
}

proc report_state {label} {
  puts [format "eco capture %s: setup %.1f ps at SS, hold %.1f ps at FF, %d swaps" $label \
    [worst max slow] [worst min fast] $::swaps]
}

report_state before
set setup_floor [expr {min(0.0, [worst max slow])}]
set jobs {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set capture [get_property $path endpoint_clock_pin]
  if {$capture eq ""} {
    error "eco capture: no capture clock pin on the path to $endpoint"
  }
  # a path from a port has no launch clock cells to tell the shared ones by
  set launch [launch_clock_pin $path]
  if {[llength $launch] != 1} {
    puts "eco capture: $endpoint is reached from [get_full_name [get_property $path startpoint]], no clock cell tried"
    continue
  }
  set shared [clock_cells $launch]
  set own {}
  foreach cell [clock_cells $capture] {
    if {$cell in $shared} break
    lappend own $cell
  }
  lappend jobs [list $endpoint $own]
}
puts "eco capture: [llength $jobs] endpoints miss hold at FF"

foreach job $jobs {
  lassign $job endpoint cells
  set start [endpoint_slack $endpoint min fast]
  foreach name $cells {
    set slack [endpoint_slack $endpoint min fast]
    if {$slack >= 0} break
    set inst [[ord::get_db_block] findInst $name]
    set master [faster_master $inst]
    if {$master eq ""} continue
    set hold_floor [worst min fast]
    set old [$inst getMaster]
    $inst swapMaster $master
    incr swaps
    set after [endpoint_slack $endpoint min fast]
    if {$after <= $slack || [worst min fast] < $hold_floor || [worst max slow] < $setup_floor} {
      $inst swapMaster $old
      incr swaps -1
      continue
    }
    puts [format "eco capture: %s %s to %s" $name [$old getName] [$master getName]]
  }
  puts [format "eco capture: %s from %.2f to %.2f ps" $endpoint $start [endpoint_slack $endpoint min fast]]
}
report_state after

# the worst register clock pin slew at SS on the routed wires, against CLOCK_SINK_SLEW,
# without the clock pins of macros (the tiles and SRAMs), as eco_sink_slew.tcl counts them
set worst_slew 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "eco capture: worst register clock slew %.1f ps at SS at %s (limit %s)" \
  $worst_slew $worst_pin $::env(CLOCK_SINK_SLEW)]

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_capture.odb
