# Clock edit of the third ECO round, sourced by the rerouting ECO ahead of its repairs. The
# round reads the second round's routed database with parasitics extracted from it.
#
# Flat timing of the second round's database (cluster-checks-3) put the top's earliest
# registers at 413.0 ps at SS and the latest tile register at 521.2 ps, 108.2 ps of skew
# against the plan's 100 ps; at FF 266.4 and 366.1 ps, 99.7 ps. The early registers lie
# under a few column and gate branches near the clock root. The first round only speeds
# late registers, so here each branch whose registers arrive before CLOCK_EARLY_SLOW at
# SS or CLOCK_EARLY_FAST at FF is made later as a whole: first by slower flavours of its
# topmost clock cell, which keep footprint and wires, and where that is not enough by a
# buffer after that cell, from the shortest delay up. A branch is moved only while its
# latest register stays under CLOCK_LATE_SLOW and CLOCK_LATE_FAST. Arrivals are the mean
# of early and late, as sign-off and the project's clock report measure them.

source [file dirname [info script]]/../lib/eco_splice.tcl
if {[info procs ::clock_arrival::at_vertex] eq ""} {
  error "eco early: the constraints did not load the clock arrival procedures"
}
foreach name {CLOCK_EARLY_SLOW CLOCK_EARLY_FAST CLOCK_LATE_SLOW CLOCK_LATE_FAST CLOCK_EARLY_BUFFERS} {
  if {![info exists ::env($name)]} {
    error "eco early: $name is not set"
  }
}
set early_low [dict create slow $::env(CLOCK_EARLY_SLOW) fast $::env(CLOCK_EARLY_FAST)]
set early_high [dict create slow $::env(CLOCK_LATE_SLOW) fast $::env(CLOCK_LATE_FAST)]
set early_flavours {SL L R}

proc early_arrival {name corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    error "eco early: $name has no arrival of clk at $corner"
  }
  expr {[dict get $times clk $corner] * 1e12}
}

# Clock pins of the top's registers and SRAMs below the trunk, each with the clock cells
# above it, topmost first. Any single-input cell on the way counts as a clock cell.
proc early_walk {net above} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$master eq "gsa_tile"} continue
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[regexp {^(BUF|HB|ICG)} $master] && ($port in {A CLK}) && [llength $outputs] == 1} {
      set chain $above
      if {![string match clk_trunk_* [get_full_name $cell]]} { lappend chain [get_full_name $cell] }
      early_walk [get_nets -of_objects $outputs] $chain
    } elseif {$port in {CLK clk}} {
      dict set ::early_above [get_full_name $pin] $above
    }
  }
}

proc early_tree {} {
  set ::early_above [dict create]
  early_walk [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]] {}
  set ::early_below [dict create]
  dict for {pin above} $::early_above {
    foreach cell $above { dict lappend ::early_below $cell $pin }
  }
}

