source $::env(FLOW_LIB)/scan.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

proc pin_x {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Flops in windows of 10 um along the row, up one window and down the next, so that
# each link stays short. The order runs west to east, or the other way round if that
# brings the chain's ends closer to its input and output.
proc snake {flops from_x to_x} {
  set window [ord::microns_to_dbu 10.0]
  set flops [lsort -integer -index 0 $flops]
  set west [lindex $flops 0 0]
  set east [lindex $flops end 0]
  set forward [expr {abs($from_x - $west) + abs($east - $to_x)}]
  set backward [expr {abs($from_x - $east) + abs($west - $to_x)}]
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [expr {([lindex $entry 0] - $west) / $window}] $entry
  }
  set keys [lsort -integer [dict keys $groups]]
  if {$backward < $forward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set group [lsort -integer -index 1 [dict get $groups $key]]
    if {!$upward} {
      set group [lreverse $group]
    }
    lappend order {*}[lmap entry $group {lindex $entry 2}]
    set upward [expr {!$upward}]
  }
  return $order
}

proc link {net flops} {
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
    set net [output_net $inst]
  }
  return $net
}

set block [ord::get_db_block]
set tile [$block findInst {u_tile\[15\]}]
set host_names [dict create]
foreach cell [all_registers -clock host_clk -cells] {
  dict set host_names [[sta::sta_to_db_inst $cell] getName] 1
}

set core {}
set host {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[dict exists $host_names [$inst getName]]} {
    lappend host [center $inst]
  } else {
    lappend core [center $inst]
  }
}

# Chains 0 to 7 on clk. Each takes every eighth of the top's flops west of the middle on
# its way from its input port to the first tile, and every eighth east of the middle on its
# way from the last tile to its output port. No port path then crosses half the row, because
# in function mode the scan ports keep only a token budget (cluster-checks-4: -15.3 ps flat
# at SS from scan_in[1] across 420 um into the first tile).
set core [lsort -integer -index 0 $core]
set middle [expr {[llength $core] / 2}]
set first_tile [$block findInst {u_tile\[0\]}]
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set west {}
  set east {}
  for {set i $k} {$i < [llength $core]} {incr i 8} {
    if {$i < $middle} {
      lappend west [lindex $core $i]
    } else {
      lappend east [lindex $core $i]
    }
  }

  # into the first tile
  set tail [$first_tile findITerm "scan_in\[$k\]"]
  set old [$tail getNet]
  $tail disconnect
  if {$old ne "NULL"} {
    remove_unread $old
  }
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [link [port_source "scan_in\[$k\]" $k] [snake $west [pin_x $port] [pin_x $tail]]]
  $tail connect $net

  # out of the last tile
  set head [$tile findITerm "scan_out\[$k\]"]
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [link [$head getNet] [snake $east [pin_x $head] [pin_x $port]]]
  drive_port "scan_out\[$k\]" $k $net
  lappend lengths [expr {[llength $west] + [llength $east]}]
}

# chain 8 on host_clk, between its own ports
set source [port_source {scan_in[8]} 8]
set from_x [pin_x [$block findBTerm {scan_in[8]}]]
set to_x [pin_x [$block findBTerm {scan_out[8]}]]
set net [link $source [snake $host $from_x $to_x]]
drive_port {scan_out[8]} 8 $net
lappend lengths [llength $host]

puts "scan chains of [join $lengths {, }] flops"
