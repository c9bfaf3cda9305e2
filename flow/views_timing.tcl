# timing model or constraints of one corner

set database $::env(DGR_VIEWS_DB)
set constraints $::env(DGR_VIEWS_SDC)
set libraries $::env(DGR_VIEWS_LIBS)
if { ![regexp {^(\d)_} [file tail $database] -> stage] } {
  utl::error FLW 942 "views: $database is not named by its flow stage (for example 6_final.odb)"
}
if { [llength $libraries] == 0 } {
  utl::error FLW 943 "views: no Liberty files for this corner"
}

# read the layout, this corner's cells and the parasitics
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}
read_spef $::env(DGR_VIEWS_SPEF)
puts "views: read $database, [llength $libraries] Liberty files and $::env(DGR_VIEWS_SPEF)"

# The port budgets count from the tree's mean arrival once the tree exists.
set ::clock_tree_built [expr { $stage >= 4 }]

# read the constraints
if { [info exists ::env(DGR_VIEWS_MODEL)] } {
  # Skip set_driving_cell and set_load while the constraints are read.
  # write_timing_model would add the clock driver's delay to every arc, and a
  # later set_drive 0 does not clear a driving cell in OpenSTA. It also sweeps
  # the output load on top of a set load, which counted the 10 fF of the
  # survivor lanes twice (about 27 ps at SS on out_data[0]).
  foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command { args } "puts {views: $command left out of the model}"
  }
  read_sdc $constraints
  foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
  }
} else {
  read_sdc $constraints
}
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
puts "views: read $constraints, clock tree built $::clock_tree_built"

# write the constraints as plain SDC
if { [info exists ::env(DGR_VIEWS_CONSTRAINTS)] } {
  write_sdc -no_timestamp $::env(DGR_VIEWS_CONSTRAINTS)
  puts "views: wrote $::env(DGR_VIEWS_CONSTRAINTS)"
}

# write the model once no input has a drive
if { [info exists ::env(DGR_VIEWS_MODEL)] } {
  set driven {}
  foreach port [all_inputs] {
    foreach property {slew_max_rise slew_max_fall} {
      if { [get_property $port $property] > 0 } {
        lappend driven [get_full_name $port]
        break
      }
    }
  }
  if { [llength $driven] > 0 } {
    utl::error FLW 944 "views: [llength $driven] inputs still have a drive, [lindex $driven 0] the first"
  }
  set path [find_timing_paths -to [get_ports {out_valid[0]}] -path_delay max]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "views: out_valid\[0\] clock to output %.1f ps in this session, derated" $arrival]

  # Note that write_timing_model leaves out the derates, so the arcs are those
  # of the corner itself and the top's own derate applies to them.
  write_timing_model -library_name dgr_$::env(DGR_VIEWS_CORNER) -cell_name dgr $::env(DGR_VIEWS_MODEL)
  puts "views: wrote $::env(DGR_VIEWS_MODEL)"
}
