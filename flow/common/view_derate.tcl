# Derated checks in a timing view

# write_timing_model ignores set_timing_derate, so a view's setup and hold
# checks leave out the OCV of the constraints. tapir_derate_view times every
# input with the session's derates and without them, and adds the
# difference to that pin's checks in the view. Before it writes anything it
# checks the plain view against the session: with the derates removed,
# each check plus the pin's slack must give the same figure for every pin
# of one clock and check type (the period less the uncertainty), within
# 1 ps. The session's derates are removed when it returns.
proc tapir_input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {type property} [list setup_rising slack_max_$edge hold_rising slack_min_$edge] {
        set slack [get_property $port $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          dict set slacks $name $type $edge $slack
        }
      }
    }
  }
  return $slacks
}

proc tapir_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc tapir_derate_view {view label} {

  # Read the view's checks
  set stream [open $view r]
  set lines [split [read $stream] \n]
  close $stream
  set checks {}
  set pin ""
  set type ""
  set edge ""
  set related ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^\s*values\("([-0-9.]+)"\);} $line -> value]} {
      lappend checks [list $index $pin $related $type $edge $value]
      set edge ""
    }
    incr index
  }
  if {![llength $checks]} {
    error "$label: found no input check in $view"
  }

  # Time each input from the edge at its clock pin
  set clocks [dict create]
  foreach check $checks {
    dict set clocks [lindex $check 1] [lindex $check 2]
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[dict exists $clocks $name]} {
      set_input_delay 0 -clock [get_clocks [dict get $clocks $name]] $port
    }
  }
  set derated [tapir_input_slacks]
  unset_timing_derate
  set plain [tapir_input_slacks]

  # Check the plain view against the session
  # A setup check plus the pin's slack is the period less the setup
  # uncertainty, and a hold check plus its slack is less the hold
  # uncertainty, the same for every pin of one clock.
  set sums [dict create]
  set missing {}
  foreach check $checks {
    lassign $check index pin related type edge value
    if {![dict exists $plain $pin $type $edge] || ![dict exists $derated $pin $type $edge]} {
      lappend missing "$pin $type $edge"
      continue
    }
    set slack [dict get $plain $pin $type $edge]
    dict lappend sums "$related $type" [expr {$type eq "setup_rising" ? $value + $slack : -$value - $slack}]
  }
  if {[llength $missing]} {
    error "$label: [llength $missing] checks of the view have no path in the session, [lindex $missing 0] first"
  }
  set worst 0.0
  set mismatches {}
  dict for {key values} $sums {
    set middle [tapir_median $values]
    foreach sum $values {
      set worst [expr {max($worst, abs($sum - $middle))}]
      if {abs($sum - $middle) > 1.0} {
        lappend mismatches [format "%s: %.2f ps against %.2f ps" $key $sum $middle]
      }
    }
    puts [format "%s: %s checks of %s give %.2f ps with their slack" $label [llength $values] $key $middle]
  }
  if {[llength $mismatches]} {
    error "$label: [llength $mismatches] checks of the view differ from the session by over 1 ps, [lindex $mismatches 0] first"
  }

  # Write each check derated
  set shifted 0.0
  foreach check $checks {
    lassign $check index pin related type edge value
    set shift [expr {[dict get $plain $pin $type $edge] - [dict get $derated $pin $type $edge]}]
    set shifted [expr {max($shifted, $shift)}]
    set line [lindex $lines $index]
    regexp {^(\s*values\(")[-0-9.]+("\);.*)$} $line -> head tail
    lset lines $index [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
  }
  set stream [open $view w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts [format "%s: %d checks derated, by up to %.2f ps; the plain view is within %.3f ps of the session" \
    $label [llength $checks] $shifted $worst]
}
