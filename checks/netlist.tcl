# Final netlist from the database

foreach name {CHECK_ODB CHECK_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "netlist: FAIL $name is not set"
    exit 1
  }
}
if { ![file isfile $::env(CHECK_ODB)] } {
  puts "netlist: FAIL $::env(CHECK_ODB) not found"
  exit 1
}
read_db $::env(CHECK_ODB)

# leave out fill and tap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} } {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) written from $::env(CHECK_ODB)"
