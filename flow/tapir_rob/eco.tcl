# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_thread_count $::env(NUM_CORES)
source /opt/signoff/sdc.tcl

# Global route settings of the main route
# The incremental global route lays out the new nets' guides against the
# main route's usage, so it gets the main route's capacities too, with M6
# doubled over the banks (global_route.tcl).
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
set block [ord::get_db_block]
puts "top eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set rewired [dict create]
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Bank clock arrivals
# The tree was balanced on placement estimates, where the wire across the
# inner bank to an outer bank's clock pin runs on M5. It is routed on M6
# and M7 over the bank, and the pins' extracted arrivals came out 9 to 58 ps
# earlier than estimated, differently for each bank. Each bank's registers
# are brought back to the top's mean by taking out or adding drive-4 delay
# buffers in front of its clock pin, the count that leaves the smaller
# offset over both corners. A register's arrival is the middle of its early
# and late arrival, at each corner, as flat timing takes it. The bank's
# insertion is looked up in its table at the pin's extracted edge.
proc tapir_middle {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Swap the clock buffers to LVT
# The plan puts flops and clock buffers in LVT. The repair after global
# route buffered a long clock trunk net with an SLVT buffer (wire38049, a
# BUFx16f, on the fifth build). Each buffer or inverter that drives a
# clock net and is not LVT is swapped to its LVT twin, which has the same
# footprint and pins, before the bank arrivals are measured, so that the
# trim below sees the tree as it stays.
set clock_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((?:BUF|INV|CKINV)\w*_ASAP7_75t_)(SL|R)$} $master -> stem vt]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}L]
  if {$twin eq "NULL"} {
    error "top eco: no LVT twin of $master for the clock buffer [$inst getName]"
  }
  puts "top eco: clock buffer [$inst getName] from $master to [$twin getName]"
  $inst swapMaster $twin
  incr clock_swaps
}
puts "top eco: $clock_swaps clock buffers swapped to LVT"

source flow/tapir_rob/clock_balance.tcl
set view_dir [file dirname [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tapir_bank_slow.lib]]
set bank_tables [tapir_bank_tables $view_dir]

set top_mean [dict create]
foreach corner {slow fast} {
  dict set top_mean $corner [mean_clock_arrival clk $corner]
}
puts [format "top eco: top registers at %.1f ps slow and %.1f ps fast" \
  [dict get $top_mean slow] [dict get $top_mean fast]]

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trimmed 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "tapir_bank"} {
    continue
  }
  set name [$bank getName]

  # Walk the delay buffers up from the clock pin
  set chain {}
  set net [[$bank findITerm clk] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clk_balance_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }

  if {[llength $chain] == 0} {
    puts "top eco: $name has no delay buffers in front of its clock pin, left as it is"
    continue
  }

  # Offsets and the delay of each buffer at both corners
  set offset [dict create]
  set stage [dict create]
  foreach corner {slow fast} {
    set insertion [tapir_bank_insertion [dict get $bank_tables $corner] [tapir_pin_slew $name/clk $corner]]
    dict set offset $corner [expr {[tapir_middle $name/clk $corner] + $insertion - [dict get $top_mean $corner]}]
    set delays {}
    foreach buffer $chain {
      lappend delays [expr {[tapir_middle [$buffer getName]/Y $corner] - [tapir_middle [$buffer getName]/A $corner]}]
    }
    dict set stage $corner $delays
  }

  # Pick the count: positive takes out buffers behind the one that drives
  # the pin, negative adds buffers in front of it. A change must gain 2 ps.
  set costs [dict create]
  for {set count -2} {$count < [llength $chain]} {incr count} {
    set cost 0.0
    foreach corner {slow fast} {
      set delays [dict get $stage $corner]
      if {$count > 0} {
        set shift [tcl::mathop::+ {*}[lrange $delays 1 $count]]
      } elseif {$count < 0} {
        set shift [expr {$count * [tcl::mathop::+ 0.0 {*}$delays] / max(1, [llength $delays])}]
      } else {
        set shift 0.0
      }
      set cost [expr {max($cost, abs([dict get $offset $corner] - $shift))}]
    }
    dict set costs $count $cost
  }
  set best 0
  set best_cost [dict get $costs 0]
  dict for {count cost} $costs {
    if {$cost < $best_cost - 2.0} {
      set best $count
      set best_cost $cost
    }
  }
  puts [format "top eco: %s registers %+.1f ps slow and %+.1f ps fast from the top, %d delay buffers, change %+d, leaves %.1f ps" \
    $name [dict get $offset slow] [dict get $offset fast] [llength $chain] [expr {-$best}] $best_cost]

  # Take out buffers: each one's loads move to its input net
  for {set index 1} {$index <= $best} {incr index} {
    set buffer [lindex $chain $index]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    dict set rewired [$input getName] 1
    incr trimmed
  }

  # Add buffers in front of the one that drives the pin
  set first [lindex $chain 0]
  for {set index 0} {$index < -$best} {incr index} {
    set input [[$first findITerm A] getNet]
    lassign [$first getLocation] x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
      -load_pins [get_pins [$first getName]/A] -buffer_name clk_balance_trim -net_name clk_balance_trim \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    set output [[$buffer findITerm Y] getNet]
    $output setSigType CLOCK
    dict set rewired [$input getName] 1
    dict set rewired [$output getName] 1
    incr trimmed
  }
}
puts "top eco: $trimmed bank clock buffers taken out or added"

