# pin placement by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr { [$die dx] / 1000.0 }]
set die_height [expr { [$die dy] / 1000.0 }]

# gather each lane's pins, lane 0 first, highest data bit first
proc lane_pins { valid data ready lane } {
  set names [list "${valid}\[$lane\]" "${ready}\[$lane\]"]
  for {set bit [expr { 256 * $lane + 255 }]} {$bit >= 256 * $lane} {incr bit -1} {
    lappend names "${data}\[$bit\]"
  }
  return $names
}

set west {}
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend west {*}[lane_pins in_valid in_data in_ready $lane]
  lappend east {*}[lane_pins out_valid out_data out_ready $lane]
}

# Spread the lane pins on M4 tracks from just below the upper half of the macro
# row down to the south edge, lane 0 to the north.
set track 0.048
set macro_height 84.0
set lane_top [expr { $die_height - $macro_height / 2 }]
set pitch [expr { floor(($lane_top - 4.0) / [llength $west] / $track) * $track }]
if { $pitch < 2 * $track } {
  utl::error FLW 931 "pins: lane pins need [expr { 2 * $track * [llength $west] }] um of edge"
}
set y [expr { 0.012 + floor($lane_top / $track) * $track }]
foreach west_pin $west east_pin $east {
  place_pin -pin_name $west_pin -layer M4 -location [list 0 $y] -pin_size {0.4 0.024} -force_to_die_boundary
  place_pin -pin_name $east_pin -layer M4 -location [list $die_width $y] -pin_size {0.4 0.024} -force_to_die_boundary
  set y [expr { $y - $pitch }]
}

# clocks, resets, ring, scan and test on the south edge near the centre
set south {clk rst_n ring_clk ring_rst_n ring_in ring_shift ring_capture ring_update ring_out scan_en test_mode}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set x [expr { $die_width / 2 - 0.96 * ([llength $south] - 1) / 2 }]
foreach pin $south {
  place_pin -pin_name $pin -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr { $x + 0.96 }]
}

# stop on any port left out above
foreach port [$block getBTerms] {
  if { [$port getSigType] in {POWER GROUND} } {
    continue
  }
  if { [[lindex [$port getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    utl::error FLW 932 "pins: [$port getName] has no place"
  }
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south, pitch $pitch um on the lane edges"
