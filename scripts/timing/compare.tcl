source [file dirname [info script]]/common.tcl

set out $::env(OUT)
set limit 30.0
set shown [expr {[info exists ::env(SHOWN)] ? $::env(SHOWN) : 10}]

# Both sessions of a corner must count the port budgets from the same register.
foreach corner $::env(CORNERS) {
  set models [read_rows $out/reference_models_$corner.tsv "reference register"]
  set flat [read_rows $out/reference_flat_$corner.tsv "reference register"]
  if {[lsort [dict keys $models]] ne [lsort [dict keys $flat]]} {
    done FAIL "the sessions at $corner chose references for different clocks"
  }
  dict for {clock row} $models {
    lassign $row pin registers mean
    lassign [dict get $flat $clock] flat_pin flat_registers flat_mean
    set shown_means [lmap value [list $mean $flat_mean] { join [lmap time [split $value ,] { format %.2f $time }] , }]
    puts "$corner $clock reference: $pin, mean [lindex $shown_means 0] ps over $registers registers on the views,\
      [lindex $shown_means 1] ps over $flat_registers flat"
    if {$pin ne $flat_pin || $registers != $flat_registers} {
      done FAIL "the sessions at $corner count $clock from $pin ($registers registers) on the views and $flat_pin ($flat_registers) flat"
    }
  }
}

set differences {}
set compared 0
set untimed 0
set one_sided {}
foreach corner $::env(CORNERS) {
  set models [read_rows $out/slack_models_$corner.tsv "tile pins"]
  set flat [read_rows $out/slack_flat_$corner.tsv "tile pins"]
  # a view pin without an arc (the supply pins) may be missing from the netlist
  set unmatched {}
  foreach pin [lsort -unique [concat [dict keys $models] [dict keys $flat]]] {
    if {![dict exists $models $pin]} {
      lappend unmatched $pin
    } elseif {![dict exists $flat $pin] && [lindex [dict get $models $pin] 0] eq "1"} {
      lappend unmatched $pin
    }
  }
  if {[llength $unmatched]} {
    done FAIL "[llength $unmatched] tile pins are in only one of the tables at $corner, first [lrange $unmatched 0 2]"
  }
  dict for {pin row} $models {
    lassign $row arc top_setup top_hold other
    if {$arc ne "1"} continue
    if {![dict exists $flat $pin]} continue
    lassign [dict get $flat $pin] - flat_setup flat_hold
    foreach check {setup hold} top [list $top_setup $top_hold] whole [list $flat_setup $flat_hold] {
      if {$top eq "-" && $whole eq "-"} {
        incr untimed
      } elseif {$top eq "-" || $whole eq "-"} {
        lappend one_sided [list $corner $check $pin $top $whole $other]
      } else {
        incr compared
        lappend differences [list [expr {abs($top - $whole)}] $corner $check $pin $top $whole $other]
      }
    }
  }
}
if {!$compared} { done FAIL "no boundary slack was compared" }

set differences [lsort -real -decreasing -index 0 $differences]
set over 0
foreach row $differences {
  if {[lindex $row 0] > $limit} { incr over }
}
puts [format "%-6s %-5s %-28s %9s %9s %10s  %s" corner check pin top flat difference "other end"]
foreach row [lrange $differences 0 [expr {$shown - 1}]] {
  lassign $row difference corner check pin top whole other
  puts [format "%-6s %-5s %-28s %9.1f %9.1f %10.1f  %s" $corner $check $pin $top $whole $difference $other]
}
foreach row [lrange $one_sided 0 [expr {$shown - 1}]] {
  lassign $row corner check pin top whole other
  puts [format "%-6s %-5s %-28s %9s %9s %10s  %s" $corner $check $pin $top $whole "timed once" $other]
}
puts "$compared slacks compared at [join $::env(CORNERS) { and }], $untimed untimed on both sides, [llength $one_sided] timed on one side only"

set worst [lindex $differences 0]
set summary [format "worst %.1f ps (%s %s %s), limit %.0f ps" [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] $limit]
if {$over || [llength $one_sided]} {
  done FAIL "$over boundary slacks differ by more than $limit ps and [llength $one_sided] are timed on one side only, $summary"
}
done PASS "$compared boundary slacks agree, $summary"
