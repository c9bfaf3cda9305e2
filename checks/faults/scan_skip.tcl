# Deliberate test fault: one scan stage bypassed

if { ![info exists ::env(CHECK_ODB)] } {
  puts "scan_skip: set CHECK_ODB to the database to damage"
  exit 1
}
set odb $::env(CHECK_ODB)
set chains [expr { [info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : [file join [file dirname $odb] scan_chains.tsv] }]
read_db $odb
set block [ord::get_db_block]

# find stages 10 and 11 of chain 3
set stream [open $chains]
set stages {}
foreach line [lrange [split [read $stream] "\n"] 1 end] {
  lassign [split $line "\t"] chain clock position instance
  if { $chain eq "3" && $position in {10 11} } {
    dict set stages $position [$block findInst $instance]
  }
}
close $stream
if { [dict size $stages] != 2 || "NULL" in [dict values $stages] } {
  puts "scan_skip: chain 3 has no stages 10 and 11 in $odb"
  exit 1
}

# feed stage 11 from the scan input of stage 10, so the chain is one stage short
set input [[[dict get $stages 10] findITerm SI] getNet]
set skipped [[dict get $stages 11] findITerm SI]
$skipped disconnect
$skipped connect $input
write_db $odb
puts "scan_skip: [[dict get $stages 10] getName] bypassed in $odb"
