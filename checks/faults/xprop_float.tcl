# Deliberate test fault: the driver of out_valid[1] left with a floating input

if { ![info exists ::env(CHECK_ODB)] } {
  puts "xprop_float: set CHECK_ODB to the database to damage"
  exit 1
}
set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]

# find the cell that drives the port
set driver ""
foreach pin [[[$block findBTerm "out_valid\[1\]"] getNet] getITerms] {
  if { [$pin isOutputSignal] } {
    set driver [$pin getInst]
  }
}
if { $driver eq "" } {
  puts "xprop_float: no cell drives out_valid\[1\] in $odb"
  exit 1
}

# move its inputs to a net that nothing drives
set floating [odb::dbNet_create $block fault_floating]
foreach pin [$driver getITerms] {
  if { [$pin isInputSignal] } {
    $pin disconnect
    $pin connect $floating
  }
}
write_db $odb
puts "xprop_float: inputs of [$driver getName] ([[$driver getMaster] getName]) left floating in $odb"
