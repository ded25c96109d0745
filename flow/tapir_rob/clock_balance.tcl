# Clock group balance

# The tree builder builds the tree under each clock gate on its own and
# hangs the gates and the banks on one macro tree, which it balances against
# the plain registers only coarsely: after the tree the groups' mean
# arrivals at the slow corner spread over about 150 ps, and hold repair ran
# out of buffers. These procedures delay the early groups with buffers at
# their roots, a group being the registers below one clock gate, or the
# registers on one leaf net of the plain tree. Each bank's clock pin is then
# delayed until its registers, the bank's own insertion delay later, arrive
# with the top's registers at both corners.

# Clock gates and clock buffers are the only cells between the clock port
# and a register. The handle of a register is the clock gate above it, or
# its own clock net where no gate is above it.
proc tapir_clock_handle {iterm} {
  set net [$iterm getNet]
  set leaf $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return [list net $leaf]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [list gate $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [list net $leaf]
    }
    set net [$input getNet]
  }
  return [list net $leaf]
}

# Late arrival of the rising edge at a pin in ps
proc tapir_clock_late {pin} {
  return [get_property $pin arrival_max_rise]
}

# The registers of one clock by handle, as register clock pins
proc tapir_clock_members {clock} {
  set members [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match u_bank* [get_full_name $pin]]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    if {[get_name [lindex [get_property $pin clock_domains] 0]] ne $clock} {
      continue
    }
    dict lappend members [tapir_clock_handle [sta::sta_to_db_pin $pin]] $pin
  }
  return $members
}

# Late arrival of each group: the mean over its registers
proc tapir_clock_arrivals {members} {
  set arrivals [dict create]
  dict for {handle pins} $members {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [tapir_clock_late $pin]}]
    }
    dict set arrivals $handle [expr {$sum / [llength $pins]}]
  }
  return $arrivals
}

