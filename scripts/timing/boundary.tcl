source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set form $::env(FORM)
set out $::env(OUT)
set scratch $out/${form}_$corner
file mkdir $scratch

# A coupling capacitor on the node of a tile port is lost when the tile's SPEF is read
# into an instance (read_spef -path), while the tile alone and its view count it to
# ground. Up to 8 fF of some spin_out pins went missing flat. The copy puts each on
# the port's node as a capacitor to ground.
proc port_couplings_grounded {file scratch} {
  file mkdir $scratch
  set copy $scratch/[file rootname [file tail $file]]_grounded.spef
  set input [open $file]
  set output [open $copy w]
  set ports {}
  set section ""
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set ports {}
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    } elseif {$section eq "CONN" && [regexp {^\*P (\S+)} $line -> port]} {
      dict set ports $port 1
    } elseif {$section eq "CAP" && [llength [set fields [regexp -all -inline {\S+} $line]]] == 4} {
      lassign $fields index first second value
      if {[dict exists $ports $first]} {
        set line "$index $first $value"
      } elseif {[dict exists $ports $second]} {
        set line "$index $second $value"
      }
    }
    puts $output $line
  }
  close $input
  close $output
  return $copy
}

if {$form eq "models"} {
  load_models $corner $::env(TILE_VIEW) $::env(CLUSTER_NETLIST) $::env(CLUSTER_SPEF) $scratch
} else {
  set tile_spef {}
  foreach entry $::env(TILE_SPEF) {
    if {[regexp {^([^=]+)=(.+)$} $entry -> tile file]} {
      lappend tile_spef $tile=[port_couplings_grounded $file $scratch/$tile]
    } else {
      lappend tile_spef [port_couplings_grounded $entry $scratch]
    }
  }
  load_flat $corner $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) $tile_spef $::env(CLUSTER_SPEF) $scratch
}
# The top's constraints, in a copy whose port budgets count from a register of the top's
# own in both sessions (top_reference.tcl). Each session writes the register that it
# chose, and the comparison fails unless the two sessions of a corner agree on it.
set handle [open $::env(CLUSTER_SDC)]
set text [read $handle]
close $handle
set hook "source [file join [file dirname [file normalize [info script]]] top_reference.tcl]"
if {[regsub -all -line {^source \S*/sdc\.tcl$} $text "&\n$hook" text] != 1} {
  done FAIL "$::env(CLUSTER_SDC) does not source the sign-off procedures exactly once"
}
set copy $scratch/gsa_cluster_reference.sdc
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
read_constraints $copy
if {![array exists ::top_reference] || ![array size ::top_reference]} {
  done FAIL "the constraints chose no reference register"
}
set handle [open $out/reference_${form}_$corner.tsv.new w]
puts $handle "clock\tpin\tregisters\tmean\toff"
foreach clock [lsort [array names ::top_reference]] {
  lassign $::top_reference($clock) pin registers means off
  puts $handle "$clock\t$pin\t$registers\t[join [dict values $means] ,]\t$off"
  puts [format "reference of %s: %s, mean %s ps over %d registers outside the tiles, %.2f ps from it" $clock $pin \
    [join [lmap time [dict values $means] { format %.2f $time }] ,] $registers $off]
}
close $handle
file rename -force $out/reference_${form}_$corner.tsv.new $out/reference_${form}_$corner.tsv

# Endpoints that a path through any of the pins can reach
set endpoint_pins {}
foreach pin [sta::endpoints] { dict set endpoint_pins $pin 1 }
proc fanout_endpoints {pins} {
  set queue {}
  set seen {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      lappend queue $vertex
      dict set seen $vertex 1
    }
  }
  set found {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set vertex [lindex $queue $index]
    if {[dict exists $::endpoint_pins [$vertex pin]]} { lappend found [$vertex pin] }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set next [[$edges next] to]
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

# The slack at a tile pin is that of the worst path through it, searched path by path.
# A pin's own slack property is not used, because the required time that it carries
# back from an endpoint includes the clock reconvergence credit of the endpoint's
# worst path. Flat, a halo register's worst path comes from its own tile, with tens of
# ps more credit than the path from the neighbour, which then read up to 50 ps too good.
# The next search frees a path, so its slack and startpoint are read at once.
proc worst_path {pins ends delay} {
  if {![llength $ends]} { return {- -} }
  set path [lindex [find_timing_paths -through $pins -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { return {- -} }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} { return {- -} }
  list [format %.2f $slack] [get_full_name [get_property $path startpoint]]
}

# Which tile ports have an arc is taken from the view. A flat session has none, and
# the comparison reads that column from the models' table.
set arcs {}
if {$form eq "models"} {
  foreach set [[get_lib_cells */gsa_tile] timing_arc_sets] {
    if {[$set role] in {setup hold "Reg Clk to Q" combinational}} {
      dict set arcs [[$set to] name] 1
    }
    if {[$set role] eq "combinational"} { dict set arcs [[$set from] name] 1 }
  }
}

# Slack at each tile pin. On the views, the paths run through the pin itself. Flat,
# the paths through an input run on to its loads inside the tile, and those through an
# output reach loads outside it. The views' table also names the other end of each
# pin's boundary path: the startpoint of an input's worst setup path, and the tile
# pins that an output drives.
set table [open $out/slack_${form}_$corner.tsv.new w]
puts $table "pin\tarc\tsetup\thold\tother"
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gsa_tile" *]] {
  set port [$pin port_name]
  set direction [sta::pin_direction $pin]
  if {$port eq "clk"} continue
  set name [get_full_name $pin]
  set arc [expr {[dict exists $arcs $port] ? 1 : "-"}]
  regexp {^(u_tile\[\d+\])/} $name -> tile
  set input [expr {$direction eq "input"}]
  set loads {}
  set others {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} continue
    set inside [expr {[string first "$tile/" [get_full_name $other]] == 0}]
    if {$form eq "flat" && $inside == $input} { lappend loads $other }
    if {$form eq "models" && !$inside && [string match {u_tile\[*} [get_full_name $other]]} { lappend others [get_full_name $other] }
  }
  $connected finish
  if {$form eq "models"} { set loads [list $pin] }
  set ends [fanout_endpoints $loads]
  lassign [worst_path $loads $ends max] setup start
  lassign [worst_path $loads $ends min] hold
  if {$form eq "models"} {
    if {$input && $arc eq "1" && $start ne "-"} {
      set others [list $start]
    } elseif {!$input && ![llength $others]} {
      set others top
    }
  }
  puts $table "$name\t$arc\t$setup\t$hold\t[expr {[llength $others] ? [join $others ,] : "-"}]"
  incr count
}
close $table
file rename -force $out/slack_${form}_$corner.tsv.new $out/slack_${form}_$corner.tsv
done PASS "$count tile pins written to $out/slack_${form}_$corner.tsv"
