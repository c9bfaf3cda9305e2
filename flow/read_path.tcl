# SRAM read path

set ::dgr_registers {DFF* SDF* DHL* DLL* ICG* ASYNC* fakeram*}

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern $::dgr_registers {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# Follow nets forward through logic to the registers. Returns the nets passed
# and the registers reached.
proc fanout_cone { start_nets } {
  set nets [dict create]
  set ends [dict create]
  set queue $start_nets
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        dict set ends [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list $nets $ends]
}

# The SRAM read path is every net from an SRAM read data pin up to the
# registers it reaches.
proc sram_read_cone { } {
  set starts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
        lappend starts [$iterm getNet]
      }
    }
  }
  return [fanout_cone $starts]
}

# The nets of the ports whose names match the patterns; stops unless there
# are as many as expected.
proc port_nets { patterns expected } {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL" } {
        lappend nets [$bterm getNet]
        break
      }
    }
  }
  if { [llength $nets] != $expected } {
    utl::error FLW 950 "[llength $nets] port nets match {$patterns}, $expected expected"
  }
  return $nets
}
