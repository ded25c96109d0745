# Flat timing across the bank and the top

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {message} {
  puts "flat_timing: $message"
  flush stdout
}

set out [setting FLAT_OUT build/checks/flat_timing]
set threads [setting FLAT_THREADS 2]
set bank_count [setting FLAT_BANKS 8]
set platform_lib [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

# Liberty of one corner: both Vt flavours of the flows, and the SRAMs' only view
proc corner_libraries {corner} {
  global platform_lib
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavour {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files [file join $platform_lib asap7sc7p5t_${group}_${flavour}_${tag}_nldm_${date}.lib.gz]
    }
    lappend files [file join $platform_lib asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib]
  }
  foreach sram {fakeram7_64x256 fakeram7_64x21 fakeregfile_32x46} {
    lappend files [file join $platform_lib $sram.lib]
  }
  return $files
}

# The first file that exists, or ""
proc first_file {paths} {
  foreach path $paths {
    if {[file isfile $path]} {
      return $path
    }
  }
  return ""
}

proc level_netlist {level} {
  return [first_file [list build/signoff/$level/layout/final.v \
    build/$level/results/asap7/$level/base/6_final.v]]
}

# Sign-off extracts each corner, the flow one nominal set for both
proc level_parasitics {level corner} {
  set names [dict get {slow {SS slow WC} fast {FF fast BC}} $corner]
  set paths {}
  foreach name $names {
    lappend paths build/signoff/$level/parasitics/$name.spef
  }
  lappend paths build/$level/results/asap7/$level/base/6_final.spef
  return [first_file $paths]
}

