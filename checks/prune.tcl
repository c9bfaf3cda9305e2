# Prune loop at the slow corner

# Record every path exception and path group as the SDC sets it. The call is
# built as a plain list because OpenSTA reads the command of each Tcl frame as
# a list when it reports a line of the SDC.
set recorded {}
proc record_sdc { command arguments } {
  lappend ::recorded [list $command $arguments]

  # stop on a prune_loop group whose register list came out empty
  set name [lsearch -exact $arguments -name]
  if { $command eq "group_path" && $name >= 0 && [lindex $arguments $name+1] eq "prune_loop" } {
    foreach side {-from -to} {
      set index [lsearch -exact $arguments $side]
      if { $index >= 0 && [llength [lindex $arguments $index+1]] == 0 } {
        puts "check-prune: FAIL group_path prune_loop has an empty $side list"
        exit 1
      }
    }
  }
  set call [linsert $arguments 0 ::sta::${command}_unrecorded]
  uplevel 2 $call
}
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
foreach command [concat $exception_commands group_path set_disable_timing] {
  rename ::sta::$command ::sta::${command}_unrecorded
  catch { rename ::$command {} }
  proc ::sta::$command args "::record_sdc $command \$args"
  proc ::$command args "::record_sdc $command \$args"
}

set ::env(CHECK_NAME) check-prune
set ::env(CHECK_CORNER) slow
source [file join [file dirname [info script]] timing.tcl]
set out $::env(CHECK_OUT)
file mkdir $out

# split the object lists of one exception by option
proc option_lists { arguments } {
  set lists {}
  set keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through
    -comment}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if { $word in $keys } {
      incr index
      set side [regsub {^-(rise_|fall_)?} $word ""]
      if { $side ne "comment" } {
        dict lappend lists $side [lindex $arguments $index]
      }
    }
  }
  return $lists
}

# name the kind of an SDC object, or resolve a bare name
proc object_kind { object } {
  if { [regexp {_p_(Clock|Pin|Port|Instance|Net|LibertyCell)$} $object -> kind] } {
    return [list $kind $object]
  }
  foreach {kind query} {Clock get_clocks Port get_ports Instance get_cells Pin get_pins Net get_nets} {
    set found [$query -quiet $object]
    if { [llength $found] } {
      return [list $kind [lindex $found 0]]
    }
  }
  return [list Unknown $object]
}

# find the prune_loop registers
set loop_from {}
set loop_to {}
foreach entry $recorded {
  lassign $entry command arguments
  if { $command ne "group_path" || [lindex $arguments [expr { [lsearch $arguments -name] + 1 }]] ne "prune_loop" } {
    continue
  }
  set lists [option_lists $arguments]
  foreach side {from to} {
    if { ![dict exists $lists $side] } {
      check_stop $check "group_path prune_loop has no -$side list"
    }
    foreach object [concat {*}[dict get $lists $side]] {
      lassign [object_kind $object] kind handle
      if { $kind ne "Instance" } {
        check_stop $check "group_path prune_loop -$side names a $kind, not registers"
      }
      lappend loop_$side [get_full_name $handle]
    }
  }
}
if { ![llength $loop_from] || ![llength $loop_to] } {
  check_stop $check "the SDC sets no group_path prune_loop"
}
set loop_from [lsort -unique $loop_from]
set loop_to [lsort -unique $loop_to]
puts "$check: prune_loop runs from [llength $loop_from] to [llength $loop_to] registers"

# find the clocks of the loop registers
set loop_clocks {}
foreach name [lsort -unique [concat $loop_from $loop_to]] {
  foreach pin [get_pins -quiet $name/CLK] {
    foreach clock [get_property $pin clocks] {
      lappend loop_clocks [get_name $clock]
    }
  }
}
set loop_clocks [lsort -unique $loop_clocks]
if { ![llength $loop_clocks] } {
  check_stop $check "no clock reaches the prune_loop registers"
}
puts "$check: prune_loop registers are clocked by $loop_clocks"

