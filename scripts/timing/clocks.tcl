source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

# one level a session
switch $level {
  tile {
    read_corner_liberty $corner $out
    read_verilog $::env(TILE_NETLIST)
    if {![link_design gsa_tile]} { done FAIL "gsa_tile does not link" }
    read_parasitics $::env(TILE_SPEF)
    set missing [unannotated_drivers $out]
    if {[llength $missing]} { done FAIL "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]" }
    read_constraints $::env(TILE_SDC)
  }
  top {
    load_models $corner $::env(TILE_VIEW) $::env(CLUSTER_NETLIST) $::env(CLUSTER_SPEF) $out
    read_constraints $::env(CLUSTER_SDC)
  }
  flat {
    load_flat $corner $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) $::env(TILE_SPEF) $::env(CLUSTER_SPEF) $out
    read_constraints $::env(CLUSTER_SDC)
  }
  default { done FAIL "unknown level $level" }
}
set clock [get_clocks clk]

# active clock edge of each register cell, from its clock-to-output arc
set edges {}
proc active_edge {cell} {
  global edges
  if {![dict exists $edges $cell]} {
    set edge ""
    foreach set [concat {*}[lmap library_cell [get_lib_cells -quiet */$cell] { $library_cell timing_arc_sets }]] {
      if {[$set role] eq "Reg Clk to Q"} {
        set edge [[lindex [$set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set edges $cell $edge
  }
  return [dict get $edges $cell]
}

# Latency of a clock pin, midway between its early and late arrival, as sign-off
# counts it. Clock gates have no clock-to-output arc and are no sinks.
proc latency {pin cell} {
  global clock
  set edge [active_edge $cell]
  if {$edge eq ""} { return "" }
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} { return "" }
  return [expr {($early + $late) / 2.0 - [sta::time_sta_ui [$clock time $edge]]}]
}

# sinks of clk by group, the macros' clock pins apart
set groups {}
set sinks [all_registers -clock_pins]
foreach {cell port} {gsa_tile clk fakeram_256x64 clk} {
  foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
    lappend sinks [$instance find_pin $port]
  }
}
foreach pin [lsort -unique $sinks] {
  set cell [[[$pin instance] cell] name]
  if {[$pin is_hierarchical]} {
    # a flat tile's clock pin, taken at the first cells inside the tile
    set times {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [string first [get_full_name [$pin instance]]/ [get_full_name $other]] == 0} {
        lappend times [expr {([get_property $other arrival_min_rise] + [get_property $other arrival_max_rise]) / 2.0 - [sta::time_sta_ui [$clock time rise]]}]
      }
    }
    $connected finish
    if {![llength $times]} continue
    set time [tcl::mathfunc::min {*}$times]
  } else {
    set clocks [lmap one [get_property $pin clocks] { get_full_name $one }]
    if {$clocks ne "clk"} continue
    set time [latency $pin $cell]
    if {$time eq ""} continue
  }
  set name [get_full_name $pin]
  if {$cell eq "gsa_tile"} {
    set group "tile clock pins"
  } elseif {$cell eq "fakeram_256x64"} {
    set group "sram clock pins"
  } elseif {$level eq "tile" || [string match {u_tile\[*} $name]} {
    set group "tile registers"
  } else {
    set group "top registers"
  }
  dict lappend groups $group [list $name $time]
}

proc statistics {rows} {
  set times [lsort -real [lmap row $rows { lindex $row 1 }]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

puts [format "%-6s %-16s %7s %8s %8s %8s %8s" level group sinks min mean max spread]
dict for {group rows} $groups {
  lassign [statistics $rows] count least mean most
  puts [format "%-6s %-16s %7d %8.1f %8.1f %8.1f %8.1f" $level $group $count $least $mean $most [expr {$most - $least}]]
}

# every register of the level, gated ones included, but no macro pin
set registers {}
foreach group {"tile registers" "top registers"} {
  if {[dict exists $groups $group]} { lappend registers {*}[dict get $groups $group] }
}
if {$level ne "top" && ![llength $registers]} { done FAIL "no register of clk has a propagated clock at $level level" }

set failed {}
proc judge {what value limit} {
  global failed
  set verdict [expr {$value <= $limit ? "met" : "missed"}]
  puts [format "%-40s %8.1f ps, target %4.0f ps, %s" $what $value $limit $verdict]
  if {$verdict eq "missed"} { lappend failed [format "%s %.1f ps over %.0f" $what $value $limit] }
}

switch $level {
  tile {
    lassign [statistics $registers] count least mean most
    puts [format "%-40s %8.1f ps, planned %4.0f ps, %s" "tile insertion delay" $most 250 [expr {$most <= 250 ? "within plan" : "over plan"}]]
    judge "tile insertion delay" $most 350
    judge "tile skew" [expr {$most - $least}] 80
  }
  top {
    if {![dict exists $groups "tile clock pins"]} { done FAIL "no tile clock pin has a propagated clock" }
    lassign [statistics [dict get $groups "tile clock pins"]] count least mean most
    if {$count != 16} { done FAIL "$count tile clock pins are timed, not 16" }
    judge "top to the farthest tile clock pin" $most 345
    judge "spread between tile clock pins" [expr {$most - $least}] 20
  }
  flat {
    lassign [statistics $registers] count least mean most
    judge "flat insertion delay" $most 595
    judge "flat skew" [expr {$most - $least}] 100
  }
}

# latency of every sink for reference
set table [open $out/latency_${level}_$corner.tsv w]
dict for {group rows} $groups {
  foreach row $rows { puts $table "$group\t[lindex $row 0]\t[format %.2f [lindex $row 1]]" }
}
close $table

if {[llength $failed]} { done FAIL "$level at $corner: [join $failed {, }]" }
done PASS "$level at $corner: every clock target met"