# The driver starts one sta session for each mode and corner and collects
# their results. One corner a session, because OpenSTA mixes the corners'
# clock latencies when several are loaded.
if {![info exists ::env(FLAT_SESSION)]} {
  set started [clock seconds]
  set modes [setting FLAT_MODES "func=constraints/tapir_rob_func.sdc shift=constraints/tapir_rob_shift.sdc"]
  set corners [setting FLAT_CORNERS "slow fast"]
  set limit [setting FLAT_TIMEOUT 3600]
  set problems {}
  file mkdir $out

  # Find the inputs
  set top_netlist [setting FLAT_TOP_NETLIST [level_netlist tapir_rob]]
  set bank_netlist [setting FLAT_BANK_NETLIST [level_netlist tapir_bank]]
  foreach {name path} [list "top netlist" $top_netlist "bank netlist" $bank_netlist] {
    if {$path eq "" || ![file isfile $path]} {
      lappend problems "no $name ([expr {$path eq "" ? "neither sign-off layout nor flow results" : $path}])"
    } else {
      say "$name $path"
    }
  }
  foreach corner $corners {
    if {![dict exists {slow 1 fast 1} $corner]} {
      lappend problems "unknown corner $corner"
      continue
    }
    foreach level {tapir_rob tapir_bank} variable {FLAT_TOP_SPEF FLAT_BANK_SPEF} {
      set path [setting ${variable}_[string toupper $corner] [level_parasitics $level $corner]]
      if {$path eq "" || ![file isfile $path]} {
        lappend problems "no parasitics of $level at the $corner corner ([expr {$path eq "" ? "none found" : $path}])"
      } elseif {[file tail $path] eq "6_final.spef"} {
        say "$level parasitics at the $corner corner: $path, the flow's nominal extraction"
      } else {
        say "$level parasitics at the $corner corner: $path"
      }
      dict set parasitics $level $corner $path
    }
    foreach library [corner_libraries $corner] {
      if {![file isfile $library]} {
        lappend problems "missing Liberty file $library"
      }
    }
  }
  foreach spec $modes {
    lassign [split $spec =] mode sdc
    if {![file isfile $sdc]} {
      lappend problems "no constraints $sdc for mode $mode"
    }
  }

  # One session for each mode and corner
  set results {}
  if {![llength $problems]} {
    foreach spec $modes {
      lassign [split $spec =] mode sdc
      foreach corner $corners {
        set ::env(FLAT_SESSION) $mode
        set ::env(FLAT_CORNER) $corner
        set ::env(FLAT_SDC) $sdc
        set ::env(FLAT_TOP_NETLIST) $top_netlist
        set ::env(FLAT_BANK_NETLIST) $bank_netlist
        set ::env(FLAT_TOP_SPEF) [dict get $parasitics tapir_rob $corner]
        set ::env(FLAT_BANK_SPEF) [dict get $parasitics tapir_bank $corner]
        set log $out/${mode}_$corner.log
        say "session $mode at the $corner corner, $threads threads, log in $log"
        set session_started [clock seconds]
        if {[catch {open "|timeout $limit sta -no_init -no_splash -threads $threads -exit [info script] 2>@1" r} channel]} {
          lappend problems "$mode/$corner: could not start sta: $channel"
          continue
        }
        set handle [open $log w]
        set found {}
        set warnings {}
        while {[gets $channel line] >= 0} {
          puts $handle $line
          if {[string match "flat_timing: *" $line]} {
            puts "  [string range $line 13 end]"
            flush stdout
          } elseif {[regexp {^(RESULT|ARRIVAL|CLOCKPIN|BANKPIN|PROBLEM) } $line]} {
            lappend found $line
          } elseif {[regexp {^(Warning|Error):? ?(\d*)} $line -> kind number]} {
            dict lappend warnings "$kind $number" $line
          }
        }
        # Any message of the tools' own is a fault of the inputs: a SPEF
        # node that is not found, for one, leaves its net partly annotated.
        dict for {key lines} $warnings {
          lappend problems "$mode/$corner: [llength $lines] times '[lindex $lines 0]'"
        }
        close $handle
        set status 0
        if {[catch {close $channel} message options]} {
          set code [dict get $options -errorcode]
          set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        unset ::env(FLAT_SESSION)
        set seconds [expr {[clock seconds] - $session_started}]
        if {$status == 124} {
          lappend problems "$mode/$corner: the session took over $limit s"
        } elseif {$status != 0} {
          lappend problems "$mode/$corner: the session stopped with status $status (see $log)"
        }
        set checks {}
        foreach line $found {
          set fields [split $line]
          switch [lindex $fields 0] {
            RESULT {
              lassign $fields - check wns tns violations
              dict set checks $check 1
              lappend results [list $mode $corner $check $wns $tns $violations]
              if {$wns < 0} {
                lappend problems [format "%s/%s: %s slack %.1f ps, %d %s" $mode $corner $check $wns $violations [expr {$check eq "slew" ? "pins" : "endpoints"}]]
              }
            }
            PROBLEM {
              lappend problems "$mode/$corner: [join [lrange $fields 1 end]]"
            }
          }
        }
        foreach check {setup hold slew} {
          if {![dict exists $checks $check] && $status == 0} {
            lappend problems "$mode/$corner: no $check result in the session's output"
          }
        }
        set arrivals [lsearch -all -inline -regexp $found {^(ARRIVAL|CLOCKPIN) }]
        set pins [llength [lsearch -all $arrivals "CLOCKPIN *"]]
        if {$status == 0 && ($pins != $bank_count || ![llength [lsearch -all $arrivals "ARRIVAL top *"]])} {
          lappend problems "$mode/$corner: clock arrivals missing from the session's output"
        }
        set handle [open $out/arrivals_${mode}_$corner.txt w]
        foreach variable {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
          puts $handle "SOURCE $variable $::env($variable)"
        }
        puts $handle [join $arrivals \n]
        close $handle

        # Keep the times at the bank pins for bank_budgets.py
        set bank_lines [lsearch -all -inline $found "BANKPIN *"]
        set timed [lsort -unique [lmap line $bank_lines {lindex $line 1}]]
        if {$status == 0 && [llength $timed] != $bank_count} {
          lappend problems "$mode/$corner: bank pin times missing from the session's output"
        }
        set handle [open $out/bank_pins_${mode}_$corner.txt w]
        foreach variable {FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC} {
          puts $handle "SOURCE $variable $::env($variable)"
        }
        puts $handle [join $bank_lines \n]
        close $handle
        say "session $mode at the $corner corner took $seconds s"
      }
    }
  }

  # Summary
  if {[llength $results]} {
    say "results, slack in ps:"
    say [format "  %-6s %-6s %-6s %10s %12s %10s" mode corner check WNS TNS violations]
    foreach result $results {
      lassign $result mode corner check wns tns violations
      say [format "  %-6s %-6s %-6s %10.1f %12.1f %10d" $mode $corner $check $wns $tns $violations]
    }
  }
  foreach problem $problems {
    say "problem: $problem"
  }
  say "took [expr {[clock seconds] - $started}] s"
  if {[llength $problems]} {
    set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
    puts "CHECK FAIL flat_timing: [lindex $problems 0]$more"
    exit 1
  }
  puts "CHECK PASS flat_timing"
  exit 0
}

# Session of one mode and corner
set mode $::env(FLAT_SESSION)
set corner $::env(FLAT_CORNER)
set started [clock seconds]

proc problem {message} {
  puts "PROBLEM $message"
  flush stdout
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# The printed output of a command; an error in it stops the session
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    problem "[lindex $command 0] failed: $message"
    exit 1
  }
  return $text
}

