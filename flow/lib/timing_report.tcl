source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DATABASE)

# After the tree the port budgets count from the registers' mean arrival, and a routed
# database is extracted rather than estimated.
set built [expr {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne "placement"}]
if {[info exists ::env(REPORT_CLOCK_TREE)]} {
  set ::clock_tree_built 1
  set built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  if {$built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set report $::env(REPORT)
file mkdir [file dirname $report]

# cells by kind and threshold voltage
set kinds {flop SDF* flop DFF* gate ICG* tap TAPCELL* tie TIE* buffer BUF* delay HB* inverter INV* fill FILL* fill DECAP* logic *}
set count {}
set area {}
set flavour {}
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {kind pattern} $kinds {
    if {[string match $pattern $name]} break
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr count $kind
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $size : $size}]
  if {$kind eq "fill"} continue
  incr cells
  set cell_area [expr {$cell_area + $size}]
  if {$kind ne "tap" && [regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
    dict incr flavour $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set out [open $report w]
puts $out [format "%-10s %8s %10s" kind cells um2]
foreach kind [lsort [dict keys $count]] {
  puts $out [format "%-10s %8d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts $out [format "%-10s %8d %10.1f" total $cells $cell_area]
puts $out [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100 * $cell_area / $core_area}]]
set logic_cells [tcl::mathop::+ {*}[dict values $flavour]]
dict for {vt number} $flavour {
  puts $out [format "Vt %-3s %6d cells, %.1f%%" $vt $number [expr {100.0 * $number / $logic_cells}]]
}
close $out

# insertion delay and spread of the registers' clock arrivals
if {$built} {
  set arrivals [dict get [::clock_arrival::latencies] clk]
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} $arrivals {
      lappend values [expr {1e12 * [dict get $corners $corner]}]
    }
    set values [lsort -real $values]
    set out [open $report a]
    puts $out [format "clock %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" $corner \
      [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    close $out
  }
}

# slack at the slow corner for setup, at both for hold
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# each corner on its own
set out [open $report a]
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts $out [format "%s %s: wns %.1f tns %.1f, %d failing endpoints" $kind $corner $worst $total [llength $paths]]
  }
}
close $out
foreach {group from to} [list \
  registers [all_registers] [all_registers] \
  inputs [all_inputs] [all_registers] \
  outputs [all_registers] [all_outputs]] {
  set out [open $report a]
  puts $out "\nworst path, $group"
  close $out
  report_checks -path_delay max -corner slow -from $from -to $to -group_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
