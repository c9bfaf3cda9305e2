# clock tree preparation

# Estimate clock wires on M5, where the router puts the trunks, in place of the
# platform's mixed figure, which is 2.7 times M5's resistance.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder does not
# balance them on a macro tree of their own. They join a branch of their own
# after the tree is built.
set ::dgr_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" || [$net getName] ne "clk" } {
    utl::error FLW 951 "cts: [$inst getName]/clk is not on the clk net"
  }
  $pin disconnect
  lappend ::dgr_sram_clock_pins [$inst getName]
}
if { [llength $::dgr_sram_clock_pins] != 8 } {
  utl::error FLW 952 "cts: [llength $::dgr_sram_clock_pins] SRAM clock pins found, 8 expected"
}
puts "cts: [llength $::dgr_sram_clock_pins] SRAM clock pins held off the tree"
