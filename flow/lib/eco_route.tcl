source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_3_fillcell.odb"}]
read_db $::env(RESULTS_DIR)/$input
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set block [ord::get_db_block]

# Placement estimates come first, so that the resizer estimates each net that it changes.
# Without them a changed net loses its parasitics and times as bare pins.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
}

# The SDC saved with the database keeps the reference register of the port budgets that
# was chosen when the tree was built, and on the routed tile that register is 3.6 ps
# later than the mean at SS. The constraints are read again after the parasitics, as
# sign-off reads them.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(BLOCK_SDC)] ? $::env(BLOCK_SDC) : $::env(CLUSTER_SDC)}]
report_worst_slack -max
report_worst_slack -min

# Each net's pins with their cells' masters and places. A net whose entry changes in the
# repair is routed again, which covers moved, resized, new and removed cells, clones and
# swapped pins alike.
proc net_pins {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set routed [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source_env_var_if_exists FASTROUTE_TCL
global_route -start_incremental

# edits of the level's own, such as clock changes
if {[info exists ::env(ECO_EDIT_TCL)]} {
  source $::env(ECO_EDIT_TCL)
}

# slew, with room for the wires of new buffers
repair_design -slew_margin 20

# setup at SS
set setup_margin 5
# Removing a buffer inside the incremental global route merges the global routes of the two
# nets that it joined, and on the top's third round that merge stopped the repair with
# GRT-0703 (no segment at the removed buffer's pin, cluster-eco-7). With ECO_KEEP_BUFFERS
# set, the setup repair removes no buffer; the same round then met setup by six threshold
# swaps.
set setup_options {}
if {[info exists ::env(ECO_KEEP_BUFFERS)]} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 1000 {*}$setup_options

# Halo input hold at FF. The resizer's hold repair left these at -10 ps after 400 rounds,
# so each register short of the margin gets a buffer at its D pin, which is then made
# slower until its hold is met or its setup at SS would fall under the margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set halo_in [get_ports -quiet {halo_west_in* halo_east_in*}]
set short {}
if {[llength $halo_in]} {
  foreach path [find_timing_paths -path_delay min -corner fast -from $halo_in -slack_max $hold_margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [get_full_name [get_property $path endpoint]]
  }
}
proc endpoint_slack {name side corner} {
  get_property [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_pins $name]] 0] slack
}
foreach name $short {
  set buffer [get_cells [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
    -load_pins [get_pins $name] -buffer_name halo_hold -net_name halo_hold]]]
  foreach cell {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
    if {[endpoint_slack $name min fast] >= $hold_margin} break
    set previous [get_property $buffer ref_name]
    replace_cell $buffer [lindex [get_lib_cells $cell] 0]
    if {[endpoint_slack $name max slow] < $setup_margin} {
      replace_cell $buffer [lindex [get_lib_cells $previous] 0]
      break
    }
  }
}
puts "eco: [llength $short] halo inputs with a delay cell"

# hold at the other endpoints
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_iterations 1000

# A net that the hold repair tries and puts back keeps a placement estimate in place of its
# extracted wires, and a hold fix that counts on that load is gone once the net keeps its
# routed wires. With ECO_HOLD_ROUNDS set, every net whose pins the repair left as they were
# takes its extracted parasitics back and the others keep their estimates, in one SPEF for
# each corner, since reading a SPEF drops the parasitics of every net that it lacks. Hold is
# then repaired again.
if {[info exists ::env(ECO_HOLD_ROUNDS)]} {
  # A net named as a cell loses its nodes when a SPEF is read (STA-1652), and the clock
  # edit and the repair name their buffers and nets alike, so such cells are renamed first.
  # Their nets then count as changed and keep their estimates.
  source $::env(BLOCK_FLOW)/cell_names.tcl
  rename_cells_as_nets "eco hold"
  set merge [file join [file dirname [file normalize [info script]]] spef_merge.py]
  set kept_names $::env(RESULTS_DIR)/5_4_eco_kept.txt
  for {set round 0} {1} {incr round} {
    set names {}
    dict for {name pins} [net_pins $block] {
      if {[dict exists $routed $name] && [dict get $routed $name] eq $pins
          && [[$block findNet $name] getWire] ne "NULL"} {
        lappend names $name
      }
    }
    set file [open $kept_names w]
    puts $file [join $names \n]
    close $file
    estimate_parasitics -placement -spef_file $::env(RESULTS_DIR)/5_4_eco_estimate.spef
    foreach corner $::env(CORNERS) {
      set counts [exec python3 $merge $::env(RESULTS_DIR)/5_4_eco_routed.spef $kept_names \
        $::env(RESULTS_DIR)/5_4_eco_estimate_$corner.spef $::env(RESULTS_DIR)/5_4_eco_merged_$corner.spef]
      if {![regexp {^extracted (\d+) estimated (\d+) missing (\d+)$} $counts -> extracted estimated missing]} {
        error "eco hold: unparsed merge count: $counts"
      }
      # a net routed before the repair must be in the extraction
      if {$missing > [llength $names] / 200} {
        error "eco hold: $missing of [llength $names] unchanged nets have no extracted parasitics"
      }
      read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_merged_$corner.spef
    }
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "eco hold: round %d, %d nets extracted, %d estimated, worst hold %.2f ps" \
      $round $extracted $estimated $worst]
    if {$worst >= $hold_margin - 0.5 || $round >= $::env(ECO_HOLD_ROUNDS)} break
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_iterations 1000
  }
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Only new and resized cells are legalized: the rest stay locked where they were routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets with changed pins
set routing [dict create]
dict for {name pins} [net_pins $block] {
  if {![dict exists $routed $name] || [dict get $routed $name] ne $pins} {
    dict set routing $name 1
  }
}

