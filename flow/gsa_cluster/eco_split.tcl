# Clock leaf splits, shared by the clock edits of the top's first and second ECO rounds
# (eco_tree.tcl, eco_leaves.tcl): a copy of a leaf's driving buffer takes over one group
# of its sinks, from the same input net, so that the sinks keep their place in the tree.

# the centre of a pin's cell, in database units
proc eco_pin_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the axis, 0 for x and 1 for y, along which the places spread the most
proc eco_long_axis {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}
}

# Of the groups low and high, indices into places, the one whose mean along axis lies
# farther from origin.
proc eco_far_group {places axis low high origin} {
  set low_mean [expr {[tcl::mathop::+ {*}[lmap i $low { lindex $places $i $axis }]] / double([llength $low])}]
  set high_mean [expr {[tcl::mathop::+ {*}[lmap i $high { lindex $places $i $axis }]] / double([llength $high])}]
  expr {abs($low_mean - $origin) > abs($high_mean - $origin) ? $low : $high}
}

# Moves the sinks far (indices into pins and places) of the buffer cell onto a new copy
# of it, cell_name, which drives the new clock net net_name from the same input net and
# is placed at the sinks' mean.
proc eco_move_to_copy {cell pins places far cell_name net_name} {
  set block [ord::get_db_block]
  set driver_inst [sta::sta_to_db_inst $cell]
  set copy [odb::dbInst_create $block [$driver_inst getMaster] $cell_name]
  set copy_net [odb::dbNet_create $block $net_name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach i $far {
    set iterm [sta::sta_to_db_pin [lindex $pins $i]]
    $iterm disconnect
    $iterm connect $copy_net
    incr x [lindex $places $i 0]
    incr y [lindex $places $i 1]
  }
  $copy setLocation [expr {$x / [llength $far] - [[$copy getMaster] getWidth] / 2}] \
    [expr {$y / [llength $far] - [[$copy getMaster] getHeight] / 2}]
  $copy setPlacementStatus PLACED
}
