read_db $::env(CLUSTER_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

# Each rail has 16 um pads on its own 50 um grid, centred on the die for VDD and
# 25 um off in both directions for VSS. Only pads wholly on the die count.
set pad 16.0
set pitch 50.0
set half [expr {$pad / 2}]
proc centres {low high origin pitch half} {
  set first [expr {$origin - floor(($origin - $low - $half) / $pitch) * $pitch}]
  set found {}
  for {set c $first} {$c + $half <= $high + 1e-6} {set c [expr {$c + $pitch}]} {
    lappend found $c
  }
  return $found
}

# M9 straps of a net, as {low high} in x
proc straps {net} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

set lines {}
foreach net {VDD VSS} shift {0.0 25.0} {
  set points {}
  set pads 0
  set net_straps [straps $net]
  foreach x [centres $die_x0 $die_x1 [expr {$middle_x + $shift}] $pitch $half] {
    foreach y [centres $die_y0 $die_y1 [expr {$middle_y + $shift}] $pitch $half] {
      set fed 0
      foreach strap $net_straps {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} continue
        foreach offset {-6.0 0.0 6.0} {
          set point_y [expr {$y + $offset}]
          if {$point_y < $y0 || $point_y > $y1} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          set fed 1
        }
      }
      if {!$fed} { error "the $net pad at ($x, $y) lies over no M9 strap of its net" }
      incr pads
    }
  }
  puts "$net: $pads pads, [llength $points] source points"
  lappend lines "$net = \[\n  [join $points ",\n  "],\n\]"
}

set file [open $::env(BUMPS_FILE) w]
puts $file "# written by flow/gsa_cluster/bumps.tcl from the top's power grid, not by hand\n"
puts $file "\[power.sources\]"
puts $file [join $lines \n]
close $file
