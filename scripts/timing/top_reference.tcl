# Sourced by the boundary comparison's copy of the top's constraints, right after the
# sign-off procedures: port budgets then count from one register of the top's own in both
# sessions of a corner.
#
# Sign-off's at_mean_arrival takes the register nearest the mean clock arrival of every
# register that it sees. Flat, that mean covers the tiles' registers too (485.1 ps over
# 49,165 registers at SS, hierarchy-3); on the views it covers the top's registers and
# the tiles' clock pins (458.4 ps over 4,989), so the two sessions counted the port
# budgets from different registers, and the paths from the top's ports into tile 0's
# scan inputs differed by 32 ps for that alone. Here the mean and the choice are taken
# over the registers outside the tiles, which are the same cells with the same clock
# wires in both sessions. The rank is sign-off's: the largest distance from the mean over
# the corners, ties broken by name.
proc at_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own [dict create]
  dict for {pin corners} $pins {
    if {![string match {u_tile\[*} [sta::get_full_name $pin]]} { dict set own $pin $corners }
  }
  if {![dict size $own]} { error "top reference: $name reaches no register outside the tiles" }
  set sums [dict create]
  dict for {pin corners} $own {
    dict for {corner time} $corners { dict lappend sums $corner $time }
  }
  set own_means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $own_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "top reference: $name reaches every register outside the tiles inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::top_reference($name) [list $label [dict size $own] \
    [dict map {corner time} $own_means { sta::time_sta_ui $time }] [sta::time_sta_ui $off]]
  return [list -clock $name -reference_pin $pin]
}