# Repeat the outer banks' outputs at the region's edge
# An outer bank's output runs 144 um across the channel and the inner
# bank, where no cell can stand, to the top region's edge. The main
# flow's repair put the net's first repeater at the height of its far
# load, up to 111 um above or below the bank pin, so the bank's driver
# carried that run too, and 20 pins missed the 0.32 ns slew limit in
# sign-off (0.388 ns at SS, fifth build). Each outer bank output whose
# loads reach 80% of the limit on the extracted wires gets a repeater in
# the top region at the pin's own height, 1 um in from the region's edge,
# which then drives every load of the net.
source flow/tapir_rob/geometry.tcl
lassign [tapir_top_region_dbu] region_west region_east
set die_box [$block getDieArea]
set die_middle [expr {([$die_box xMin] + [$die_box xMax]) / 2}]
set inset [ord::microns_to_dbu 1.0]
set edge_limit [expr {0.8 * 320.0}]
set edge_repeaters 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "tapir_bank"} {
    continue
  }
  set box [$bank getBBox]
  if {[$box xMin] != [$die_box xMin] && [$box xMax] != [$die_box xMax]} {
    continue
  }
  set west [expr {[$box xMax] < $die_middle}]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    set worst 0.0
    set bank_load 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [$load getInst] ne $bank} {
        set bank_load 1
      }
      if {[$load isInputSignal] && [$load getInst] ne $bank} {
        set pin [sta::find_pin [$load getName]]
        lappend loads $pin
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    # A net that reaches another bank or a port keeps its route.
    if {![llength $loads] || $worst <= $edge_limit || $bank_load || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "top eco: no place for [$iterm getName]"
    }
    set x [expr {$west ? $region_west + $inset : $region_east - $inset}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads \
      -buffer_name edge_repeater -net_name edge_line \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    dict set rewired [$net getName] 1
    dict set rewired [[[$buffer findITerm Y] getNet] getName] 1
    puts [format "top eco: %s at %.1f ps, repeater %s at (%.2f, %.2f) for %d loads" [$iterm getName] $worst \
      [$buffer getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $loads]]
    incr edge_repeaters
  }
}
puts "top eco: $edge_repeaters repeaters at the region's edge for outer bank outputs"

