# usage: tclsh tile_estimate.tcl PORTS_JSON OUT_DIR ?WIDTH HEIGHT?

package require json

lassign $argv ports_json out_dir width height
if {$width eq ""} { set width 60.048 }
if {$height eq ""} { set height 105.03 }
file mkdir $out_dir

set handle [open $ports_json]
set netlist [json::json2dict [read $handle]]
close $handle
set ports [dict get $netlist modules gsa_tile ports]

# bit names and directions
set bits {}
dict for {name port} $ports {
  set width_bits [llength [dict get $port bits]]
  set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
  set direction [dict get $port direction]
  if {$width_bits == 1 && ![dict exists $port offset]} {
    dict set bits $name $direction
  } else {
    for {set i 0} {$i < $width_bits} {incr i} {
      dict set bits "$name\[[expr {$offset + $i}]\]" $direction
    }
  }
}

proc bit_index {bit} {
  if {[regexp {\[(\d+)\]$} $bit -> index]} { return $index }
  return 0
}

proc base_name {bit} {
  regsub {\[\d+\]$} $bit {} base
  return $base
}

# grid of the tile's tracks
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.48
set pin_width 0.024

# supply strap pairs on M5, full height, as the tile's grid draws them
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set straps {}
for {set x 1.35} {$x + 2 * $strap_width + $strap_spacing < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list VDD $x [expr {$x + $strap_width}]]
  set x_ground [expr {$x + $strap_width + $strap_spacing}]
  lappend straps [list VSS $x_ground [expr {$x_ground + $strap_width}]]
}

# halo pins, west side in bit order, east side at its partner's offset
set west_pins {}
set halo_width 0
foreach bit [dict keys $bits] {
  if {[string match halo_west_in* $bit]} { incr halo_width }
}
for {set k 0} {$k < $halo_width} {incr k} {
  lappend west_pins "halo_west_in\[$k\]" "halo_west_out\[$k\]"
}
set slots [llength $west_pins]
set tracks [expr {int(($height - 2.0) / $m4_pitch)}]
set step [expr {max(1, $tracks / max(1, $slots))}]
set first [expr {int((($height - $slots * $step * $m4_pitch) / 2.0) / $m4_pitch)}]
set pin_y {}
set index 0
foreach bit $west_pins {
  dict set pin_y $bit [expr {$m4_offset + ($first + $index * $step) * $m4_pitch}]
  incr index
}
foreach bit [dict keys $bits] {
  if {![string match halo_east* $bit]} continue
  set partner [string map {halo_east_out halo_west_in halo_east_in halo_west_out} $bit]
  if {![dict exists $pin_y $partner]} { error "$bit has no west partner $partner" }
  dict set pin_y $bit [dict get $pin_y $partner]
}
foreach bit [dict keys $bits] {
  if {[string match halo_* $bit] && ![dict exists $pin_y $bit]} { error "$bit has no place on a side edge" }
}

# North pins on free M5 tracks: the coupling line in the middle, its low half to the
# west, spin readout outside it, the clock at the middle of the edge.
set spins {}
set lines {}
set control {}
foreach bit [lsort -dictionary [dict keys $bits]] {
  if {[string match halo_* $bit] || $bit eq "clk"} continue
  switch -glob $bit {
    spin_out* { lappend spins $bit }
    cpl_line* { lappend lines $bit }
    default { lappend control $bit }
  }
}
set spins [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $spins]
set lines [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $lines]
set spin_half [expr {[llength $spins] / 2}]
set line_half [expr {[llength $lines] / 2}]
set control_half [expr {[llength $control] / 2}]
set north [concat [lrange $spins 0 [expr {$spin_half - 1}]] [lrange $lines 0 [expr {$line_half - 1}]] \
  [lrange $control 0 [expr {$control_half - 1}]] clk [lrange $control $control_half end] \
  [lrange $lines $line_half end] [lrange $spins $spin_half end]]

