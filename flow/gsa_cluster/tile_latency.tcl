# A tile view written after the tile's clock tree counts its own clock latency in every
# arc, and states it as min_clock_tree_path. Until the top's tree is built, the tile
# clock pins are timed that much early, so that the tile's registers see the ideal
# clock edge like the top's own. A view written before the tile's tree gives 0 there,
# and its max_clock_tree_path is the unbuffered clock net's delay, which is not used.
set handle [open $::env(TILE_LIB_SLOW)]
set text [read $handle]
close $handle
set latency 0.0
set start [string first min_clock_tree_path $text]
if {$start >= 0 && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} [string range $text $start end] -> value]} {
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set latency [expr {$value * $scale}]
}
puts "tile clock latency $latency ps, from [file tail $::env(TILE_LIB_SLOW)]"

if {$latency > 0} {
  set tiles [get_cells -filter "ref_name == gsa_tile" *]
  set_clock_latency -clock [get_clocks clk] -$latency \
    [get_pins -of_objects $tiles -filter "lib_pin_name == clk"]
}