# An arrival that a clock edge reaches: OpenSTA gives INF where none does
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# The parser's notes on the kit's Liberty (output pins with timing groups)
# say nothing about this design.
suppress_msg 1212 1140

# Read the corner's Liberty and both netlists
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design tapir_rob} message]} {
  problem "link_design failed: $message"
  exit 1
}
set banks [lsort [lmap cell [get_cells -filter "ref_name == tapir_bank"] {get_full_name $cell}]]
say "linked [llength [get_cells -hierarchical *]] cells, [llength $banks] bank copies ([elapsed])"
if {[llength $banks] != $bank_count} {
  problem "the top holds [llength $banks] copies of tapir_bank, not $bank_count"
  exit 1
}

# Read the parasitics of the top and of each bank copy
proc read_parasitics {} {
  global banks
  read_spef $::env(FLAT_TOP_SPEF)
  foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
  }
}
if {[catch read_parasitics message]} {
  problem "read_spef failed: $message"
  exit 1
}
say "read the parasitics of the top and [llength $banks] bank copies ([elapsed])"

# Constraints of the mode, as sign-off reads them after the clock tree
# The port budgets count from the mean clock arrival over every register,
# which here includes the banks' registers as well as the top's. The two
# means agree when the tree is balanced as planned, and check_targets.py
# reports how far apart they are.
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  problem "reading $::env(FLAT_SDC) failed: $message"
  exit 1
}
set_propagated_clock [all_clocks]
say "read $::env(FLAT_SDC) ([elapsed])"

# The SRAMs have a typical view only, so they get twice the derate, as in
# the bank's own constraints.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# A load set after the parasitics is timed wrongly until they are read again.
if {[catch read_parasitics message]} {
  problem "read_spef failed: $message"
  exit 1
}

# Free the clock gates that pass no rising edge
# OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1,
# which would leave every register behind a clock gate untimed in scan
# shift. Such a gate's SE is set to 0 instead, with its enable left free,
# which times the same CLK to GCLK arcs.
set blocked {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set clock_in [get_property [get_pins $name/CLK] arrival_max_rise]
  set clock_out [get_property [get_pins $name/GCLK] arrival_max_rise]
  if {[finite $clock_in] && ![finite $clock_out]} {
    lappend blocked [get_pins $name/SE]
  }
}
if {[llength $blocked]} {
  suppress_msg 1521
  set_case_analysis 0 $blocked
  say "freed [llength $blocked] clock gates held closed to rising edges ([elapsed])"
}

