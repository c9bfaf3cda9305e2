# outline from the measured area, scan flops included

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the core for the starting utilization at the set aspect ratio, on the row grid.
set core_area [expr { ($cell_area + $macro_area) / $::env(DGR_UTILIZATION) }]
set row_height 0.27
set site_width 0.054
set height [expr { ceil(sqrt($core_area / $::env(DGR_ASPECT)) / $row_height) * $row_height }]
set width [expr { ceil($height * $::env(DGR_ASPECT) / (2 * $site_width)) * 2 * $site_width }]

# The margins stand in the same ratio, so that the die is 1.25 to 1 as well.
set margin_x $::env(DGR_CORE_MARGIN_X)
set margin_y $::env(DGR_CORE_MARGIN_Y)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $width $height [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }] \
  [expr { 100 * ($cell_area + $macro_area) / ($width * $height) }]]
