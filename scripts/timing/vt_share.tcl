source [file dirname [info script]]/common.tcl

set limit 28.0
set files $::env(VT_FILES)
if {![llength $files]} { done FAIL "no netlist or database given" }

# cells of each module, from Verilog netlists and databases alike
set modules {}
set used {}
foreach file $files {
  if {![file readable $file]} { done FAIL "cannot read $file" }
  if {[file extension $file] eq ".odb"} {
    if {[info commands odb::dbDatabase_create] eq ""} { done FAIL "$file needs openroad" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    set module [$block getName]
    set counts {}
    foreach inst [$block getInsts] {
      dict incr counts [[$inst getMaster] getName]
    }
    dict set modules $module $counts
    continue
  }
  set handle [open $file]
  set module ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+([\w$]+)} $line -> name]} {
      set module $name
      dict set modules $module {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> cell]} {
      if {$cell in {module input output inout wire reg assign supply0 supply1 tri}} continue
      dict update modules $module counts { dict incr counts $cell }
    }
  }
  close $handle
}
dict for {module counts} $modules {
  foreach cell [dict keys $counts] {
    if {[dict exists $modules $cell]} { lappend used $cell }
  }
}
set tops [lmap module [dict keys $modules] { if {$module in $used} continue; set module }]
if {[llength $tops] != 1} { done FAIL "expected one top module, found [llength $tops]: $tops" }
set top [lindex $tops 0]

proc flatten {module copies} {
  global modules totals
  dict for {cell count} [dict get $modules $module] {
    if {[dict exists $modules $cell]} {
      flatten $cell [expr {$copies * $count}]
    } else {
      dict incr totals $cell [expr {$copies * $count}]
    }
  }
}
set totals {}
flatten $top 1

# Vt flavour by name suffix; fill, decap and tap cells are no logic and are left out
set flavours {L 0 R 0 SL 0}
set physical 0
set other {}
dict for {cell count} $totals {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    incr physical $count
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} {
    dict incr flavours $flavour $count
  } else {
    dict incr other $cell $count
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} { done FAIL "no standard cells found under $top" }

puts [format "%-8s %9s %7s" flavour cells share]
foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "%-8s %9d %6.2f%%" $name [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts [format "%-8s %9d" total $cells]
puts "left out: $physical fill, decap and tap cells"
dict for {cell count} $other { puts "left out: $count x $cell" }

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $limit} {
  done FAIL [format "SLVT %.2f%% of %d cells in %s, limit %.0f%%" $share $cells $top $limit]
}
done PASS [format "SLVT %.2f%% of %d cells in %s, limit %.0f%%" $share $cells $top $limit]
