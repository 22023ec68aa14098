source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set form $::env(FORM)
set out $::env(OUT)
file mkdir $out

if {$form eq "models"} {
  load_models $corner $::env(TILE_VIEW) $::env(CLUSTER_NETLIST) $::env(CLUSTER_SPEF) $out
} else {
  load_flat $corner $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) $::env(TILE_SPEF) $::env(CLUSTER_SPEF) $out
}
read_constraints $::env(CLUSTER_SDC)

proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return - }
  return [format %.2f $value]
}

# worst slack through each leaf pin of a list, - where none is timed
proc worst_slack {pins property} {
  set worst -
  foreach pin $pins {
    set slack [slack_value [get_property $pin $property]]
    if {$slack ne "-" && ($worst eq "-" || $slack < $worst)} { set worst $slack }
  }
  return $worst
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

# Slack at each tile pin. On the views, the pin is a leaf pin with its own slack. Flat,
# the paths through an input run on to its loads inside the tile, and those through an
# output reach loads outside it, so the worst of those loads is the slack at the pin.
# The views' table also names the other end of each pin's boundary path: the
# startpoint of an input's worst setup path, and the tile pins that an output drives.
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
  if {$form eq "models"} {
    set loads [list $pin]
    if {$input && $arc eq "1"} {
      set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} { set others [list [get_full_name [get_property [lindex $ends 0] startpoint]]] }
    } elseif {!$input && ![llength $others]} {
      set others top
    }
  }
  puts $table "$name\t$arc\t[worst_slack $loads slack_max]\t[worst_slack $loads slack_min]\t[expr {[llength $others] ? [join $others ,] : "-"}]"
  incr count
}
close $table
file rename -force $out/slack_${form}_$corner.tsv.new $out/slack_${form}_$corner.tsv
done PASS "$count tile pins written to $out/slack_${form}_$corner.tsv"
