# ECO routing and fill

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DGR_FLOW)/eco_timing.tcl

# The router needs no timing, so the database is read alone to save memory.
set placed $::env(RESULTS_DIR)/5_4_eco_placed.odb
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]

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

# The detailed router routes every net that has a guide, over its old wires
# too. Clear the guides of the nets that kept their wires, so that only the
# touched nets are routed.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    $net clearGuides
  } elseif { [llength [$net getGuides]] > 0 } {
    incr routed
  }
}
note "detailed_route: $routed nets to route"

# Route. In a later iteration the router can stop with DRT-1231 on a pin of an
# untouched net whose wire it moved. Such a net loses its wire, gets its
# guides back from the placed database, and the route starts again.
set clock_before [clock_wires]
set rerouted {}
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if { $message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3 } {
    error $message
  }
  set spare [odb::dbDatabase_create]
  odb::read_db $spare $placed
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr { [string last / $pin] - 1 }]]]
    set net [[$inst findITerm [file tail $pin]] getNet]
    lappend rerouted [$net getName]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    set source [[[$spare getChip] getBlock] findNet [$net getName]]
    foreach guide [$source getGuides] {
      set via_layer [$guide getViaLayer]
      if { $via_layer ne "NULL" } {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via_layer \
        [$guide getBox] [$guide isCongested]
    }
  }
  odb::dbDatabase_destroy $spare
  note "detailed_route: attempt $attempt stopped with DRT-1231, nets routed again: [join $rerouted {, }]"
}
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
