# STAGING BANKS
# Both banks sit flush with the west edge, mirrored so that their pins face the
# logic to the east. The gap between them carries the west bank's pins up to M6.
set bank_width 16.72
set bank_height 84.0
set x $core_left
set y [expr {0.27 * round(($core_bottom + $core_top - $bank_height) / 2 / 0.27)}]
foreach bank [macros_of fakeram_256x128] {
  place_macro -macro_name $bank -location [list $x $y] -orientation MY
  set x [expr {$x + $bank_width + $bank_gap}]
}

# PINS
# Lane input, west edge on M6
set ports [port_names in_*]
foreach port $ports y [m6_pin_slots [expr {$core_bottom + 1.0}] [expr {$core_bottom + 25.0}] [llength $ports]] {
  place_pin -pin_name $port -layer M6 -location [list 0 $y] -pin_size {0.4 0.032} -force_to_die_boundary
}

# Lane output, east edge on M6
# Every lane pin is on M6. In an MX copy the M4 and M6 tracks cannot both land
# on the top's tracks, since their offsets differ by 4 nm modulo 16.
set ports [port_names out_*]
foreach port $ports y [m6_pin_slots [expr {$die_height / 2}] [expr {$core_top - 1.0}] [llength $ports]] {
  place_pin -pin_name $port -layer M6 -location [list $die_width $y] -pin_size {0.4 0.032} -force_to_die_boundary
}

# Control and scan, south edge
set_io_pin_constraint -pin_names [port_names {clk rst_n reg_* scan_*}] \
  -region bottom:[expr {$die_width / 2 - 15}]-[expr {$die_width / 2 + 15}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