# Add one delay buffer in front of a handle: at a clock gate's or a bank's
# clock pin, or in front of the registers of a leaf net, not of the other
# loads that the net may have. A bank's buffers stand at the near edge of
# the top region, where the rows are. The first one drives the bank's
# pin, so it is a drive-12 buffer, and later ones go in front of it. An
# outer bank's pin already has its own driver there (tapir_wide_bank_clocks),
# and its delay buffers go in front of that.
proc tapir_clock_delay {handle members name} {
  lassign $handle kind object
  if {$kind eq "gate"} {
    lassign [$object getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$object getName]/CLK] \
      -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  } elseif {$kind eq "bank"} {
    lassign [tapir_top_region_dbu] west east
    lassign [[$object findITerm clk] getAvgXY] found x y
    set x [expr {min(max($x, $west + 2000), $east - 2000)}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set driver ""
    foreach iterm [[[$object findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match clk_balance_* [$driver getName]]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
        -buffer_name $name -net_name $name -location $location
    } else {
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$object getName]/clk] \
        -buffer_name $name -net_name $name -location $location
    }
  } else {
    set pins [dict get $members $handle]
    lassign [tapir_group_place $pins] x y reach
    set cell [expr {$reach > [ord::microns_to_dbu 20] ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Where a register group's delay buffer stands, and how far it reaches
# The buffer stands at the middle of the group's registers. A group on one
# leaf net can spread: on the eleventh build a BUFx4 at the first of five
# registers reached the fifth 76 um away, and that pin's clock edge was
# 76.6 ps at SS and 60.35 ps at TT, over the 60 ps limit. A group whose
# farthest register lies more than 20 um from the middle gets a drive-12
# buffer, as the tree's own leaves are. Returns x, y and the reach in DBU.
proc tapir_group_place {pins} {
  set points {}
  foreach pin $pins {
    lappend points [[sta::sta_to_db_pin $pin] getAvgXY]
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  set reach 0
  foreach point $points {
    lassign $point found px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  return [list $x $y $reach]
}

# Balance the clk groups to the latest group at the slow corner. Each
# round adds one buffer to every group that is still early by more than
# the tolerance and half its last step, so that no group ends later than
# the target.
proc tapir_clock_balance {tolerance} {
  set members [tapir_clock_members clk]
  set arrivals [tapir_clock_arrivals $members]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "clock_balance: %d groups, target %.1f ps" [dict size $members] $target]

  set steps [dict create]
  set added 0
  for {set round 0} {$round < 30} {incr round} {
    set delayed 0
    dict for {handle arrival} $arrivals {
      set step [expr {[dict exists $steps $handle] ? [dict get $steps $handle] : 20.0}]
      if {$target - $arrival > max($tolerance, $step / 2)} {
        tapir_clock_delay $handle $members clk_balance_$added
        incr added
        incr delayed
      }
    }
    puts [format "clock_balance: round %d, %d groups delayed" $round $delayed]
    if {$delayed == 0} {
      break
    }
    tapir_estimate_parasitics
    set before $arrivals
    set arrivals [tapir_clock_arrivals $members]
    dict for {handle arrival} $arrivals {
      if {$arrival > [dict get $before $handle] + 1.0} {
        dict set steps $handle [expr {$arrival - [dict get $before $handle]}]
      }
    }
  }
  set means [dict values $arrivals]
  puts [format "clock_balance: %d buffers added, group means %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

# Bank insertion tables
# The bank flow writes, for each corner, the mean insertion to the bank's
# registers against the transition at its clock pin. The result is a dict
# of corner to a list of transition and middle insertion pairs, in ps.
proc tapir_bank_tables {view_dir} {
  set tables [dict create]
  foreach corner {slow fast} {
    set path $view_dir/tapir_bank_${corner}_clock.txt
    if {![file exists $path]} {
      error "clock_balance: no $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set rows {}
    foreach {- transition late middle} [regexp -all -inline -line \
        {^transition ([0-9.]+) late ([0-9.]+) middle ([0-9.]+)$} $text] {
      lappend rows [list $transition $middle]
    }
    if {[llength $rows] < 2} {
      error "clock_balance: $path has no insertion table; write the bank's views again"
    }
    dict set tables $corner [lsort -real -index 0 $rows]
  }
  return $tables
}

# Insertion at a transition, interpolated linearly between the table's rows
proc tapir_bank_insertion {rows transition} {
  set first [lindex $rows 0 0]
  set last [lindex $rows end 0]
  if {$transition < $first || $transition > $last} {
    error [format "clock_balance: a %.1f ps edge at a bank clock pin lies outside the bank's table (%.1f to %.1f ps)" \
      $transition $first $last]
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low low_transition low_insertion
    lassign $high high_transition high_insertion
    if {$transition <= $high_transition} {
      return [expr {$low_insertion + ($high_insertion - $low_insertion) \
        * ($transition - $low_transition) / ($high_transition - $low_transition)}]
    }
  }
}

# Rising edge at a pin at one corner, in ps
proc tapir_pin_slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
}

# Middle of the early and late rising arrival at a pin at one corner, in ps
proc tapir_pin_middle {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# The banks of the top, as handles
proc tapir_banks {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tapir_bank"} {
      dict set found [$inst getName] $inst
    }
  }
  set banks {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend banks [list bank [dict get $found $name]]
  }
  return $banks
}

# Outer banks: those whose clock pin lies more than half a bank width from
# the top region, across the inner bank
proc tapir_outer_banks {} {
  lassign [tapir_top_region_dbu] west east
  set reach [ord::microns_to_dbu [expr {[lindex [tapir_bank_size] 0] / 2}]]
  set outer {}
  foreach handle [tapir_banks] {
    lassign [[[lindex $handle 1] findITerm clk] getAvgXY] found x y
    if {$x < $west - $reach || $x > $east + $reach} {
      lappend outer [lindex $handle 1]
    }
  }
  return $outer
}

# Drive each outer bank's clock pin from the top region's edge
# The wire runs about 140 um over the inner bank, where no buffer can stand,
# and on a drive-12 buffer at minimum width its edge reached 128 to 175 ps
# at the pin in flat timing at SS. It gets the kit's strongest buffer and a
# rule of 0.16 um width and double spacing on M6 and M7, which takes much
# of the coupling to the outer bus beside it (its extracted resistance is
# given below with the estimate's factors). Twice the minimum width (64 nm) is not in the layers' width tables,
# and the kit's deck rejects short pieces of it (M6.W.3, M7.W.3).
proc tapir_wide_bank_clocks {} {
  set tech [ord::get_db_tech]
  if {[[ord::get_db_block] findNonDefaultRule tapir_clock_wide] eq "NULL"} {
    create_ndr -name tapir_clock_wide -width {M6:M7 0.16} -spacing {M6:M7 *2}
  }
  lassign [tapir_top_region_dbu] west east
  foreach bank [tapir_outer_banks] {
    lassign [[$bank findITerm clk] getAvgXY] found x y
    set x [expr {min(max($x, $west + 2000), $east - 2000)}]
    set name clk_balance_[$bank getName]_drive_
    set driver [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L \
      -load_pins [get_pins [$bank getName]/clk] -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    set net [[$driver findITerm Y] getNet]
    $net setSigType CLOCK
    assign_ndr -ndr tapir_clock_wide -net [$net getName]
    puts [format "clock_balance: %s drives %s from (%.1f, %.1f) on %s" [$driver getName] \
      [$bank getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$net getName]]
  }
}

# Wire estimate of the wide clock nets
# The placement estimate knows no non-default rule and puts a clock wire on
# M5. Each wide net's estimate is scaled at both corners, its resistance by
# 0.47 and its capacitance by 0.7. The factors are fitted to the eleventh
# top build, whose four wide nets, extracted, gave 44.9 to 46.7 ps from the
# driver's input to the bank pin and an edge of 60.5 to 65.8 ps at the pin
# at SS (33.4 to 35.1 ps and 57.2 to 62.5 ps at FF). Its placement
# database, estimated with these factors, gives 46.7 and 60.9 ps at SS
# (34.3 and 57.2 ps at FF).
proc tapir_wide_parasitics {} {
  set resistance_scale 0.47
  set capacitance_scale 0.7
  set scene [sta::cmd_scene]
  foreach handle [tapir_banks] {
    set load [[lindex $handle 1] findITerm clk]
    set net [$load getNet]
    if {[$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set load [get_pins [[lindex $handle 1] getName]/clk]
    foreach corner {slow fast} {
      sta::set_cmd_scene [sta::find_scene $corner]
      set model [sta::find_pi_elmore $driver rise max]
      if {[llength $model] != 3} {
        error "clock_balance: no wire estimate on [$net getName] at the $corner corner"
      }
      lassign $model near resistance far
      set elmore [sta::find_elmore $driver $load rise max]
      foreach edge {rise fall} {
        sta::set_pi_model_cmd $driver $edge all [expr {$near * $capacitance_scale}] \
          [expr {$resistance * $resistance_scale}] [expr {$far * $capacitance_scale}]
        sta::set_elmore_cmd $driver $load $edge all \
          [expr {$elmore * $resistance_scale * $capacitance_scale}]
      }
    }
  }
  sta::set_cmd_scene $scene
}

proc tapir_estimate_parasitics {} {
  estimate_parasitics -placement
  tapir_wide_parasitics
}

# Bank offsets from the top's mean at both corners: for each bank, a dict
# of corner to the pin's edge, the pin's middle arrival, the insertion
# looked up at that edge, and the registers' offset, in ps
proc tapir_bank_offsets {banks tables top_mean} {
  sta::worst_slack_cmd max
  set offsets [dict create]
  foreach handle $banks {
    set pin [[lindex $handle 1] getName]/clk
    foreach corner {slow fast} {
      set slew [tapir_pin_slew $pin $corner]
      set arrival [tapir_pin_middle $pin $corner]
      set insertion [tapir_bank_insertion [dict get $tables $corner] $slew]
      dict set offsets $handle $corner [list $slew $arrival $insertion \
        [expr {$arrival + $insertion - [dict get $top_mean $corner]}]]
    }
  }
  return $offsets
}

proc tapir_worst_offset {corners} {
  set worst 0.0
  dict for {corner figures} $corners {
    set worst [expr {max($worst, abs([lindex $figures 3]))}]
  }
  return $worst
}

# Balance the banks against the top's mean at both corners
# A bank's registers arrive its insertion delay after its clock pin, looked
# up in the bank's table at the edge that the pin sees at each corner. Each
# round adds one delay buffer in front of every bank whose worse offset
# over both corners the buffer's last step would reduce by 2 ps or more. A
# register's arrival is the middle of its early and late arrival, as flat
# timing and the port budgets take it.
proc tapir_bank_balance {tables} {
  set banks [tapir_banks]
  set top_mean [dict create]
  foreach corner {slow fast} {
    dict set top_mean $corner [mean_clock_arrival clk $corner]
  }
  puts [format "clock_balance: top registers at %.1f ps slow and %.1f ps fast" \
    [dict get $top_mean slow] [dict get $top_mean fast]]
  set offsets [tapir_bank_offsets $banks $tables $top_mean]
  set steps [dict create]
  set added 0
  for {set round 0} {$round < 20} {incr round} {
    set delayed 0
    foreach handle $banks {
      set corners [dict get $offsets $handle]
      set step [expr {[dict exists $steps $handle] ? [dict get $steps $handle] : {slow 20.0 fast 12.0}}]
      set after 0.0
      dict for {corner figures} $corners {
        set after [expr {max($after, abs([lindex $figures 3] + [dict get $step $corner]))}]
      }
      if {$after < [tapir_worst_offset $corners] - 2.0} {
        tapir_clock_delay $handle {} clk_balance_bank_$added
        incr added
        incr delayed
      }
    }
    puts [format "clock_balance: bank round %d, %d banks delayed" $round $delayed]
    if {$delayed == 0} {
      break
    }
    tapir_estimate_parasitics
    set before $offsets
    set offsets [tapir_bank_offsets $banks $tables $top_mean]
    foreach handle $banks {
      set step [dict create]
      foreach corner {slow fast} {
        dict set step $corner [expr {[lindex [dict get $offsets $handle $corner] 3] \
          - [lindex [dict get $before $handle $corner] 3]}]
      }
      if {[dict get $step slow] > 1.0} {
        dict set steps $handle $step
      }
    }
  }

  # Report each bank
  puts "clock_balance: bank     corner  edge ps   pin ps  insertion ps  offset ps"
  foreach handle $banks {
    dict for {corner figures} [dict get $offsets $handle] {
      lassign $figures slew arrival insertion offset
      puts [format "clock_balance: %-8s %-6s %8.1f %8.1f %13.1f %+10.1f" [[lindex $handle 1] getName] \
        $corner $slew $arrival $insertion $offset]
    }
  }
  puts "clock_balance: $added delay buffers in front of the banks"
}
