# physical hand-off views

set database [file normalize $::env(DGR_VIEWS_DB)]
set out [file normalize $::env(DGR_VIEWS_DIR)]
read_db $database
puts "views: read $database"

# tell the stage from the flow's name for the database
if { ![regexp {^(\d)_} [file tail $database] -> stage] } {
  utl::error FLW 941 "views: $database is not named by its flow stage (for example 6_final.odb)"
}

# Obstruct every layer that the block uses over its whole area. The block's
# signals use M1 to M7 and its mesh M7 to M9, so no track is left to the top,
# and exact obstructions would only let the top's router work between wires
# whose spacing context the abstract does not carry.
write_abstract_lef -bloat_occupied_layers $out/dgr.lef
puts "views: wrote $out/dgr.lef"

# find the cells without signal pins (taps, fill and decaps)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}

# write the netlist for timing and simulation, and the one with supplies for LVS
write_verilog -remove_cells $physical $out/dgr.v
puts "views: wrote $out/dgr.v without the cells that have no signal pins"
write_verilog -include_pwr_gnd $out/dgr_pg.v
puts "views: wrote $out/dgr_pg.v with every instance and its supplies"

# Take the flow's own extraction when it is at least as new as the database,
# extract a routed database that has none, and estimate a placed one.
set flow_spef [file rootname $database].spef
file delete -force $out/dgr.spef
if { $stage >= 5 && [file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $database] } {
  # Date the copy now, since make would otherwise find it older than this script.
  file copy -force $flow_spef $out/dgr.spef
  file mtime $out/dgr.spef [clock seconds]
  puts "views: copied $flow_spef"
} elseif { $stage >= 5 } {
  # OpenRCX leaves a capacitance summary in the working folder.
  cd $out
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(DGR_VIEWS_RCX)
  write_spef $out/dgr.spef
  file delete -force $out/dgr.totCap
  puts "views: extracted $out/dgr.spef with [file tail $::env(DGR_VIEWS_RCX)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach library $::env(DGR_VIEWS_LIBS) {
    read_liberty $library
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $out/dgr.spef
  puts "views: estimated $out/dgr.spef from placement, since the database has no wires"
}
if { ![file exists $out/dgr.spef] } {
  utl::error FLW 949 "views: no parasitics written for $database"
}
