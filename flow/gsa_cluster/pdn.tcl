add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set die [[ord::get_db_block] getDieArea]
set middle_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set middle_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# The bump grids are centred on the die, VDD pads on a 50 um grid and VSS
# pads 25 um off in both directions. M9 straps stand 5 um either side of each
# pad's centre line, so that every pad lies over two straps of its own net.
set top_width 1.6
set top_pitch 10.0
proc first_offset {centre start width pitch} {
  set first [expr {$centre - 5.0 - floor(($centre - 5.0 - $start - $width / 2) / $pitch) * $pitch}]
  return [expr {$first - $start}]
}
set m9_offset [first_offset $middle_x $core_x0 $top_width $top_pitch]
set m8_offset [first_offset $middle_y $core_y0 $top_width $top_pitch]

# rails, straps to M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$top_pitch / 2 - $top_width}] \
  -pitch $top_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 take explicit cut pitches, because pdngen's default arrays
# break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: seven strap pairs on M5 across the M4 supply stripes, clear of both
# edges, tied to M6 above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -grid_over_boundary \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.8
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles: the M6 straps land on the tile's own M5 straps
define_pdn_grid -name tile -voltage_domains CORE -macro -cells gsa_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M6}
