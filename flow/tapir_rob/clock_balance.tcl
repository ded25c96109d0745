# Clock group balance

# The tree builder builds the tree under each clock gate on its own and
# hangs the gates and the banks on one macro tree, which it balances against
# the plain registers only coarsely: after the tree the groups' mean
# arrivals at the slow corner spread over about 150 ps, and hold repair ran
# out of buffers. These procedures delay the early groups with buffers at
# their roots, a group being the registers below one clock gate, or the
# registers on one leaf net of the plain tree, and delay each bank's clock
# pin until its registers, the bank's own insertion delay later, arrive
# with the top's.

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

# Late arrival of each handle: the mean over its registers, or for a bank
# its clock pin plus its own insertion delay
proc tapir_clock_arrivals {members banks bank_latency} {
  set arrivals [dict create]
  dict for {handle pins} $members {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [tapir_clock_late $pin]}]
    }
    dict set arrivals $handle [expr {$sum / [llength $pins]}]
  }
  foreach bank $banks {
    set pin [get_pins [[lindex $bank 1] getName]/clk]
    dict set arrivals $bank [expr {[tapir_clock_late $pin] + $bank_latency}]
  }
  return $arrivals
}

# Add one delay buffer in front of a handle: at a clock gate's or a bank's
# clock pin, or in front of the registers of a leaf net, not of the other
# loads that the net may have. A bank's buffers stand at the near edge of
# the top region, where the rows are. The first one drives the wire to the
# bank's pin, up to 150 um across the inner bank, so it is a drive-12
# buffer, and later ones go in front of it. The delay of that wire is not
# common to the bank's branches inside, and on a drive-4 buffer flat
# timing missed hold inside the outer banks by 3 ps at the fast corner.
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
    lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Balance the clk groups and the banks to the latest group at the slow
# corner. Each round adds one buffer to every handle that is still early by
# more than the tolerance and half its last step, so that no handle ends
# later than the target.
proc tapir_clock_balance {bank_latency tolerance} {
  set block [ord::get_db_block]
  set members [tapir_clock_members clk]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tapir_bank"} {
      lappend banks [list bank $inst]
    }
  }
  set arrivals [tapir_clock_arrivals $members $banks $bank_latency]
  set target 0.0
  dict for {handle arrival} $arrivals {
    if {[lindex $handle 0] ne "bank"} {
      set target [expr {max($target, $arrival)}]
    }
  }
  puts [format "clock_balance: %d groups, target %.1f ps, bank insertion delay %.1f ps" \
    [dict size $members] $target $bank_latency]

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
    puts [format "clock_balance: round %d, %d handles delayed" $round $delayed]
    if {$delayed == 0} {
      break
    }
    estimate_parasitics -placement
    set before $arrivals
    set arrivals [tapir_clock_arrivals $members $banks $bank_latency]
    dict for {handle arrival} $arrivals {
      if {$arrival > [dict get $before $handle] + 1.0} {
        dict set steps $handle [expr {$arrival - [dict get $before $handle]}]
      }
    }
  }

  # Report what is left
  set means {}
  dict for {handle arrival} $arrivals {
    if {[lindex $handle 0] eq "bank"} {
      puts [format "clock_balance: %s registers at %.1f ps" [[lindex $handle 1] getName] $arrival]
    } else {
      lappend means $arrival
    }
  }
  puts [format "clock_balance: %d buffers added, group means %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}