# Repeat the bank inputs at the region's edge
# The bank's timing views carry no slew limit on its pins, so neither the
# flow's repair nor the top's sign-off looks at the edge that reaches a
# bank input, while the bank's own input buffer behind the pin carries the
# kit's 0.32 ns limit. On the fifth build's extracted wires 575 of the
# 1,908 outer bank input pins (up to 867 ps) and 16 of the inner banks'
# were over that limit, and the slow edge cost the flat run 37.5 ps of
# setup through one net (xrsp_entry[21], a BUFx10 that feeds four banks,
# 495 ps at u_bank7's pin), which the views, written at an ideal input
# edge, do not show. With ECO_INPUT_SLEW set (in ps), each bank input
# whose edge is over it gets a repeater of its own in the top region at
# the pin's height, in one of three columns 1, 3 and 5 um in from the
# region's edge so that the legalizer need not spread them far: for an
# outer bank the wire is then the straight 144 um across the inner bank,
# for an inner bank a few um. Nets driven by a port or by another bank
# keep their route.
# The step is off by default. At 288 ps (869 repeaters) and at 400 ps
# (239) the incremental global route below was still in its maze passes
# after 28 and 14 minutes on the fifth build, when it was stopped, where
# the 152 output repeaters alone took under a minute (runs/top_eco.rst).
# These repeaters belong in the main flow's long-net step, before the
# detailed route.
set input_limit [expr {[info exists ::env(ECO_INPUT_SLEW)] ? $::env(ECO_INPUT_SLEW) : 1e30}]
set input_repeaters 0
set column [dict create 0 0 1 0]
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "tapir_bank"} {
    continue
  }
  set box [$bank getBBox]
  set outer [expr {[$box xMin] == [$die_box xMin] || [$box xMax] == [$die_box xMax]}]
  set west [expr {[$box xMax] < $die_middle}]
  set cell [expr {$outer ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew <= $input_limit} {
      continue
    }
    set step [expr {[dict get $column $west] % 3}]
    dict incr column $west
    set offset [expr {$inset + $step * [ord::microns_to_dbu 2.0]}]
    set x [expr {$west ? $region_west + $offset : $region_east - $offset}]
    lassign [$iterm getAvgXY] ok px y
    if {!$ok} {
      error "top eco: no place for [$iterm getName]"
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name edge_repeater -net_name edge_line \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    dict set rewired [$net getName] 1
    dict set rewired [[[$buffer findITerm Y] getNet] getName] 1
    puts [format "top eco: %s at %.1f ps, repeater %s (%s) at (%.2f, %.2f)" [$iterm getName] $slew \
      [$buffer getName] $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr input_repeaters
  }
}
puts "top eco: $input_repeaters repeaters at the region's edge for bank inputs"

# Repair slew, then hold, on the extracted wires
# The flow repaired with a 20% slew margin on fitted wire estimates, and a
# few dozen long nets still came out over the limit once extracted. Hold
# was repaired with a 15 ps margin on the estimates.
repair_design -slew_margin 10 -cap_margin 5 -verbose

# Upsize the drivers of the slew misses that repair left
# Most are inverters on the wires to an outer bank's pins, 150 to 230 um
# over the inner bank, where no buffer can stand, and the repair does not
# resize them. Each driver moves up its inverter or buffer sizes until its
# net meets the limit with a 10% margin.
proc tapir_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 5000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack] \
        && $slew > 0.9 * $limit} {
      dict set pins $pin $limit
    }
  }
  return $pins
}

set sizes {
  INV {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}
set upsized 0
dict for {pin limit} [tapir_slew_misses] {
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(\w+)$} $master -> family size vt]} {
    continue
  }
  set checked [list [get_pins $pin] [get_pins [$driver getName]/Y]]
  set ladder [dict get $sizes $family]
  foreach larger [lrange $ladder [expr {[lsearch $ladder $family$size] + 1}] end] {
    set worst [tcl::mathfunc::max {*}[lmap checked_pin $checked {get_property $checked_pin slew_max}]]
    if {$worst <= 0.9 * $limit} {
      break
    }
    set stronger [[ord::get_db] findMaster ${larger}_ASAP7_75t_$vt]
    if {$stronger eq "NULL"} {
      continue
    }
    $driver swapMaster $stronger
    incr upsized
  }
  puts [format "top eco: %s from %s to %s for %s" [$driver getName] $master [[$driver getMaster] getName] $pin]
}
puts "top eco: $upsized size steps on slew misses"
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
puts "top eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Legalize the new and resized cells, the rest locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check the placement
# The fillers are out until after the route, so this checks the changed
# cells against the logic, taps and rows: sites, rails and overlaps.
check_placement -verbose
puts "top eco: placement checked"

# Find the changed cells and their nets
# A net is routed again only where one of its pins is new, resized or
# moved, or where the bank clock trim rewired it. Every other wire stays,
# and the detailed router works on these nets alone in its first pass.
set changed {}
set moved 0
set far 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    lappend changed $inst
    lassign [lindex [dict get $before $name] 1] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      set far [expr {max($far, [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
    }
  }
}
set touched $rewired
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
puts [format "top eco: %d cells changed, %d of them moved, by %.2f um at most" [llength $changed] $moved $far]

# Clear the wires of those nets
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "top eco: [dict size $touched] nets to route again, wires of $cleared cleared"
# The repeaters bring about a thousand new nets to the region's edges. The
# incremental route is allowed what overflow ten rounds leave, as in the
# main flow's long-net step, and the report names where it stands; the
# detailed router then has to clear it, and its marker count is checked.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
puts "top eco: wrote 6_eco_placed.odb"
