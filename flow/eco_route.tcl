# ECO routing and fill

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DGR_FLOW)/eco_timing.tcl

# The router needs no timing, so the database is read alone to save memory.
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]

# Take the size of each clock net's wire as its fingerprint, to count the clock
# nets that the router changed.
proc clock_wires { } {
  set wires [dict create]
  foreach net [$::block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      set wire [$net getWire]
      dict set wires [$net getName] [expr { $wire eq "NULL" ? "none" : "[$wire length] [$wire count]" }]
    }
  }
  return $wires
}

# route the nets that have guides
set clock_before [clock_wires]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 963 "eco: nets are left unrouted"
}
set changed 0
dict for {name wire} [clock_wires] {
  if { [dict get $clock_before $name] ne $wire } {
    incr changed
  }
}
note "detailed_route: $changed of [dict size $clock_before] clock nets with a changed wire"

# count router markers and antenna faults
set handle [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
note "detailed_route: $markers router markers, $antennas nets with antenna faults"

# fill
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
