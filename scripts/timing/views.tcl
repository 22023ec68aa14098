source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set form $::env(FORM)
set out $::env(OUT)
set period 1000.0
file mkdir $out

# port groups of the report
proc port_group {port} {
  foreach {group pattern} {
    clock clk
    halo_in halo_*_in* halo_out halo_*_out* cpl_line cpl_line* readout spin_out*
    readout stat_* scan_in scan_in* scan_out scan_out* column *
  } {
    if {[string match $pattern $port]} { return $group }
  }
}

# comparison of the two tables
if {$form eq "compare"} {
  set limit 30.0
  set netlist [read_rows $out/netlist_$corner.tsv ports]
  set view [read_rows $out/view_$corner.tsv ports]
  # a port without figures may be missing on the other side
  set one_sided {}
  foreach {table other} [list $netlist $view $view $netlist] {
    dict for {port row} $table {
      if {![dict exists $other $port] && [llength [lsearch -all -not [lrange $row 1 end] -]]} { lappend one_sided "$port (no port)" }
    }
  }
  set worst {}
  set compared 0
  set over 0
  dict for {port row} $netlist {
    if {![dict exists $view $port]} continue
    set group [lindex $row 0]
    set kinds [expr {$group in {halo_out readout scan_out} ? {min max slew} : {hold setup}}]
    set index 1
    foreach kind $kinds {
      foreach rf {rise fall} {
        set flat [lindex $row $index]
        set model [lindex [dict get $view $port] $index]
        incr index
        if {$flat eq "-" && $model eq "-"} continue
        if {$flat eq "-" || $model eq "-"} {
          lappend one_sided "$port $kind $rf"
          continue
        }
        set difference [expr {$model - $flat}]
        if {$kind ne "slew"} {
          incr compared
          if {abs($difference) > $limit} { incr over }
        }
        set key [list $group $kind]
        if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
          dict set worst $key [list $difference "$port $rf" $flat $model]
        }
      }
    }
  }
  if {!$compared} { done FAIL "no port was compared at $corner" }

  puts [format "%-9s %-6s %-27s %9s %9s %10s" group figure "worst port" netlist view difference]
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] difference port flat model
    puts [format "%-9s %-6s %-27s %9.1f %9.1f %10.1f" {*}$key $port $flat $model $difference]
  }
  puts "$compared figures compared at $corner, [llength $one_sided] on one side only"
  foreach entry [lrange $one_sided 0 9] { puts "  one side only: $entry" }

  set largest 0.0
  dict for {key row} $worst {
    if {[lindex $key 1] ne "slew" && abs([lindex $row 0]) > abs($largest)} {
      set largest [lindex $row 0]
      set where "[lindex $row 1] [lindex $key 1]"
    }
  }
  set summary [format "worst %+.1f ps (%s %s), limit %.0f ps" $largest $corner $where $limit]
  if {$over || [llength $one_sided]} {
    done FAIL "$over figures differ by more than $limit ps and [llength $one_sided] are timed on one side only, $summary"
  }
  done PASS "view agrees with the netlist, $summary"
}

read_corner_liberty $corner $out
if {$form eq "view"} {
  read_liberty $::env(TILE_VIEW)
  set cell [lindex [get_lib_cells */gsa_tile] 0]
  if {$cell eq ""} { done FAIL "$::env(TILE_VIEW) has no cell gsa_tile" }

  # The view is timed as the only instance of a wrapper whose ports have the
  # tile's names, so that both forms share the constraints below. The view lists
  # the supply pins as plain inputs, and the wrapper leaves them open.
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd] || [$port name] in {VDD VSS}} continue
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper $out/gsa_tile_wrapper_$corner.v
  set handle [open $wrapper w]
  puts $handle "module gsa_tile_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  gsa_tile u_tile (\n[join $connections ,\n]\n  );\nendmodule"
  close $handle
  read_verilog $wrapper
  if {![link_design gsa_tile_wrapper]} { done FAIL "the view wrapper does not link" }
} else {
  read_verilog $::env(TILE_NETLIST)
  if {![link_design gsa_tile]} { done FAIL "gsa_tile does not link" }
}