# decide whether an object list can hold a start or end of the loop
proc list_meets_loop { objects registers clocks } {
  foreach object $objects {
    lassign [object_kind $object] kind handle
    switch $kind {
      Clock { set hit [expr { [get_name $handle] in $clocks }] }
      Instance { set hit [expr { [get_full_name $handle] in $registers }] }
      Pin { set hit [expr { [get_full_name [get_cells -of_objects $handle]] in $registers }] }
      Port { set hit 0 }
      default { check_stop $::check "cannot place [get_full_name $handle] ($kind) in an exception" }
    }
    if { $hit } {
      return 1
    }
  }
  return 0
}

# collect the pins between loop registers
proc loop_cone {} {
  if { [info exists ::loop_cone] } {
    return $::loop_cone
  }
  set starts {}
  foreach name $::loop_from {
    lappend starts {*}[get_pins -quiet $name/QN] {*}[get_pins -quiet $name/Q]
  }
  set ends {}
  foreach name $::loop_to {
    lappend ends {*}[get_pins -quiet $name/D] {*}[get_pins -quiet $name/SI] {*}[get_pins -quiet $name/SE]
  }
  set ::loop_fanout [dict create]
  foreach pin [get_fanout -from $starts -flat] {
    dict set ::loop_fanout [get_full_name $pin] 1
  }
  set ::loop_fanin [dict create]
  set ::loop_cone [dict create]
  foreach pin [get_fanin -to $ends -flat] {
    set name [get_full_name $pin]
    dict set ::loop_fanin $name 1
    if { [dict exists $::loop_fanout $name] } {
      dict set ::loop_cone $name 1
    }
  }
  return $::loop_cone
}

proc through_meets_loop { objects } {
  set cone [loop_cone]
  foreach object $objects {
    lassign [object_kind $object] kind handle
    switch $kind {
      Pin { set pins [list $handle] }
      Instance { set pins [get_pins -of_objects $handle] }
      Net { set pins [get_pins -of_objects $handle] }
      Port { set pins {} }
      default { check_stop $::check "cannot place [get_full_name $handle] ($kind) in a -through list" }
    }
    foreach pin $pins {
      if { [dict exists $cone [get_full_name $pin]] } {
        return 1
      }
    }
  }
  return 0
}

# print an argument, naming the objects of a list
proc describe { word } {
  if { ![regexp {_p_[A-Za-z]+$} $word] } {
    return $word
  }
  set names {}
  foreach object $word {
    lassign [object_kind $object] kind handle
    lappend names [expr { $kind eq "Clock" ? [get_name $handle] : [get_full_name $handle] }]
  }
  if { [llength $names] > 2 } {
    return "\[[lindex $names 0] and [expr { [llength $names] - 1 }] more\]"
  }
  return "\[[join $names { }]\]"
}

# judge each exception against the loop
set touching {}
set exception_count 0
foreach entry $recorded {
  lassign $entry command arguments
  if { $command ni $exception_commands } {
    continue
  }
  incr exception_count
  set lists [option_lists $arguments]
  set meets 1
  foreach side {from to} registers [list $loop_from $loop_to] {
    if { [dict exists $lists $side] && ![list_meets_loop [concat {*}[dict get $lists $side]] $registers $loop_clocks] } {
      set meets 0
    }
  }
  if { $meets && [dict exists $lists through] } {
    foreach objects [dict get $lists through] {
      if { ![through_meets_loop $objects] } {
        set meets 0
      }
    }
  }
  set words {}
  foreach word $arguments {
    lappend words [describe $word]
  }
  set text [string range "$command [join $words { }]" 0 159]
  if { $meets } {
    lappend touching $text
    puts "$check: touches prune_loop: $text"
  } else {
    puts "$check: clear of prune_loop: $text"
  }
}
puts "$check: $exception_count exceptions read, [llength $touching] touch prune_loop"

# list the disabled arcs, which the timer judges below
foreach entry $recorded {
  lassign $entry command arguments
  if { $command eq "set_disable_timing" } {
    set words {}
    foreach word $arguments {
      lappend words [describe $word]
    }
    puts "$check: disabled arcs read: [string range "$command [join $words { }]" 0 159]"
  }
}

