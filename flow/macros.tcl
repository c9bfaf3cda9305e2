# macro row on the north edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / 1000.0 }]
set core_right [expr { [$core xMax] / 1000.0 }]
set core_top [expr { [$core yMax] / 1000.0 }]

# group the macros by bank, from the wrapper that holds each pair
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram_256x128" } {
    continue
  }
  set name [$inst getName]
  set wrapper [string range $name 0 [expr { [string last / $name] - 1 }]]
  if { ![regexp {(\d+)\D*$} $wrapper -> bank] } {
    utl::error FLW 911 "macros: no bank number in $wrapper"
  }
  dict lappend banks $bank $name
}
if { [lsort -integer [dict keys $banks]] != {0 1 2 3} } {
  utl::error FLW 912 "macros: expected banks 0 to 3, found [dict keys $banks]"
}

# Each bank is a facing pair across its pin channel, and banks stand back to back.
set macro_width 16.72
set macro_height 84.0
set channel 10.0
set gap 3.0
set site_width 0.054
set row_height 0.27
set bank_width [expr { 2 * $macro_width + $channel }]
set row_width [expr { 4 * $bank_width + 3 * $gap }]
set row_left [expr { $core_left + round(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width }]
set row_bottom [expr { $core_top - ceil($macro_height / $row_height) * $row_height }]

# Flip both macros so that clk, ce, we and addr sit at their south end, facing the logic.
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [lsort -dictionary [dict get $banks $bank]]
  if { [llength $pair] != 2 } {
    utl::error FLW 913 "macros: bank $bank has [llength $pair] macros"
  }
  set left [expr { $row_left + $bank * ($bank_width + $gap) }]
  place_macro -macro_name [lindex $pair 0] -location [list $left $row_bottom] -orientation R180
  place_macro -macro_name [lindex $pair 1] -location [list [expr { $left + $macro_width + $channel }] $row_bottom] -orientation MX
}

puts [format "macros: row %.2f um wide from x %.2f, end strips %.2f um west and %.2f um east" \
  $row_width $row_left [expr { $row_left - $core_left }] [expr { $core_right - $row_left - $row_width }]]
