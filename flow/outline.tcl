# outline report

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

# report the current netlist against the frozen core
lassign $::env(CORE_AREA) x0 y0 x1 y1
lassign $::env(DIE_AREA) dx0 dy0 dx1 dy1
set width [expr { $x1 - $x0 }]
set height [expr { $y1 - $y0 }]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%% (frozen at %.0f%%)" \
  $cell_area $macro_area $width $height [expr { $dx1 - $dx0 }] [expr { $dy1 - $dy0 }] \
  [expr { 100 * ($cell_area + $macro_area) / ($width * $height) }] [expr { 100 * $::env(DGR_UTILIZATION) }]]
