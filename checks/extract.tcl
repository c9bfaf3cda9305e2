# Parasitics of the final database

foreach name {CHECK_ODB CHECK_SPEF FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "extract: FAIL $name is not set"
    exit 1
  }
}
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach path [list $::env(CHECK_ODB) $rules] {
  if { ![file isfile $path] } {
    puts "extract: FAIL $path not found"
    exit 1
  }
}
read_db $::env(CHECK_ODB)

# extract with the platform's rules, as the flow's final report does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file delete -force $::env(CHECK_SPEF)
write_spef $::env(CHECK_SPEF)

# stop unless the SPEF came out, which needs a routed database
if { ![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0 } {
  puts "extract: FAIL no parasitics extracted from $::env(CHECK_ODB)"
  exit 1
}
puts "extract: $::env(CHECK_SPEF) written from $::env(CHECK_ODB)"