# Every loaded net is annotated
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set reading 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set reading 1
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set reading 0
    if {$count > 0} {
      problem "$count drivers are partly annotated"
    }
  } elseif {$reading && [string trim $line] ne ""} {
    set name [string trim $line]
    set loads 0
    # The tree builder's dummy loads (clkload*) drive no net at all.
    set net ""
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } elseif {[llength [set pin [get_pins -quiet $name]]] && [$pin net] ne "NULL"} {
      set net [$pin net]
    }
    if {[llength $net]} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    problem "unread annotation line: $line"
  }
}
if {[llength $unannotated]} {
  problem "[llength $unannotated] loaded nets carry no parasitics, first [lrange $unannotated 0 4]"
}
say "parasitics checked, [llength $unannotated] loaded nets unannotated ([elapsed])"

# Slack of each check, and the worst paths
set report $out/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
foreach {check side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  if {![finite $wns] || ![finite $tns] || ![string is integer -strict $violations]} {
    problem "no $check slack figures ($wns, $tns, $violations)"
    continue
  }
  puts [format "RESULT %s %.2f %.2f %d" $check $wns $tns $violations]
  say [format "%s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $wns $tns $violations]
  set ends [capture [list report_checks -path_delay $side -group_path_count 5 -format end]]
  foreach line [split $ends \n] {
    if {[regexp {^\S+ \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+} $line]} {
      say "  $line"
    }
  }
}
say "worst paths in $report ([elapsed])"

# Check signal slew at every pin, inside each bank copy too
# The bank's timing views carry no slew limit on its pins, so the top's
# sign-off never judges the edge that reaches a bank's input buffer, whose
# own pin carries the limit once both levels are read flat. The
# specification's 0.32 ns holds at every pin, as the kit's Liberty also
# gives it. The worst pin comes first, then the count of pins over.
set_max_transition 320 [current_design]
proc slew_lines {text} {
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew $slack]
    } else {
      problem "unread slew report line: $line"
    }
  }
  return $rows
}
set worst_rows [slew_lines [capture {report_check_types -max_slew -digits 2}]]
if {[llength $worst_rows] != 1} {
  problem "the slew report names [llength $worst_rows] worst pins, not one"
} else {
  lassign [lindex $worst_rows 0] worst_pin limit worst_slew worst_slack
  set over {}
  if {$worst_slack < 0} {
    set over [slew_lines [capture {report_check_types -max_slew -violators -digits 2}]]
  }
  puts [format "RESULT slew %.2f 0.0 %d" $worst_slack [llength $over]]
  say [format "slew: worst %.1f ps at %s (limit %.1f ps), %d pins over" $worst_slew $worst_pin $limit [llength $over]]
  set banks_over [dict create]
  set worst_over [dict create]
  foreach row $over {
    lassign $row pin limit slew slack
    set bank [expr {[regexp {^(u_bank[0-9]+)/} $pin -> name] ? $name : "top"}]
    dict incr banks_over $bank
    if {![dict exists $worst_over $bank] || [llength [dict get $worst_over $bank]] < 3} {
      dict lappend worst_over $bank [format "%s %.1f" $pin $slew]
    }
  }
  dict for {bank count} $banks_over {
    say "  slew: $count pins over in $bank, worst [join [dict get $worst_over $bank] {, }]"
  }
}