# Untouched nets with M2 wires or V1 and V2 vias over a new or resized cell are routed
# again too. With wires in the database, the router's first three passes keep every net
# that has them as it is, and the new pins then meet those wires as spacing markers.
# Cells count with 50 nm around them, in bins of 2 um.
set margin 50
set bin 2000
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} continue
  set box [$inst getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
    for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
      lappend cells_in_bin($i,$j) $area
    }
  }
}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set covering 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routing [$net getName]]} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set over 0
  while {!$over && [$paths getNextPath $path]} {
    while {!$over && [$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$item getTechLayer] getName] ne "M2"} {
        continue
      }
      set x0 [$item xMin]
      set y0 [$item yMin]
      set x1 [$item xMax]
      set y1 [$item yMax]
      for {set i [expr {$x0 / $bin}]} {!$over && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$over && $j <= $y1 / $bin} {incr j} {
          if {![info exists cells_in_bin($i,$j)]} continue
          foreach area $cells_in_bin($i,$j) {
            lassign $area ax0 ay0 ax1 ay1
            if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
              set over 1
              break
            }
          }
        }
      }
    }
  }
  if {$over} {
    dict set routing [$net getName] 1
    incr covering
  }
}

# Every other signal net on a cell with a net to route again is routed again too. At the
# top the router stopped with no access point to a flop's scan input (DRT-1231), whose own
# net kept its wires while the flop's clock and scan enable nets were routed again.
if {[info exists ::env(ECO_REROUTE_CELL_NETS)]} {
  set beside 0
  foreach name [dict keys $routing] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      foreach other [$inst getITerms] {
        set neighbour [$other getNet]
        if {$neighbour eq "NULL" || [$neighbour isSpecial] || [$neighbour getSigType] in {CLOCK POWER GROUND}} continue
        if {[dict exists $routing [$neighbour getName]]} continue
        dict set routing [$neighbour getName] 1
        incr beside
      }
    }
  }
  puts "eco: $beside more nets on the same cells"
}

# A net that keeps its wires is routed again too where one of its M2 wires or V1 or V2 vias
# meets an M2 shape of one of its pins in a strip that holds a line of the global-route
# grid. The detailed router's workers have their edges on those lines, and a worker that
# holds such a contact but none of the pin's access points stops with DRT-1231. In both
# stopped rounds of cluster-eco-10 the kept wire of the failing pin met its M2 shape exactly
# on such a line, an edge of the third pass's workers, with every access point of the pin
# on the other side (drt-access-1). With this rule every round of that top routed clean
# (cluster-rebuild-2).
if {[info exists ::env(ECO_REROUTE_GRID_CONTACTS)]} {
  source [file join [file dirname [file normalize [info script]]] grid_contacts.tcl]
  set contacts [grid_contact_nets $block $routing]
  foreach name $contacts {
    dict set routing $name 1
  }
  puts "eco: [llength $contacts] more nets with a pin contact on a global-route grid line"
}

foreach name [dict keys $routing] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $routing] nets to route again, $covering of them only for lying over changed cells"

global_route -end_incremental

# The router reads the clock nets' wires back with their non-default rule on every via,
# also on the pin vias that it had tapered to the default rule, and then marks those
# against the M1 and M2 rails in passes that cannot move them. The rules are taken off
# for the route and put back after it.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
