# ECO timing figures

set scenes {slow fast}

proc note { line } {
  puts "eco: $line"
  set handle [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
  puts $handle $line
  close $handle
}

# Violating hold endpoints of one scene, as a dict of register (or port) to
# slack, split into the SRAM read path and the rest.
proc hold_misses { scene margin } {
  set sram [dict create]
  set other [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    if { [$end_pin instance] ne "NULL" } {
      set end [[sta::sta_to_db_inst [$end_pin instance]] getName]
    }
    set slack [get_property $path slack]
    if { $start ne "NULL" && [[$start getMaster] getName] eq "fakeram_256x128" } {
      dict set sram $end $slack
    } else {
      dict set other $end $slack
    }
  }
  return [list $sram $other]
}

proc worst_slack { scene delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    utl::error FLW 961 "eco: no $delay path found in scene $scene"
  }
  return $worst
}

proc count_violators { label scene check } {
  set file $::env(REPORTS_DIR)/5_4_eco_${label}_${check}_${scene}.rpt
  report_check_types -$check -violators -scenes $scene > $file
  set handle [open $file]
  set count [regexp -all {\(VIOLATED\)} [read $handle]]
  close $handle
  return $count
}

proc report_figures { label } {
  foreach scene $::scenes {
    lassign [hold_misses $scene 0] sram other
    set sram_worst [tcl::mathfunc::min 0 {*}[dict values $sram]]
    set other_worst [tcl::mathfunc::min 0 {*}[dict values $other]]
    note [format "%-6s %-4s setup %6.1f ps, hold %6.1f ps, hold misses %3d on the SRAM read path (worst %6.1f ps) and %3d elsewhere (worst %6.1f ps), slew %3d, cap %3d" \
      $label $scene [worst_slack $scene max] [worst_slack $scene min] \
      [dict size $sram] $sram_worst [dict size $other] $other_worst \
      [count_violators $label $scene max_slew] [count_violators $label $scene max_capacitance]]
  }
}
