# Top clock tree, after

# Read the constraints on the built tree. The port budgets then count from
# the registers' mean arrival. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Split off far clock sinks
# The tree builder now and then hangs a register on a leaf whose buffer
# stands over 100 um away (one leaf of the translation unit's response
# gate reached 143 ps of slew at the typical corner). Every register or
# clock gate more than 60 um from its leaf buffer gets a leaf buffer of its
# own among its neighbours, and sinks within 20 um of each other share one.
# A bank's clock pin is left to the balance below: a buffer at the pin,
# over the channel, would only be legalized back into the top region,
# after the balance had counted its wire.
# The new buffer hangs on the net that feeds the old leaf buffer, so the
# moved sinks keep about their arrival: a buffer after the leaf made them
# 25 ps late, and hold repair stalled on a scan path into them.
set far_limit [ord::microns_to_dbu 60]
set share_limit [ord::microns_to_dbu 20]
set far_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  # Group the far sinks greedily around the first of each group
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $share_limit} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [odb::dbInst_create $block $far_master clk_far$split]
    set far_net [odb::dbNet_create $block clk_far_net$split]
    $far_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $far_net
    foreach sink $group {
      [lindex $sink 0] connect $far_net
    }
    $buffer setLocation [expr {$x - [$far_master getWidth] / 2}] [expr {$y - [$far_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %d sinks of %s moved to clk_far%d at (%.1f, %.1f), fed from %s" \
      [llength $group] [$net getName] $split {*}$location [$parent getName]]
    incr split
  }
}
puts "cts_post: $split buffers for far clock sinks"
global_connect
estimate_parasitics -placement

# Repeat the tree's long wires
# The tree builder leaves some of its upper nets long: on the eleventh
# build a BUFx8 drove two leaf buffers 100 and 124 um away, whose edge was
# 108 ps at SS on the estimate and 145 ps extracted, and the extraction made
# that branch 12.6 ps slower than the estimate, which the balance below
# could not see; the other side's long net came out 7.8 ps faster. Every
# clock net whose sinks lie more than 70 um from its driver gets a drive-12
# repeater halfway to them, sinks within 30 um of each other sharing one,
# so that no clock wire of the tree runs much over 35 um to a sink. Bank
# clock pins are left to the balance, which drives the outer ones on a
# wide wire.
set long_limit [ord::microns_to_dbu 70]
set group_limit [ord::microns_to_dbu 30]
set repeated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $long_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_limit} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach sink $group {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
      -buffer_name clk_repeat$repeated -net_name clk_repeat_net$repeated \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    puts [format "cts_post: %d sinks of %s repeated by clk_repeat%d at (%.1f, %.1f)" [llength $group] \
      [$net getName] $repeated [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr repeated
  }
}
puts "cts_post: $repeated repeaters on long clock wires"
global_connect
estimate_parasitics -placement

# Balance the clk groups, then the banks
# Each outer bank's clock pin first gets its own wide wire and driver. A
# bank's registers arrive its mean insertion delay after its clock pin,
# which the bank flow measured on the routed bank against the edge at the
# pin, at each corner.
source flow/tapir_rob/geometry.tcl
source flow/tapir_rob/clock_balance.tcl
set view_dir [file dirname [lsearch -inline -glob $::env(SLOW_LIB_FILES) *tapir_bank_slow.lib]]
set bank_tables [tapir_bank_tables $view_dir]
tapir_wide_bank_clocks
tapir_estimate_parasitics
tapir_clock_balance 10.0
tapir_bank_balance $bank_tables

# Delay clk_csr at its root until its registers' mean arrival matches that
# of the clk registers at the slow corner, because the register clock is the
# chip's divide-by-two of clk with aligned edges. Every clk_csr register
# sees the same added delay, so the chain beside the port is sized by the
# arrival at the tree's root alone, and the means are measured once before
# and once after. The root's arrival is the late one, which carries the 5%
# derate, while the mean lies midway between early and late.
set port [[ord::get_db_block] findBTerm clk_csr]
set port_box [[lindex [$port getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [$port_box xCenter]] \
  [ord::dbu_to_microns [expr {[$port_box yCenter] - 5000}]]]
set root_pin ""
foreach iterm [[$port getNet] getITerms] {
  set root_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
if {$root_pin eq ""} {
  error "cts_post: clk_csr drives no tree"
}
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_csr slow]}]
set start [get_property $root_pin arrival_max_rise]
puts [format "cts_post: clk_csr mean arrival %.1f ps before clk's" $gap]
set added 0.0
set last_step 10.0
set step 0
while {1.05 * $gap - $added > $last_step / 2} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
    -buffer_name clk_csr_delay$step -net_name clk_csr_delay$step
  tapir_estimate_parasitics
  set previous $added
  set added [expr {[get_property $root_pin arrival_max_rise] - $start}]
  set last_step [expr {$added - $previous}]
  incr step
  if {$last_step <= 0 || $step > 60} {
    error "cts_post: the delay buffers on clk_csr do not close the gap ($added of $gap ps after $step)"
  }
}
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_csr slow]}]
puts [format "cts_post: %d delay buffers on clk_csr add %.1f ps, gap now %.1f ps" $step $added $gap]

# Cut the long bank wires at the region's edge, see edge_repeaters.tcl
source flow/tapir_rob/edge_repeaters.tcl

# Measure the budgets from the new arrivals, then repair and legalize
# The repeaters leave new wires between their drivers and the edge, which
# the design repair sees before the hold repair buffers behind them: on
# the sixth build, without it, 248 pins were over the slew limit on the
# placement estimate after the tree.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
tapir_estimate_parasitics
repair_design_helper
tapir_estimate_parasitics
repair_timing_helper
detailed_placement
check_placement -verbose
