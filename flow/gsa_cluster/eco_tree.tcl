# Clock edits on the routed top, sourced by the rerouting ECO ahead of its repairs.

source [file dirname [info script]]/../lib/eco_splice.tcl
source [file dirname [info script]]/eco_split.tcl

# Tile clock pins. The global router gives the clock's layers (M6 and M7, set before
# global routing) only to clock nets that reach no register clock pin, and a tile's clk
# is one in its view. Without a buffer at the tile pins (cluster-route-2), the trunk's
# nets into them took the signal layers, M4 with drops on M3, those to tiles 8 to 11
# came out slower, and the tile pins spread over 40 ps with 70 to 100 ps of slew. The
# tree now puts a buffer beside each pin (CLOCK_TILE_BUFFER), so that the long net drives
# only the buffer and takes M6 and M7; a pin without one gets one here.
# Each early tile then gets a stage or two ahead of its pin buffer, whose cell is chosen
# by its own delay at both corners. Wire delays do not scale with the corner as cell
# delays do, so the choice weighs the miss at SS against that at FF. Later tile clocks
# only add slack on the paths into the tiles, and the paths out of them had 50 ps to
# spare at SS and 40 ps of hold at FF.
proc tile_arrivals {} {
  set times [dict create]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gsa_tile" *] -filter "lib_pin_name == clk"] {
    dict set times [get_full_name [get_cells -of_objects $pin]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $times
}

proc spread {times index} {
  set values [lmap {tile pair} $times { lindex $pair $index }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc pin_centre {tile} {
  set box [[[sta::sta_to_db_inst [get_cells $tile]] findITerm clk] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc cell_delay {cell} {
  set input [get_pins [get_full_name $cell]/A]
  set output [get_pins [get_full_name $cell]/Y]
  list [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
    [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
}

set arrivals [tile_arrivals]
lassign [spread $arrivals 0] slow_min slow_max
lassign [spread $arrivals 1] fast_min fast_max
puts [format "eco tree: tile clock pins %.1f to %.1f ps at SS, %.1f to %.1f ps at FF before" \
  $slow_min $slow_max $fast_min $fast_max]

set changed {}
set rise 3.0
set stages {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
# A tile pin that the tree already drives through a buffer of its own (CLOCK_TILE_BUFFER)
# keeps it, and only gets the delay stages.
proc pin_buffer {tile} {
  set net [get_nets -of_objects [get_pins $tile/clk]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $loads] != 1 || [llength $driver] != 1} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} { return "" }
  return $cell
}

dict for {tile pair} $arrivals {
  lassign [pin_centre $tile] x y
  regexp {\[(\d+)\]} $tile -> index
  set buffer [pin_buffer $tile]
  if {$buffer eq ""} {
    lappend changed [get_full_name [get_nets -of_objects [get_pins $tile/clk]]]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $tile/clk] \
      -location [list $x [expr {$y + $rise}]] -buffer_name tile_clock_${index}_ -net_name tile_clock_${index}_]
  }

  lassign $pair slow fast
  set slow_need [expr {$slow_max - $slow}]
  set fast_need [expr {$fast_max - $fast}]
  if {$slow_need < $::env(TILE_CLOCK_TOLERANCE) / 2.0 && $fast_need < $::env(TILE_CLOCK_TOLERANCE) / 2.0} continue
  lappend changed [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
  set first [get_cells [get_full_name [insert_buffer -buffer_cell [lindex $stages 0] \
    -load_pins [get_pins [get_full_name $buffer]/A] -location [list $x [expr {$y + $rise + 0.54}]] \
    -buffer_name tile_clock_delay_${index}_ -net_name tile_clock_delay_${index}_]]]
  set delays [dict create]
  foreach cell $stages {
    replace_cell $first [lindex [get_lib_cells $cell] 0]
    dict set delays $cell [cell_delay $first]
  }
  set best {}
  foreach one [concat none $stages] {
    foreach two $stages {
      lassign [dict get $delays $two] slow_delay fast_delay
      if {$one ne "none"} {
        lassign [dict get $delays $one] slow_one fast_one
        set slow_delay [expr {$slow_delay + $slow_one}]
        set fast_delay [expr {$fast_delay + $fast_one}]
      }
      set miss [expr {max(abs($slow_need - $slow_delay), abs($fast_need - $fast_delay))}]
      if {![llength $best] || $miss < [lindex $best 2]} {
        set best [list $one $two $miss $slow_delay $fast_delay]
      }
    }
  }
  lassign $best one two
  replace_cell $first [lindex [get_lib_cells $two] 0]
  if {$one ne "none"} {
    insert_buffer -buffer_cell $one -load_pins [get_pins [get_full_name $first]/A] \
      -location [list $x [expr {$y + $rise + 1.08}]] -buffer_name tile_clock_delay_${index}_ \
      -net_name tile_clock_delay_${index}_
  }
  puts [format "eco tree: %s needs %.1f ps at SS and %.1f at FF, %s and %s give %.1f and %.1f" $tile \
    $slow_need $fast_need {*}[lreplace $best 2 2]]
}

# Clock leaves with a sink over CLOCK_SINK_SLEW at SS are split:
# a copy of the driver beside the far half of the sinks takes them over, from the same
# input net, so that the sinks keep their place in the tree.
proc sink_slews {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gsa_tile"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_SINK_SLEW)} {
      dict lappend found [get_full_name [get_nets -of_objects $pin]] $slew
    }
  }
  return $found
}

set splits 0
dict for {name slews} [sink_slews] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
    puts "eco tree: $name is not driven by one buffer, left as is"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set places [lmap pin $loads { eco_pin_centre $pin }]
  set axis [eco_long_axis $places]
  set order [lsort -real -indices [lmap place $places { lindex $place $axis }]]
  set half [expr {[llength $order] / 2}]
  set low [lrange $order 0 [expr {$half - 1}]]
  set high [lrange $order $half end]
  set origin [lindex [eco_pin_centre $driver] $axis]
  set far [eco_far_group $places $axis $low $high $origin]

  lappend changed $name
  eco_move_to_copy $cell $loads $places $far ${name}_split ${name}_split
  incr splits
  puts [format "eco tree: %s split, %d of %d sinks moved, worst slew %.1f ps" $name [llength $far] [llength $loads] \
    [tcl::mathfunc::max {*}$slews]]
}
puts "eco tree: $splits clock leaves split"

# The changed nets and the new ones are estimated from placement, the rest keep their
# routed parasitics.
eco_splice_spef $changed $::env(RESULTS_DIR)/5_4_eco_tree.spef
puts "eco tree: [llength [lsort -unique $changed]] changed nets estimated from placement"

set arrivals [tile_arrivals]
lassign [spread $arrivals 0] slow_min slow_max
lassign [spread $arrivals 1] fast_min fast_max
puts [format "eco tree: tile clock pins %.1f to %.1f ps at SS, %.1f to %.1f ps at FF after" \
  $slow_min $slow_max $fast_min $fast_max]
dict for {tile pair} $arrivals {
  puts [format "eco tree: %s at %.1f ps at SS, %.1f at FF" $tile {*}$pair]
}
dict for {name slews} [sink_slews] {
  puts [format "eco tree: %s still at %.1f ps" $name [tcl::mathfunc::max {*}$slews]]
}
