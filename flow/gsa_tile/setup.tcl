# pins
set ::north_layer M5
set ::side_layer M4
set ::pin_depth 0.192

# supply straps, in um from the core's west edge
set ::strap_layer M5
set ::strap_width 0.12
set ::strap_spacing 0.072
set ::strap_pitch 5.4
set ::strap_offset 1.35

# scan
set ::scan_chains 8
set ::scan_enable scan_en