set free_tracks {}
set track_count [expr {int(($width - $m5_offset) / $m5_pitch)}]
for {set t 0} {$t <= $track_count} {incr t} {
  set x [expr {$m5_offset + $t * $m5_pitch}]
  if {$x < 1.0 || $x > $width - 1.0} continue
  set clear 1
  foreach strap $straps {
    lassign $strap net x0 x1
    if {$x > $x0 - 0.1 && $x < $x1 + 0.1} { set clear 0 }
  }
  if {$clear} { lappend free_tracks $x }
}
set step [expr {[llength $free_tracks] / [llength $north]}]
if {$step < 1} { error "[llength $north] north pins need more than [llength $free_tracks] M5 tracks" }
set step [expr {min($step, 3)}]
set first [expr {([llength $free_tracks] - [llength $north] * $step) / 2}]
set pin_x {}
set index 0
foreach bit $north {
  dict set pin_x $bit [lindex $free_tracks [expr {$first + $index * $step}]]
  incr index
}

# abstract LEF
proc rect {x0 y0 x1 y1} {
  return [format "RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
}

set lef [open [file join $out_dir gsa_tile.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO gsa_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN gsa_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
foreach bit [lsort -dictionary [dict keys $bits]] {
  set direction [string toupper [dict get $bits $bit]]
  puts $lef "  PIN $bit\n    DIRECTION $direction ;\n    USE [expr {$bit eq "clk" ? "CLOCK" : "SIGNAL"}] ;\n    PORT"
  if {[string match halo_west* $bit]} {
    set y [dict get $pin_y $bit]
    puts $lef "      LAYER M4 ;\n        [rect 0 [expr {$y - $pin_width / 2}] $pin_depth [expr {$y + $pin_width / 2}]]"
  } elseif {[string match halo_east* $bit]} {
    set y [dict get $pin_y $bit]
    puts $lef "      LAYER M4 ;\n        [rect [expr {$width - $pin_depth}] [expr {$y - $pin_width / 2}] $width [expr {$y + $pin_width / 2}]]"
  } else {
    set x [dict get $pin_x $bit]
    puts $lef "      LAYER M5 ;\n        [rect [expr {$x - $pin_width / 2}] [expr {$height - $pin_depth}] [expr {$x + $pin_width / 2}] $height]"
  }
  puts $lef "    END\n  END $bit"
}
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  foreach strap $straps {
    lassign $strap strap_net x0 x1
    if {$strap_net eq $net} { puts $lef "        [rect $x0 0 $x1 $height]" }
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3} {
  puts $lef "    LAYER $layer ;\n      [rect 0 0 $width $height]"
}
puts $lef "    LAYER M4 ;\n      [rect [expr {$pin_depth + 0.1}] 0 [expr {$width - $pin_depth - 0.1}] $height]"
puts $lef "    LAYER M5 ;"
set x 0.0
foreach strap $straps {
  lassign $strap net x0 x1
  puts $lef "      [rect $x 0 [expr {$x0 - 0.1}] [expr {$height - $pin_depth - 0.1}]]"
  set x [expr {$x1 + 0.1}]
}
puts $lef "      [rect $x 0 $width [expr {$height - $pin_depth - 0.1}]]"
puts $lef "  END\nEND gsa_tile\n\nEND LIBRARY"
close $lef

# Timing in ps at SS, at the tile's port budgets: an input arrives at most
# the given time after the registers' mean clock, and an output is valid the
# given time after it. The tile's clock latency comes on top of both.
set period 1000.0
set latency 250.0
set input_hold -80.0
# Scan chains link neighbouring tiles directly, so they share a period like the halo.
set arcs {
  halo_*_out  {output 350}
  halo_*_in   {input 650}
  scan_out    {output 350}
  scan_in     {input 650}
  cpl_line    {input 400}
  spin_out    {output 500}
  stat_*      {output 500}
  clk         {clock}
  *           {input 300}
}

proc arc_for {bit arcs} {
  set base [base_name $bit]
  foreach {pattern arc} $arcs {
    if {[string match $pattern $base]} { return $arc }
  }
}

proc table {name values} {
  return "        $name (delay_template) {\n          values (\"[join $values {, }]\", \"[join $values {, }]\") ;\n        }"
}

set corners {ss {SS 0.63 100 1.0} tt {TT 0.70 25 0.75} ff {FF 0.77 0 0.6}}
foreach {corner setting} $corners {
  lassign $setting process voltage temperature scale
  set lib [open [file join $out_dir gsa_tile_$corner.lib] w]
  puts $lib "library (gsa_tile_$corner) \{
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  leakage_power_unit : \"1nW\" ;
  pulling_resistance_unit : \"1kohm\" ;
  capacitive_load_unit (1, ff) ;
  nom_process : 1 ;
  nom_voltage : $voltage ;
  nom_temperature : $temperature ;
  operating_conditions ($process) {
    process : 1 ;
    voltage : $voltage ;
    temperature : $temperature ;
  }
  default_operating_conditions : $process ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  lu_table_template (delay_template) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 (\"5, 100\") ;
    index_2 (\"1, 40\") ;
  }
  lu_table_template (check_template) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 (\"5, 100\") ;
    index_2 (\"5, 100\") ;
  }"
  set buses {}
  foreach bit [dict keys $bits] {
    if {[regexp {\[} $bit]} { dict lappend buses [base_name $bit] [bit_index $bit] }
  }
  dict for {bus indices} $buses {
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    puts $lib "  type (${bus}_type) {
    base_type : array ;
    data_type : bit ;
    bit_width : [expr {$high - $low + 1}] ;
    bit_from : $high ;
    bit_to : $low ;
    downto : true ;
  }"
  }
  puts $lib "  cell (gsa_tile) \{
    area : [format %.3f [expr {$width * $height}]] ;
    interface_timing : true ;
    dont_use : true ;
    dont_touch : true ;"
  set written {}
  foreach bit [lsort -dictionary [dict keys $bits]] {
    set base [base_name $bit]
    if {$base in $written} continue
    lappend written $base
    set direction [dict get $bits $bit]
    set arc [arc_for $bit $arcs]
    set kind [lindex $arc 0]
    if {[dict exists $buses $base]} {
      puts $lib "    bus ($base) \{\n      bus_type : ${base}_type ;"
    } else {
      puts $lib "    pin ($base) \{"
    }
    puts $lib "      direction : $direction ;"
    if {$kind eq "clock"} {
      puts $lib "      clock : true ;\n      capacitance : 1.0 ;"
      set insertion [format %.1f [expr {$latency * $scale}]]
      foreach type {min_clock_tree_path max_clock_tree_path} {
        puts $lib "      timing () {
        timing_type : $type ;
        timing_sense : positive_unate ;
        cell_rise (scalar) {
          values (\"$insertion\") ;
        }
        cell_fall (scalar) {
          values (\"$insertion\") ;
        }
      }"
      }
    } elseif {$direction eq "input"} {
      set setup [expr {$period - [lindex $arc 1] - $latency}]
      set hold [expr {$latency + $input_hold}]
      puts $lib "      capacitance : 0.6 ;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        set value [format %.1f [expr {$value * $scale}]]
        puts $lib "      timing () {
        related_pin : \"clk\" ;
        timing_type : $type ;
        rise_constraint (check_template) {
          values (\"$value, $value\", \"$value, $value\") ;
        }
        fall_constraint (check_template) {
          values (\"$value, $value\", \"$value, $value\") ;
        }
      }"
      }
    } else {
      set delay [expr {($latency + [lindex $arc 1]) * $scale}]
      set loaded [format %.1f [expr {$delay + 60 * $scale}]]
      set delay [format %.1f $delay]
      puts $lib "      max_capacitance : 40 ;
      timing () {
        related_pin : \"clk\" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;"
      foreach name {cell_rise cell_fall} {
        puts $lib [table $name [list $delay $loaded]]
      }
      foreach name {rise_transition fall_transition} {
        puts $lib [table $name [list [format %.1f [expr {15 * $scale}]] [format %.1f [expr {80 * $scale}]]]]
      }
      puts $lib "      }"
    }
    puts $lib "    \}"
  }
  puts $lib "  \}\n\}"
  close $lib
}

puts "gsa_tile estimate: [format %.3f $width] x [format %.3f $height] um, [dict size $bits] pins, [llength $north] north"
