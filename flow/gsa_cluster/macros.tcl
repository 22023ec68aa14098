set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Macro origins stay on a 0.432 um grid in x and 2.16 um in y, common
# multiples of the site, the row and the M4 and M5 track pitches, so that
# every tile and SRAM pin lies on a routing track of the top.
set grid_x 0.432
set grid_y 2.16
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc fix {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gsa_tile"} continue
  set name [$inst getName]
  if {![regexp {u_tile\\?\[(\d+)\\?\]$} $name -> index]
      && ![regexp {\\?\[(\d+)\\?\]\.u_tile$} $name -> index]} {
    error "tile $name has no index"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 16} { error "[dict size $tiles] tiles found, 16 expected" }

# one row in R0, west to east
lassign [master_size gsa_tile] tile_width tile_height
set pitch [snap_up [expr {$tile_width + $::env(TILE_CHANNEL)}] $grid_x]
set tile_x0 $::env(TILE_X0)
set tile_y $core_y0
set row_end [expr {$tile_x0 + 15 * $pitch + $tile_width}]
if {$row_end > $core_x1} { error "the tile row ends at $row_end, beyond the core at $core_x1" }
for {set index 0} {$index < 16} {incr index} {
  fix [dict get $tiles $index] [expr {$tile_x0 + $index * $pitch}] $tile_y R0
}

# Each SRAM belongs to the tile whose coupling line its read data drives,
# and its half of the line decides its side: the low half stands west,
# mirrored, so that both pin edges face the column channel.
lassign [master_size fakeram_256x64] sram_width sram_height
set sram_y [snap_up [expr {$tile_y + $tile_height + $::env(SRAM_GAP)}] $grid_y]
if {$sram_y + $sram_height > $core_y1} { error "the SRAMs end above the core" }
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set net [[$inst findITerm {rd_out[0]}] getNet]
  set owner ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "gsa_tile"} continue
      set owner [$iterm getInst]
      set bit [regsub {.*\[(\d+)\]$} [[$iterm getMTerm] getName] {\1}]
    }
  }
  if {$owner eq ""} { error "SRAM [$inst getName] drives no tile's coupling line" }
  set index [lindex [dict keys [dict filter $tiles value $owner]] 0]
  set tile_x [expr {$tile_x0 + $index * $pitch}]
  if {$bit < 64} {
    fix $inst $tile_x $sram_y MY
  } else {
    fix $inst [snap_down [expr {$tile_x + $tile_width - $sram_width}] 0.054] $sram_y R0
  }
  incr placed
}
if {$placed != 32} { error "$placed SRAMs placed, 32 expected" }
