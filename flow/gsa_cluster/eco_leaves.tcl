# Clock edits of the second ECO round, sourced by the rerouting ECO ahead of its repairs.
# The round reads the first round's routed database with parasitics extracted from it, so
# that every net, the first round's new ones included, times on its own wires.
#
# The first round split each clock leaf that had a sink over CLOCK_SINK_SLEW at SS by
# halves of the sorted sink positions. On one leaf that moved the seven sinks east of the
# driver and left three that lie 57 to 84 um west of it, at 77.8 ps of slew at TT
# (cluster-signoff-2); on another it moved an SRAM's clock pin onto the new buffer, 54 ps
# after the registers that drive its address (hold at FF, -4.9 ps). Here a leaf still
# over the limit is cut at the widest gap between neighbouring sinks along its longer
# axis, so that a group that lies together stays together, and the group farther from
# the driver moves to a copy of the driver placed at its centre. Macro clock pins stay on
# the driver, with the registers of the same leaf that launch into them.

source [file dirname [info script]]/../lib/eco_splice.tcl
source [file dirname [info script]]/eco_split.tcl

# tile clock pins at SS (max) and FF (min), as the tree reaches them
proc leaf_tile_arrivals {} {
  set times {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gsa_tile" *] -filter "lib_pin_name == clk"] {
    lappend times [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
  }
  return $times
}

proc leaf_report_tiles {when} {
  set slow {}
  set fast {}
  foreach {pin max min} [leaf_tile_arrivals] {
    lappend slow $max
    lappend fast $min
  }
  if {![llength $slow]} {
    error "eco leaves: no tile clock pin found"
  }
  puts [format "eco leaves: tile clock pins %.1f to %.1f ps at SS (spread %.1f), %.1f to %.1f ps at FF (spread %.1f) %s" \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] $when]
}

# leaf nets with a register clock pin over the limit at SS, each with its worst slew
proc leaf_slews {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "gsa_tile"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_SINK_SLEW)} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $found $name] || [dict get $found $name] < $slew} {
      dict set found $name $slew
    }
  }
  return $found
}

# Splits the sink positions 'values' (one axis) at the widest gap between sorted
# neighbours and returns the indices of the two groups, lower first.
proc leaf_cut {values} {
  set order [lsort -real -indices $values]
  set widest -1
  set at 1
  for {set k 1} {$k < [llength $order]} {incr k} {
    set gap [expr {[lindex $values [lindex $order $k]] - [lindex $values [lindex $order [expr {$k - 1}]]]}]
    if {$gap > $widest} {
      set widest $gap
      set at $k
    }
  }
  list [lrange $order 0 [expr {$at - 1}]] [lrange $order $at end]
}

leaf_report_tiles "on the first round's routed wires"

set leaf_changed {}
set leaf_splits 0
dict for {name worst} [leaf_slews] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
    puts "eco leaves: $name is not driven by one buffer, left as is"
    continue
  }
  set movable {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] eq "BLOCK"} continue
    lappend movable $pin
  }
  if {[llength $movable] < 2} {
    puts [format "eco leaves: %s at %.1f ps has fewer than two sinks to share, left as is" $name $worst]
    continue
  }
  set places [lmap pin $movable { eco_pin_centre $pin }]
  set axis [eco_long_axis $places]
  lassign [leaf_cut [lmap place $places { lindex $place $axis }]] low high
  set origin [lindex [eco_pin_centre $driver] $axis]
  set far [eco_far_group $places $axis $low $high $origin]

  set copy_name ${name}_leaf
  eco_move_to_copy $cell $movable $places $far ${copy_name}_cell $copy_name
  lappend leaf_changed $name [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]] $copy_name
  incr leaf_splits
  puts [format "eco leaves: %s split at the widest gap, %d of %d sinks moved to %s, worst slew %.1f ps" \
    $name [llength $far] [llength $movable] ${copy_name}_cell $worst]
}
puts "eco leaves: $leaf_splits clock leaves split"

# The changed nets and the new ones are estimated from placement, the rest keep their
# extracted parasitics.
eco_splice_spef $leaf_changed $::env(RESULTS_DIR)/5_4_eco_leaves.spef
puts "eco leaves: [llength [lsort -unique $leaf_changed]] changed nets estimated from placement"

leaf_report_tiles "after the splits"
dict for {name worst} [leaf_slews] {
  puts [format "eco leaves: %s still at %.1f ps" $name $worst]
}
