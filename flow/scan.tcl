# scan replacement

# read the synthesized netlist
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
if { $scan_master == "NULL" || $tie_master == "NULL" || $scan_enable == "NULL" } {
  utl::error FLW 901 "scan: SDFHx1, TIELOx1 or the scan_en net is missing"
}

# tie every scan input low until the chains are stitched
set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $tie_net

# swap each flop for a scan flop of the same name and connections
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match DFFHQN* $master] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
  incr swapped
}

# stop on any flop that has no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master] } {
    utl::error FLW 902 "scan: [$inst getName] is a $master, which has no scan replacement"
  }
}
if { $swapped == 0 } {
  utl::error FLW 903 "scan: no flop to replace in $netlist"
}
puts "scan: $swapped flops replaced by SDFHx1, SE on scan_en, SI tied low"

# The netlist is rewritten in place, so synthesis must run again before this step.
write_verilog $netlist
