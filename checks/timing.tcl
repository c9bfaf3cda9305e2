# Final database at one corner

proc check_stop { check message } {
  puts "$check: FAIL $message"
  exit 1
}

foreach name {CHECK_NAME CHECK_CORNER CHECK_ODB CHECK_SPEF CHECK_SDC FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "timing: FAIL $name is not set"
    exit 1
  }
}
set check $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if { ![file isfile $path] } {
    check_stop $check "$path not found"
  }
}

# read the corner's Liberty, every flavour and the SRAM's typical view
set corner_tags {slow SS fast FF typical TT}
if { ![dict exists $corner_tags $corner] } {
  check_stop $check "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {R L SL} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram_256x128.lib
puts "$check: reading [llength $libs] Liberty files at $corner ($tag)"
foreach lib $libs {
  if { ![file isfile $lib] } {
    check_stop $check "$lib not found"
  }
  read_liberty $lib
}

# read the database and its parasitics
puts "$check: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
puts "$check: reading $::env(CHECK_SPEF)"
read_spef $::env(CHECK_SPEF)

# The SDC sets the port loads, which are timed wrongly until the SPEF is read
# again, so read it a second time after the constraints.
puts "$check: reading $::env(CHECK_SDC) with the clock tree built"
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
