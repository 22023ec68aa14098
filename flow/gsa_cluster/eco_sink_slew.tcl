# Clock sink slew on the third ECO round's routed wires, a routing ECO without repairs.
#
# The second round splits the leaves with a register clock pin over CLOCK_SINK_SLEW at SS,
# but it judges the result on placement estimates of the changed nets, and it keeps a
# macro's clock pin on the driver together with the registers that launch into it. On
# cluster-rebuild-4 one leaf copy of column 14 was left driving an SRAM's clock pin and
# one address register: on the routed wires that register's clock read 71.3 ps of slew
# at SS and 61.9 ps at TT, over sign-off's 60 ps at TT. Here each register clock pin over
# CLOCK_SINK_SLEW at SS on the extracted wires moves, with the other registers of its net
# that are over the limit, to a copy of the net's driver placed at their centre. The
# changed nets are then routed again under the rules of the rerouting ECO (eco_route.tcl):
# nets whose M2 wires or V1 and V2 vias lie over the new cells, the other signal nets of
# the moved registers, and with ECO_REROUTE_GRID_CONTACTS the nets with a pin contact on
# a global-route grid line. Timing is not repaired here: the fourth round extracts this
# result, reports the worst register clock slew on it and swaps threshold flavours for setup
# and hold. With no pin over the limit the input is written unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
source [file dirname [info script]]/eco_split.tcl

# worst slacks over both corners, which OpenSTA gives in seconds
proc slew_report {label} {
  puts [format "eco sink slew %s: setup %.2f ps, hold %.2f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# register clock pins over the limit, grouped by net
proc slew_over {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(CLOCK_SINK_SLEW)} continue
    dict lappend found [get_full_name [get_nets -of_objects $pin]] [list $pin $slew]
  }
  return $found
}

slew_report "on the routed wires"
set over [slew_over]
if {![dict size $over]} {
  puts "eco sink slew: no register clock pin over $::env(CLOCK_SINK_SLEW) ps at SS, nothing changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slew.odb
  return
}

remove_fillers
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

set routing [dict create]
set copies {}
set moved {}
dict for {name sinks} $over {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
    error "eco sink slew: $name is not driven by one buffer"
  }
  set pins [lmap sink $sinks { lindex $sink 0 }]
  set places [lmap pin $pins { eco_pin_centre $pin }]
  set every {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    lappend every $i
  }
  eco_move_to_copy $cell $pins $places $every ${name}_slew_cell ${name}_slew
  lappend copies [$block findInst ${name}_slew_cell]
  foreach sink $sinks {
    lappend moved [sta::sta_to_db_inst [get_cells -of_objects [lindex $sink 0]]]
    puts [format "eco sink slew: %s at %.1f ps moved from %s to %s" \
      [get_full_name [lindex $sink 0]] [lindex $sink 1] $name ${name}_slew_cell]
  }
  foreach changed [list $name [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]] ${name}_slew] {
    dict set routing $changed 1
  }
}

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $copies || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets with M2 wires or V1 and V2 vias over a new cell, with 50 nm around it
set margin 50
set areas [lmap inst $copies {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set covering 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routing [$net getName]]} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$item getTechLayer] getName] ne "M2"} {
        continue
      }
      foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$item xMin] < $ax1 && [$item xMax] > $ax0 && [$item yMin] < $ay1 && [$item yMax] > $ay0} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    dict set routing [$net getName] 1
    incr covering
  }
}

# the other signal nets of the moved registers and of the new cells
set beside 0
foreach inst [concat $moved $copies] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[dict exists $routing [$net getName]]} continue
    dict set routing [$net getName] 1
    incr beside
  }
}
puts "eco sink slew: $covering nets over the new cells, $beside more nets on the moved registers"

if {[info exists ::env(ECO_REROUTE_GRID_CONTACTS)]} {
  source $::env(PROJECT_ROOT)/flow/lib/grid_contacts.tcl
  set contacts [grid_contact_nets $block $routing]
  foreach name $contacts {
    dict set routing $name 1
  }
  puts "eco sink slew: [llength $contacts] more nets with a pin contact on a global-route grid line"
}

foreach name [dict keys $routing] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco sink slew: [dict size $routing] nets to route again"

global_route -end_incremental

# the clock nets' non-default rules are taken off for the route and put back after it, as
# in the rerouting ECO
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_slew.odb