# Clock arrival at every register, by level
# Each register's arrival is the middle of its early and late rising
# arrival, in ps. Clock gates are no sinks.
set groups {}
set untimed 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set reference [get_property $cell ref_name]
  if {[string match ICG* $reference]} {
    continue
  }
  set name [get_full_name $cell]
  set group top
  foreach bank $banks {
    if {[string match $bank/* $name]} {
      set group $bank
      break
    }
  }
  set kind [expr {[string match fake* $reference] ? "sram" : "flop"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![finite $late] || ![finite $early]} {
    incr untimed
    if {$untimed <= 5} {
      say "no rising clock arrival at [get_full_name $pin]"
    }
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  dict lappend groups "$group $kind [join [lsort $clocks] ,]" [expr {($late + $early) / 2.0}]
}
if {$untimed} {
  problem "$untimed register clock pins get no rising clock edge"
}
dict for {key values} $groups {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "ARRIVAL %s %d %.2f %.2f %.2f" [join $key " "] [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}
# The top's arrival at each bank is taken at the cells inside the bank that
# its clk port drives, because a hierarchical pin has no timing of its own.
foreach bank $banks {
  set early {}
  set late {}
  foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $early] || ![finite [tcl::mathfunc::min {*}$early]] || ![finite [tcl::mathfunc::max {*}$late]]} {
    problem "no clock arrival at the clk port of $bank"
    continue
  }
  puts [format "CLOCKPIN %s %.2f %.2f" $bank [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
say "clock arrivals at [expr {[tcl::mathop::+ {*}[lmap values [dict values $groups] {llength $values}]]}] register clock pins ([elapsed])"

# Times at every bank pin, in ps
# A hierarchical pin has no timing of its own. An input is timed at the
# cells inside the bank that it drives, and an output at the cell inside the
# bank that drives it, so both figures include the short wire between that
# cell and the bank's pin. A pin that no path reaches is printed with its
# constant, as unloaded for an output that nothing outside the bank reads,
# or with X.
proc path_time {path method} {
  if {$path eq "NULL"} {
    return ""
  }
  set value [sta::time_sta_ui [$path $method]]
  return [expr {[finite $value] ? $value : ""}]
}

proc pin_ends {pin direction} {
  set bank [get_full_name [$pin instance]]
  set ends {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_hierarchical] && [string match $bank/* [get_full_name $other]] &&
        [get_property $other direction] eq $direction} {
      lappend ends $other
    }
  }
  $iterator finish
  return $ends
}

proc outside_loads {pin} {
  set bank [get_full_name [$pin instance]]
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_hierarchical] || [string match $bank/* [get_full_name $other]]} {
      continue
    }
    set direction [get_property $other direction]
    if {[$other is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

set bank_pins 0
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    if {$name eq "$bank/clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      problem "$name has direction $direction"
      continue
    }
    set ends [pin_ends $pin $direction]
    if {![llength $ends]} {
      puts "BANKPIN $bank $direction $name open"
      continue
    }
    set times {}
    if {$direction eq "input"} {
      foreach end $ends {
        set vertex [lindex [$end vertices] 0]
        set late [path_time [sta::vertex_worst_arrival_path $vertex max] arrival]
        set early [path_time [sta::vertex_worst_arrival_path $vertex min] arrival]
        if {$late ne "" && $early ne ""} {
          lappend times [list $late $early]
        }
      }
      if {[llength $times]} {
        set late [tcl::mathfunc::max {*}[lmap pair $times {lindex $pair 0}]]
        set early [tcl::mathfunc::min {*}[lmap pair $times {lindex $pair 1}]]
        puts [format "BANKPIN %s input %s %.2f %.2f" $bank $name $late $early]
        incr bank_pins
        continue
      }
    } else {
      if {[llength $ends] > 1} {
        problem "$name has [llength $ends] drivers inside the bank"
      }
      # Add the pin's slack to the arrival of its worst path: a path that
      # the graph hands out carries no required time of its own.
      set driver [lindex $ends 0]
      set arrival [path_time [sta::vertex_worst_slack_path [lindex [$driver vertices] end] max] arrival]
      set slack [get_property $driver slack_max]
      if {$arrival ne "" && [finite $slack]} {
        set required [expr {$arrival + $slack}]
        puts [format "BANKPIN %s output %s %.2f %.2f" $bank $name $arrival $required]
        incr bank_pins
        continue
      }
    }

    # Tell an output that nothing outside the bank reads from a fault
    set state [sta::pin_sim_logic_value [lindex $ends 0]]
    if {$direction eq "output" && ![llength [outside_loads $pin]]} {
      set state unloaded
    }
    puts "BANKPIN $bank $direction $name untimed $state"
  }
}
say "times at $bank_pins bank pins ([elapsed])"
exit 0