# Boundary conditions: the slew at each input and the load on each output that nine tiles in
# ten stay within in the placed top, beyond the medians at which the view is written. A halo
# input sees the slew of a halo output of the tile's own netlist, and test_mode that of
# scan_en, because the placed top left test_mode unbuffered.
set conditions [dict get {
  SS {
    clk 22 cpl_line* 15 halo_*_in* 47 cpl_* 60 rst_n 48 cfg_* 140 scan_in* 90 scan_en 193 test_mode 193
    halo_*_out* 2.5 spin_out* 7.0 stat_* 12.5 scan_out* 12.3
  }
  FF {
    clk 13 cpl_line* 15 halo_*_in* 25 cpl_* 29 rst_n 24 cfg_* 75 scan_in* 53 scan_en 116 test_mode 116
    halo_*_out* 2.6 spin_out* 7.1 stat_* 12.6 scan_out* 12.4
  }
} $corner]

proc condition {port} {
  foreach {pattern value} $::conditions {
    if {[string match $pattern $port]} { return $value }
  }
  done FAIL "no boundary condition for port $port"
}

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

# on-chip variation, as the top's constraints set it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every input arrives at the ideal clock edge and every output is required there, so
# an input's slack gives its setup and hold requirement at the clock pin, and an
# output's slack its clock-to-output delay.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group [port_group $name]
  if {$group eq "clock"} {
    set_input_transition [condition $name] $port
  } elseif {[get_property $port direction] eq "input"} {
    set_input_transition [condition $name] $port
    set_input_delay 0 -clock clk $port
  } else {
    set_load [condition $name] $port
    set_output_delay 0 -clock clk $port
  }
}

# The SPEF is read after the loads are set, because OpenSTA keeps a net's reduced
# parasitics when its load changes later.
if {$form eq "netlist"} {
  read_parasitics $::env(TILE_SPEF)
  set missing [unannotated_drivers $out]
  if {[llength $missing]} {
    done FAIL "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
  }
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return - }
  return [format %.2f $value]
}

set table [open $out/${form}_$corner.tsv.new w]
puts $table "port\tgroup\tearly rise\tearly fall\tlate rise\tlate fall\tslew rise\tslew fall"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set group [port_group $name]
  if {$group eq "clock"} continue

  # an unconnected port reads as slack 0, so it is written untimed
  set input [expr {[get_property $port direction] eq "input"}]
  set term [[[sta::top_instance] find_pin $name] term]
  set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  if {$net eq "NULL" || [llength [expr {$input ? [sta::net_load_pins $net] : [sta::net_driver_pins $net]}]] == 0} {
    puts $table [join [concat $name $group [lrepeat 6 -]] \t]
    continue
  }

  # inputs: hold and setup requirement, outputs: minimum and maximum clock-to-output delay
  set figures {}
  foreach rf {rise fall} {
    set hold [figure [get_property $port slack_min_$rf]]
    lappend figures [expr {$hold eq "-" || !$input ? $hold : [figure [expr {-$hold}]]}]
  }
  foreach rf {rise fall} {
    set setup [figure [get_property $port slack_max_$rf]]
    lappend figures [expr {$setup eq "-" ? "-" : [figure [expr {$period - $setup}]]}]
  }
  foreach rf {rise fall} {
    lappend figures [expr {$input ? "-" : [figure [get_property $port slew_max_$rf]]}]
  }
  puts $table [join [concat $name $group $figures] \t]
  incr count
}
close $table
file rename -force $out/${form}_$corner.tsv.new $out/${form}_$corner.tsv
done PASS "$count ports written to $out/${form}_$corner.tsv"
