proc bus_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# the bits of a port, in order
proc port_names {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string first "$base\[" $name] == 0} {
      lappend found [list [bus_index $name] $name]
    }
  }
  if {![llength $found]} {
    error "no port $base"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc halves {names} {
  set half [expr {[llength $names] / 2}]
  list [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]
}

# track centres of a layer across an edge, in um, between low and high
proc edge_tracks {layer edge low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set coords [$grid getGridX]
  } else {
    set coords [$grid getGridY]
  }
  set tracks {}
  foreach coord $coords {
    set um [ord::dbu_to_microns $coord]
    if {$um >= $low && $um <= $high} {
      lappend tracks $um
    }
  }
  return $tracks
}

# tracks left after removing the ranges {low high ...}
proc tracks_outside {tracks ranges} {
  lmap track $tracks {
    set inside 0
    foreach {low high} $ranges {
      if {$track >= $low && $track <= $high} {
        set inside 1
      }
    }
    if {$inside} continue
    set track
  }
}

proc nearest_track {tracks target} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

proc place_port {name layer edge coord depth} {
  set die [[ord::get_db_block] getDieArea]
  set x0 [ord::dbu_to_microns [$die xMin]]
  set y0 [ord::dbu_to_microns [$die yMin]]
  set x1 [ord::dbu_to_microns [$die xMax]]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set width [ord::dbu_to_microns $width]
  switch $edge {
    north { set location [list $coord [expr {$y1 - $depth / 2}]]; set size [list $width $depth] }
    south { set location [list $coord [expr {$y0 + $depth / 2}]]; set size [list $width $depth] }
    west { set location [list [expr {$x0 + $depth / 2}] $coord]; set size [list $depth $width] }
    east { set location [list [expr {$x1 - $depth / 2}] $coord]; set size [list $depth $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

# names spread evenly over the tracks, in order
proc spread_ports {names tracks layer edge depth} {
  set count [llength $names]
  set room [llength $tracks]
  if {$count > $room} {
    error "$count ports need more than the $room tracks on the $edge edge"
  }
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $tracks [expr {int(($i + 0.5) * $room / $count)}]]
    place_port [lindex $names $i] $layer $edge $track $depth
  }
}
