# Nets whose kept wiring meets one of their own pins' M2 shapes in a strip that holds a line
# of the global-route grid (the rule ECO_REROUTE_GRID_CONTACTS in eco_route.tcl).
#
# grid_lines BLOCK: the grid's x and y lines in database units, as two lists.
# grid_contact_nets BLOCK SKIP: names of the nets with wires and such a contact; nets that
# are keys of the dict SKIP are left out.

proc grid_lines {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "grid contacts: the database has no global-route grid"
  }
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "grid contacts: a global-route grid of [llength $xs] by [llength $ys] lines"
  }
  return [list $xs $ys]
}

# whether a sorted list of lines has one in the closed interval [lo, hi]
proc line_within {lines lo hi} {
  set first 0
  set last [expr {[llength $lines] - 1}]
  # binary search for the first line at or above lo
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $lines $middle] < $lo} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  set line [lindex $lines $first]
  return [expr {$line >= $lo && $line <= $hi}]
}

# M2 shapes of a master's signal pins in the master's frame, by pin name, cached by master
proc master_m2_pins {master} {
  global grid_contacts_pins
  set key [$master getName]
  if {[info exists grid_contacts_pins($key)]} {
    return $grid_contacts_pins($key)
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set rects {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $rects]} {
      dict set pins [$mterm getName] $rects
    }
  }
  set grid_contacts_pins($key) $pins
  return $pins
}

# a rectangle of a master's frame placed as the instance is; the rows hold R0 and MX cells,
# and a block may also stand as MY or R180
proc placed_rect {inst rect} {
  lassign $rect x0 y0 x1 y1
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  switch [$inst getOrient] {
    R0 { return [list [expr {$left + $x0}] [expr {$bottom + $y0}] [expr {$left + $x1}] [expr {$bottom + $y1}]] }
    MX { return [list [expr {$left + $x0}] [expr {$bottom + $height - $y1}] [expr {$left + $x1}] [expr {$bottom + $height - $y0}]] }
    MY { return [list [expr {$left + $width - $x1}] [expr {$bottom + $y0}] [expr {$left + $width - $x0}] [expr {$bottom + $y1}]] }
    R180 { return [list [expr {$left + $width - $x1}] [expr {$bottom + $height - $y1}] [expr {$left + $width - $x0}] [expr {$bottom + $height - $y0}]] }
    default { error "grid contacts: [$inst getName] stands as [$inst getOrient]" }
  }
}

# the M2 wires and the V1 and V2 vias of a net's wiring, as boxes
proc net_m2_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$item getTechLayer] getName] ne "M2"} {
        continue
      }
      lappend boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
    }
  }
  return $boxes
}

proc grid_contact_nets {block skip} {
  lassign [grid_lines $block] xs ys
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set boxes {}
    set hit 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pins [master_m2_pins [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $pins $pin]} continue
      if {![llength $boxes]} {
        set boxes [net_m2_boxes $wire]
        if {![llength $boxes]} break
      }
      foreach rect [dict get $pins $pin] {
        lassign [placed_rect $inst $rect] px0 py0 px1 py1
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          # the strip where the wire meets the pin shape, touching included
          set sx0 [expr {max($x0, $px0)}]
          set sy0 [expr {max($y0, $py0)}]
          set sx1 [expr {min($x1, $px1)}]
          set sy1 [expr {min($y1, $py1)}]
          if {$sx0 > $sx1 || $sy0 > $sy1} continue
          if {[line_within $xs $sx0 $sx1] || [line_within $ys $sy0 $sy1]} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found [$net getName]
    }
  }
  return $found
}