# Find arcs that the constraints disable in the loop. The cone stops at a
# disabled arc, so an arc counts when the loop reaches its input from the
# start registers or its output reaches the end registers.
set cone [loop_cone]
set registers [dict create]
foreach name [concat $loop_from $loop_to] {
  dict set registers $name 1
}
set disabled {}
foreach edge [sta::disabled_edges_sorted] {
  if { ![$edge is_disabled_constraint] } {
    continue
  }
  set from [$edge from_pin]
  set to [$edge to_pin]
  if { [dict exists $::loop_fanout [get_full_name $from]] || [dict exists $::loop_fanin [get_full_name $to]]
       || [dict exists $registers [get_full_name [get_cells -of_objects $from]]] } {
    lappend disabled "[get_full_name $from] to [get_full_name $to]"
  }
}
foreach arc [lrange $disabled 0 9] {
  puts "$check: disabled in prune_loop: $arc"
}
puts "$check: [llength $disabled] arcs disabled by the constraints in prune_loop"

# count the register inputs that the loop reaches
set expected {}
foreach name $loop_to {
  foreach pin [get_pins -quiet $name/*] {
    if { [get_property $pin direction] eq "input" && ![get_property $pin is_clock]
         && [dict exists $cone [get_full_name $pin]] } {
      lappend expected [get_full_name $pin]
    }
  }
}
puts "$check: [llength $expected] register inputs in the loop's reach, [dict size $cone] pins in its cone"

# time the loop
set paths [find_timing_paths -path_group prune_loop -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -sort_by_slack]
if { ![llength $paths] } {
  check_stop $check "prune_loop has no timed path"
}

# Check each path in the timer as well. A plain setup check that captures one
# period after launch is neither a path delay nor a multicycle path.
set period [get_property [get_clocks clk] period]
set failing 0
set total 0.0
set odd {}
set timed [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if { $slack < 0 } {
    incr failing
    set total [expr { $total + $slack }]
  }
  set end [get_full_name [get_property $path endpoint]]
  dict set timed $end 1
  set cycle [expr { ([$path data_required_time] - [$path target_clk_delay]) * 1e12 }]
  if { ![$path is_check] || [$path is_path_delay] || $cycle < 0.5 * $period || $cycle > 1.5 * $period } {
    lappend odd [format "%s (check %d, path delay %d, capture %.0f ps after launch)" $end \
      [$path is_check] [$path is_path_delay] $cycle]
  }
}
foreach line [lrange $odd 0 9] {
  puts "$check: not a one-cycle setup check: $line"
}
set untimed {}
foreach pin $expected {
  if { ![dict exists $timed $pin] } {
    lappend untimed $pin
  }
}
foreach pin [lrange $untimed 0 9] {
  puts "$check: reached by the loop but not timed in prune_loop: $pin"
}
puts "$check: [dict size $timed] endpoints timed, [llength $untimed] reached but untimed, [llength $odd] not one-cycle setup checks"

# Report the worst path. report_checks searches again and frees the paths found
# above, so take every figure from them first.
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set points [get_property $worst points]
puts [format "$check: worst path %s to %s, slack %+.1f ps, arrival %.1f ps, %d points" \
  [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
  $slack [get_property [lindex $points end] arrival] [llength $points]]
report_checks -path_group prune_loop -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/worst.rpt
puts "$check: worst path written to $out/worst.rpt"

# print the one-line result
set figure [format "prune_loop setup at SS: worst %+.1f ps, total %.1f ps over %d endpoints, %d failing;\
  %d exceptions touch it, %d arcs disabled, %d inputs untimed or not one-cycle" \
  $slack $total [dict size $timed] $failing [llength $touching] [llength $disabled] \
  [expr { [llength $untimed] + [llength $odd] }]]
if { $slack < 0 || [llength $touching] || [llength $disabled] || [llength $untimed] || [llength $odd] } {
  puts "$check: FAIL $figure"
  exit 1
}
puts "$check: PASS $figure"
