# Clock tree figures at one corner

source [file join [file dirname [info script]] timing.tcl]
set out $::env(CHECK_OUT)
file mkdir $out

# midway between the early and late arrival of a rising edge
proc arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9 } {
    check_stop $::check "no clock arrival at [get_full_name $pin]"
  }
  return [expr { ($late + $early) / 2.0 }]
}

proc figure { name value } {
  puts [format "figure %s %.1f" $name $value]
}

# Stop unless clk reaches its sinks through a built tree. An unbuffered clock
# net still times, with an arrival of nanoseconds, so count its sinks.
set clock_port [[ord::get_db_block] findBTerm clk]
if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
  check_stop $check "no clk port or net"
}
set root_sinks [[$clock_port getNet] getITermCount]
if { $root_sinks > 64 } {
  check_stop $check "clk drives $root_sinks pins from its port, so the database has no clock tree"
}
if { ![get_property [get_clocks clk] is_propagated] } {
  check_stop $check "clk is not propagated"
}

# find the SRAMs and the registers on clk
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
if { [llength $macros] != 8 } {
  check_stop $check "[llength $macros] fakeram_256x128 instances, not 8"
}
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128" } {
    lappend registers $pin
  }
}
if { ![llength $registers] } {
  check_stop $check "no register is clocked by clk"
}
puts "$check: [llength $registers] register clock pins and [llength $macros] SRAM clock pins on clk"

switch $corner {
  slow {
    # measure insertion and skew over the registers
    set latest 0.0
    set sum 0.0
    set first 1
    foreach pin $registers {
      set late [get_property $pin arrival_max_rise]
      set middle [arrival $pin]
      set latest [expr { max($latest, $late) }]
      set sum [expr { $sum + $middle }]
      if { $first } {
        set lowest $middle
        set highest $middle
        set first 0
      }
      set lowest [expr { min($lowest, $middle) }]
      set highest [expr { max($highest, $middle) }]
    }
    figure clk_insertion_max_ps $latest
    figure clk_insertion_mean_ps [expr { $sum / [llength $registers] }]
    figure clk_register_spread_ps [expr { $highest - $lowest }]

    # OpenSTA's report_clock_skew fails with -clocks here, so report every clock
    # and read the section of clk. Its setup skew holds the OCV derates and the
    # uncertainty, so print the latency part on its own.
    report_clock_skew -setup -digits 1 > $out/skew_$corner.rpt
    set stream [open $out/skew_$corner.rpt]
    set skew_report [read $stream]
    close $stream
    set pattern {Clock clk\n\s*(-?[0-9.]+) source latency (\S+) \^\n\s*(-?[0-9.]+) target latency (\S+) \^\n\s*(-?[0-9.]+) clock uncertainty\n\s*(-?[0-9.]+) CRPR}
    if { ![regexp $pattern $skew_report -> source from target to uncertainty crpr] } {
      check_stop $check "no setup skew of clk in $out/skew_$corner.rpt"
    }
    puts "$check: worst setup skew from $from to $to"
    figure clk_path_skew_ps [expr { $source + $target + $crpr }]
  }
  fast {
    # measure the lead of each SRAM clock over the registers that drive it
    set sram_inputs {addr_in* we_in ce_in wd_in*}
    foreach macro $macros {
      set name [get_full_name $macro]
      set inputs {}
      foreach pattern $sram_inputs {
        lappend inputs {*}[get_pins $name/$pattern]
      }
      set drivers {}
      foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if { ![get_property $pin is_port] } {
          lappend drivers $pin
        }
      }
      if { ![llength $drivers] } {
        check_stop $check "no register drives the inputs of $name"
      }
      set sum 0.0
      foreach pin $drivers {
        set sum [expr { $sum + [arrival $pin] }]
      }
      set mean [expr { $sum / [llength $drivers] }]
      set clock [arrival [get_pins $name/clk]]
      set hold_paths [find_timing_paths -to $inputs -path_delay min -group_path_count 1]
      if { ![llength $hold_paths] } {
        check_stop $check "no hold path to the inputs of $name"
      }
      set hold [get_property [lindex $hold_paths 0] slack]
      puts [format "sram %s drivers %d register_mean_ps %.1f clock_ps %.1f lead_ps %.1f hold_slack_ps %.1f" \
        $name [llength $drivers] $mean $clock [expr { $mean - $clock }] $hold]
    }
  }
  typical {
    # measure the slew at each SRAM clock pin
    foreach macro $macros {
      set pin [get_pins [get_full_name $macro]/clk]
      set slew [get_property $pin slew_max]
      if { $slew eq "" } {
        check_stop $check "no slew at [get_full_name $pin]"
      }
      puts [format "sram %s slew_ps %.1f" [get_full_name $macro] $slew]
    }
  }
}
puts "$check: $corner done"
