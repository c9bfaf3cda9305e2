# Netlist read-back against the layout

set netlist $::env(DGR_VIEWS_NETLIST)
set layout_path $::env(DGR_VIEWS_DB)

# read the netlist into OpenROAD over the kit's views
foreach lef $::env(DGR_VIEWS_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach library $::env(DGR_VIEWS_LIBS) {
  read_liberty $library
}
read_verilog $netlist
link_design dgr
set block [ord::get_db_block]
puts "views: $netlist links with [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
  [llength [$block getBTerms]] ports"

# read the layout into a database of its own
set layout_db [odb::dbDatabase_create]
odb::read_db $layout_db $layout_path
set layout [[$layout_db getChip] getBlock]
puts "views: $layout_path holds [llength [$layout getInsts]] instances, [llength [$layout getNets]] nets"

# Read the supply connections from the text. OpenROAD links a netlist with
# supplies but leaves its supply pins unconnected, so the link cannot show them.
# Names are compared without backslashes, since the writer and the database
# escape the hierarchy separator differently.
set file [open $netlist]
set text [read $file]
close $file
set supplies [regexp -line {^\s*inout\s+VDD;} $text]
set powered [dict create]
if { $supplies } {
  foreach statement [split $text ";"] {
    if { ![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$} $statement -> cell name body] || ![string match *.VDD(* $body] } {
      continue
    }
    set name [string map {\\ {}} $name]
    foreach {-> pin net} [regexp -all -inline {\.(VDD|VSS)\(([^)]*)\)} $body] {
      dict set powered $name $pin [string trim $net]
    }
  }
}
unset text
puts "views: $netlist [expr { $supplies ? "carries the supplies of [dict size $powered] instances" : {leaves out the supplies} }]"

set faults 0
proc fault { text } {
  incr ::faults
  if { $::faults <= 20 } {
    puts "views: FAULT $text"
  }
}

# compare the instances and their cells
set expected 0
foreach instance [$layout getInsts] {
  set master [$instance getMaster]
  set signals 0
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$supplies && $signals == 0 } {
    continue
  }
  incr expected
  if { $supplies } {
    set key [string map {\\ {}} [$instance getName]]
    foreach term [$instance getITerms] {
      set pin [[$term getMTerm] getName]
      if { [$term getSigType] ni {POWER GROUND} } {
        continue
      }
      set net [expr { [$term getNet] eq "NULL" ? "none" : [[$term getNet] getName] }]
      set written [expr { [dict exists $powered $key $pin] ? [dict get $powered $key $pin] : "none" }]
      if { $net ne $written } {
        fault "[$instance getName]/$pin is on $net in the layout, on $written in the netlist"
      }
    }
  }
  set twin [$block findInst [$instance getName]]
  if { $twin eq "NULL" } {
    fault "instance [$instance getName] of the layout is missing"
  } elseif { [[$twin getMaster] getName] ne [$master getName] } {
    fault "[$instance getName] is [$master getName] in the layout, [[$twin getMaster] getName] in the netlist"
  }
}
if { $expected != [llength [$block getInsts]] } {
  fault "the netlist holds [llength [$block getInsts]] instances, the layout $expected to compare"
}
puts "views: $expected instances compared"

# map every pin of the netlist to its net
set owner [dict create]
foreach net [$block getNets] {
  foreach term [$net getITerms] {
    dict set owner "[[$term getInst] getName]/[[$term getMTerm] getName]" [$net getName]
  }
  foreach term [$net getBTerms] {
    dict set owner "port [$term getName]" [$net getName]
  }
}

# Compare the connections net by net. Names can differ where a net takes its
# port's name, so every layout net must land whole on one netlist net of its size.
set compared 0
set sizes [dict create]
foreach net [$layout getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set keys {}
  foreach term [$net getITerms] {
    lappend keys "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend keys "port [$term getName]"
  }
  if { [llength $keys] < 2 } {
    continue
  }
  set targets {}
  foreach key $keys {
    lappend targets [expr { [dict exists $owner $key] ? [dict get $owner $key] : "none" }]
  }
  set targets [lsort -unique $targets]
  if { [llength $targets] != 1 || $targets eq "none" } {
    fault "layout net [$net getName] spreads over the netlist nets [lrange $targets 0 3]"
    continue
  }
  dict incr sizes [lindex $targets 0] [llength $keys]
  incr compared
}
dict for {name size} $sizes {
  set twin [$block findNet $name]
  set pins [expr { [llength [$twin getITerms]] + [llength [$twin getBTerms]] }]
  if { $pins != $size } {
    fault "netlist net $name has $pins pins, its layout nets $size"
  }
}
puts "views: $compared signal nets of two pins or more compared"

# print the result
if { $faults > 0 } {
  puts "views: FAIL $netlist against $layout_path: $faults faults"
  exit 1
}
puts "views: PASS $netlist against $layout_path: $expected instances and $compared nets agree"
