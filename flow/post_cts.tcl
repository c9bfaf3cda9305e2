# SRAM clock branch and timing repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

proc place_at { inst x y } {
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

# find the root buffers that the tree builder put on the clk port
set port_net [[$block findBTerm clk] getNet]
set roots {}
foreach pin [$port_net getITerms] {
  lappend roots [[$pin getInst] getName]
}
if { [llength $roots] == 0 } {
  utl::error FLW 953 "cts: the clk port drives no cell"
}
lassign [[$block findInst [lindex $roots 0]] getLocation] root_x root_y

# Clock the SRAMs from a branch of their own off the clk port: a trunk buffer
# beside the root buffers and one buffer in each bank's pin channel. They then
# clock ahead of the registers, which gives the SRAM inputs their hold time, and
# the lead stays short of the SRAM's clock-to-output, which keeps the read
# path's hold.
set trunk [odb::dbInst_create $block $buffer_master sram_clock_trunk]
set trunk_net [odb::dbNet_create $block sram_clock_root]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
place_at $trunk $root_x [expr { $root_y + 2000 }]

set banks {}
foreach name $::dgr_sram_clock_pins {
  set wrapper [string range $name 0 [expr { [string last / $name] - 1 }]]
  dict lappend banks $wrapper $name
}
set bank 0
foreach wrapper [lsort [dict keys $banks]] {
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$bank"]
  set net [odb::dbNet_create $block "sram_clock_$bank"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach name [dict get $banks $wrapper] {
    set macro [$block findInst $name]
    [$macro findITerm clk] connect $net
    set box [$macro getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [$box yMin]
  }
  place_at $buffer [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }] [expr { [tcl::mathfunc::min {*}$ys] - 3000 }]
  incr bank
}
puts "cts: SRAM clock branch beside [join $roots {, }], $bank bank buffers"

# legalize the new buffers before parasitics are estimated
detailed_placement
estimate_parasitics -placement

# Read the constraints again, now that the clocks are propagated, so that the
# port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(DGR_SDC)

# report the SRAM clock lead over the registers at each corner
lassign [::clock_arrival::measure clk] clock_name register_pins means
dict for {corner mean} $means {
  foreach name $::dgr_sram_clock_pins {
    set vertex [lindex [[sta::find_pin "$name/clk"] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
    puts [format "cts: %s %s clock %.1f ps, register mean %.1f ps, lead %.1f ps" $corner $name \
      [sta::time_sta_ui $arrival] [sta::time_sta_ui $mean] [sta::time_sta_ui [expr { $mean - $arrival }]]]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
