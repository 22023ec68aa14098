source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
load_flat $corner $::env(TILE_NETLIST) $::env(CLUSTER_NETLIST) $::env(TILE_SPEF) $::env(CLUSTER_SPEF) $out
read_constraints $::env(CLUSTER_SDC)

# whole design
set summary {}
foreach {check delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
  puts [format "%-5s %s WNS %9.1f ps  TNS %12.1f ps" $check $corner $worst $total]
  dict set summary $check $worst
}

# tile pins by direction, the clock left out
set tile_inputs {}
set tile_outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gsa_tile" *]] {
  if {[$pin port_name] eq "clk"} continue
  if {[sta::pin_direction $pin] eq "input"} { lappend tile_inputs $pin } else { lappend tile_outputs $pin }
}

# registers of the tiles and of the top
set tile_registers {}
set top_registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_tile\[*} [get_full_name $cell]]} { lappend tile_registers $cell } else { lappend top_registers $cell }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]

# Boundary paths by kind. Halo paths go from tile to tile, the column's registers feed
# the tiles, and readout and status return to the top. A halo net joins two tile pins
# with no cell between them, and OpenSTA advances one -through a wire, so tile to
# tile paths are found from the tiles' registers instead.
set report $out/flat_$corner.rpt
set handle [open $report w]
puts $handle "flat timing of gsa_cluster at $corner, mode func"
close $handle
set kinds [list \
  "tile to tile" [list -from $tile_registers -through $tile_inputs] \
  "top to tile" [list -from $top_starts -through $tile_inputs] \
  "tile to top" [list -from $tile_registers -through $tile_outputs -to $top_ends]]
puts [format "%-12s %-5s %9s  %s" kind check slack "startpoint -> endpoint"]
foreach {kind filter} $kinds {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$filter -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts [format "%-12s %-5s %9s" $kind $check none]
      continue
    }
    foreach end $ends {
      puts [format "%-12s %-5s %9.1f  %s -> %s" $kind $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    set handle [open $report a]
    puts $handle "\n$kind, $check"
    close $handle
    sta::redirect_file_append_begin $report
    sta::report_path_end [lindex $ends 0]
    sta::redirect_file_end
  }
}
puts "paths: $report"

set failed {}
dict for {check worst} $summary {
  if {$worst < 0} { lappend failed [format "%s WNS %.1f ps" $check $worst] }
}
if {[llength $failed]} { done FAIL "flat timing at $corner: [join $failed {, }]" }
done PASS [format "flat timing at %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [dict get $summary setup] [dict get $summary hold]]