# {slow {min max} fast {min max}} over the given clock pins
proc early_range {pins} {
  sta::worst_slack_cmd max
  set range [dict create]
  foreach corner {slow fast} {
    set times [lmap pin $pins { early_arrival $pin $corner }]
    dict set range $corner [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $range
}

proc early_report {label} {
  set range [early_range [dict keys $::early_above]]
  set counts {}
  foreach corner {slow fast} {
    set early 0
    dict for {pin above} $::early_above {
      if {[early_arrival $pin $corner] < [dict get $::early_low $corner]} { incr early }
    }
    lappend counts $early
  }
  puts [format "eco early: %s, %d clock pins, %.1f to %.1f ps at SS (%d early), %.1f to %.1f ps at FF (%d early)" \
    $label [dict size $::early_above] {*}[dict get $range slow] [lindex $counts 0] {*}[dict get $range fast] [lindex $counts 1]]
}

# how a range stands against the window: 'low' while under the early bound at a corner,
# 'high' when over the late bound at a corner, else 'in'
proc early_judge {range} {
  foreach corner {slow fast} {
    if {[lindex [dict get $range $corner] 1] > [dict get $::early_high $corner]} { return high }
  }
  foreach corner {slow fast} {
    if {[lindex [dict get $range $corner] 0] < [dict get $::early_low $corner]} { return low }
  }
  return in
}

proc early_slower {master} {
  if {![regexp {^(BUF.+_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} { return "" }
  return $stem[lindex $::early_flavours [expr {[lsearch $::early_flavours $flavour] + 1}]]
}

# takes out a buffer put after a clock cell: its loads go back to the cell's net
proc early_unbuffer {buffer net} {
  set buffer_net [[$buffer findITerm Y] getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
}

proc early_format {range} {
  format "%.1f to %.1f ps at SS, %.1f to %.1f ps at FF" {*}[dict get $range slow] {*}[dict get $range fast]
}

early_tree
early_report "before"
set early_count 0
# cells that had no room for a buffer after them, so that the next round looks below them
set early_refused {}
set early_serial 0
# nets of the new buffers, estimated from placement
set early_changed {}
for {set round 0} {$round < 3} {incr round} {
  # the topmost clock cell of each early register whose branch has room for the move
  set roots {}
  sta::worst_slack_cmd max
  set times [dict create]
  dict for {pin above} $::early_above {
    dict set times $pin [list [early_arrival $pin slow] [early_arrival $pin fast]]
  }
  dict for {pin above} $::early_above {
    lassign [dict get $times $pin] slow fast
    if {$slow >= [dict get $early_low slow] && $fast >= [dict get $early_low fast]} continue
    foreach cell $above {
      if {$cell in $::early_refused} continue
      set low_slow 1e9; set low_fast 1e9; set high_slow -1e9; set high_fast -1e9
      foreach below [dict get $::early_below $cell] {
        lassign [dict get $times $below] s f
        set low_slow [expr {min($low_slow, $s)}]; set high_slow [expr {max($high_slow, $s)}]
        set low_fast [expr {min($low_fast, $f)}]; set high_fast [expr {max($high_fast, $f)}]
      }
      set need_slow [expr {max(0, [dict get $early_low slow] - $low_slow)}]
      set need_fast [expr {max(0, [dict get $early_low fast] - $low_fast)}]
      if {$high_slow + $need_slow <= [dict get $early_high slow] && $high_fast + $need_fast <= [dict get $early_high fast]} {
        if {$cell ni $roots} { lappend roots $cell }
        break
      }
    }
  }
  if {![llength $roots]} break
  set buffered {}
  set choices [dict create]
  set befores [dict create]

  foreach cell $roots {
    set pins [dict get $::early_below $cell]
    set before [early_range $pins]
    if {[early_judge $before] ne "low"} continue
    set choice {}
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set start [[$inst getMaster] getName]
    # slower flavours of the cell itself
    set master $start
    while {[set slower [early_slower $master]] ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $slower]
      set range [early_range $pins]
      set verdict [early_judge $range]
      if {$verdict eq "high"} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        break
      }
      set master $slower
      set choice [list "$start to $master"]
      if {$verdict eq "in"} break
    }
    if {[early_judge [early_range $pins]] eq "low"} {
      lappend buffered $cell
    }
    dict set choices $cell $choice
    dict set befores $cell $before
  }

  # A buffer after each cell still early, driving all that it drove, first with the
  # shortest delay. The cell's net and the buffer's are estimated from placement.
  set changed {}
  set buffers [dict create]
  foreach cell $buffered {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set output [sta::sta_to_db_pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"]]
    set net [$output getNet]
    set name clk_early_[incr ::early_serial]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $::env(CLOCK_EARLY_BUFFERS) 0]] ${name}_cell]
    set buffer_net [odb::dbNet_create [ord::get_db_block] $name]
    $buffer_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend changed [$net getName] $name
    dict set buffers $cell [list $buffer $net]
  }
  if {[llength $changed]} {
    lappend ::early_changed {*}$changed
    eco_splice_spef $::early_changed $::env(RESULTS_DIR)/5_4_eco_early.spef
  }
  dict for {cell entry} $buffers {
    lassign $entry buffer net
    set pins [dict get $::early_below $cell]
    set used [[$buffer getMaster] getName]
    if {[early_judge [early_range $pins]] eq "high"} {
      early_unbuffer $buffer $net
      lappend ::early_refused $cell
      puts [format "eco early: %s (%d clock pins), %s, has no room for %s after it" $cell [llength $pins] \
        [early_format [early_range $pins]] $used]
    } else {
      foreach candidate [lrange $::env(CLOCK_EARLY_BUFFERS) 1 end] {
        if {[early_judge [early_range $pins]] ne "low"} break
        $buffer swapMaster [[ord::get_db] findMaster $candidate]
        if {[early_judge [early_range $pins]] eq "high"} {
          $buffer swapMaster [[ord::get_db] findMaster $used]
          break
        }
        set used $candidate
      }
      dict lappend choices $cell "a buffer $used ([$buffer getName]) after it"
    }
  }

  dict for {cell choice} $choices {
    set pins [dict get $::early_below $cell]
    if {$choice eq ""} continue
    incr early_count
    puts [format "eco early: %s (%d clock pins) from %s to %s by %s" $cell [llength $pins] \
      [early_format [dict get $befores $cell]] [early_format [early_range $pins]] [join $choice ", "]]
  }
  # the new buffers are clock cells of the branches below them
  early_tree
  early_report "after round $round"
}
puts "eco early: $early_count clock branches made later"

# A master swapped by odb after the parasitics were read leaves the estimator in a state
# that the repairs refuse (EST-0104), so the parasitics are spliced once more: the nets of
# the new buffers from placement, every other net, those of swapped cells too, as routed.
if {$early_count} {
  eco_splice_spef $::early_changed $::env(RESULTS_DIR)/5_4_eco_early.spef
  early_report "after the last splice"
}
