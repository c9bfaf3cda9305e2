# Ports of the block's netlist

# read the port declarations of the netlist's top module
proc netlist_ports { netlist } {
  set file [open $netlist]
  set text [read $file]
  close $file
  set ports {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(input|output|inout)\M} $line] } {
      continue
    }
    if { ![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction msb lsb name] } {
      error "views: cannot read the port declaration '$line' in $netlist"
    }
    lappend ports [list $name $direction $msb $lsb]
  }
  if { [llength $ports] == 0 } {
    error "views: no port declarations in $netlist"
  }
  return $ports
}

# expand the ports into bits and their directions
proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if { $msb eq "" } {
      dict set bits $name $direction
      continue
    }
    for { set index [expr { min($msb, $lsb) }] } { $index <= max($msb, $lsb) } { incr index } {
      dict set bits "$name\[$index\]" $direction
    }
  }
  return $bits
}

# write and link a top that holds the model as instance block
proc model_top { ports path } {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts $file "module views_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
  foreach port $ports {
    lassign $port name direction msb lsb
    puts $file "  $direction [expr { $msb eq {} ? {} : "\[$msb:$lsb\] " }]$name;"
  }
  puts $file "  dgr block ([join [lmap port $ports { format {.%s(%s)} [lindex $port 0] [lindex $port 0] }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $path
  link_design views_top
}
