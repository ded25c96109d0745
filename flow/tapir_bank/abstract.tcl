# Bank abstract views of one corner

# Take one corner per session: with both loaded, the fast view would get
# the slow clock-to-output
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "bank abstract: name one corner, not '$view_corner'"
}
set source_odb [expr {[info exists ::env(BANK_ABSTRACT_ODB)] ? $::env(BANK_ABSTRACT_ODB) : "3_place.odb"}]
puts "bank abstract: $view_corner views from $source_odb"

# Load the placed bank
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source_odb
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints without drivers, which write_timing_model would count
# into every arc. A routed bank is timed on its tree and its extracted
# wires, a placed one on estimates with an ideal clock.
set ::tapir_timing_view 1
if {[string match 6_* $source_odb]} {
  set ::clock_tree_built 1
  read_sdc constraints/tapir_bank_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc constraints/tapir_bank_func.sdc
  estimate_parasitics -placement
}

# Write the Liberty and LEF views
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name tapir_bank_$view_corner $::env(RESULTS_DIR)/tapir_bank_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tapir_bank.lef

# Derate the input checks
# write_timing_model ignores set_timing_derate, so the views' setup and
# hold checks came out up to 37 ps optimistic against flat timing with the
# 5% OCV of the constraints. This step comes before the clock pin gets its
# driving cell below, which adds its own delay to every register's clock. Each input is timed from the clock pin with
# and without the derates, and the difference goes into that pin's checks
# in the view. With the derates removed, every check of the view must
# equal the bank's own timing within 1 ps, or the view is not written.
set period [get_property [get_clocks clk] period]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
proc tapir_input_checks {period} {
  set checks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {[string is double -strict $setup] && abs($setup) < 1e6} {
        dict set checks $name setup_rising $edge [expr {$period - 35.0 - $setup}]
      }
      if {[string is double -strict $hold] && abs($hold) < 1e6} {
        dict set checks $name hold_rising $edge [expr {-($hold + 8.0)}]
      }
    }
  }
  return $checks
}
set derated [tapir_input_checks $period]
unset_timing_derate
set plain [tapir_input_checks $period]

# Read the view's checks, and write each one derated
set view $::env(RESULTS_DIR)/tapir_bank_$view_corner.lib
set stream [open $view r]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set edge ""
set written {}
set compared 0
set worst_plain 0.0
set worst_shift 0.0
set mismatches {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    if {![dict exists $plain $pin $type $edge] || ![dict exists $derated $pin $type $edge]} {
      lappend mismatches "$pin $type $edge: no path in the bank's own timing"
    } else {
      set own [dict get $plain $pin $type $edge]
      set shift [expr {[dict get $derated $pin $type $edge] - $own}]
      set worst_plain [expr {max($worst_plain, abs($value - $own))}]
      set worst_shift [expr {max($worst_shift, $shift)}]
      if {abs($value - $own) > 1.0} {
        lappend mismatches [format "%s %s %s: view %.2f ps, bank %.2f ps" $pin $type $edge $value $own]
      }
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr compared
    }
    set edge ""
  }
  lappend written $line
}
puts [format "bank abstract: %d checks derated, by up to %.2f ps; the plain view is within %.3f ps of the bank" \
  $compared $worst_shift $worst_plain]
if {[llength $mismatches]} {
  puts "bank abstract: [llength $mismatches] checks differ from the bank's own timing by over 1 ps:"
  foreach mismatch [lrange $mismatches 0 19] {
    puts "  $mismatch"
  }
  error "bank abstract: the $view_corner view does not match the bank's own timing"
}
if {$compared == 0} {
  error "bank abstract: found no input check to derate in the $view_corner view"
}
set stream [open $view w]
puts -nonewline $stream [join $written \n]
close $stream

# Restore the derates of the constraints for the insertion delay
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x21 */fakeregfile_32x46}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells


# Measure the insertion delay to the registers
# The top balances each bank by the mean arrival at its registers, which
# lies well above the middle of the view's shortest and longest clock tree
# path (254 ps for the longest at the slow corner, against 162 ps for the
# shortest, which ends at an SRAM). A register's arrival is the middle of
# its early and late arrival, as flat timing takes it.
proc tapir_register_insertion {} {
  set count 0
  set late_sum 0.0
  set middle_sum 0.0
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $reference] || [string match ICG* $reference]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set late_sum [expr {$late_sum + $late}]
    set middle_sum [expr {$middle_sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "bank abstract: no register clock pins to measure"
  }
  return [list $count [expr {$late_sum / $count}] [expr {$middle_sum / $count}]]
}

if {[string match 6_* $source_odb]} {

  # Tabulate the insertion against the edge at the clock pin
  # An outer bank's pin is reached over about 140 um of wire across the
  # inner bank, and its registers came 25 ps later than the inner banks' in
  # flat timing at the same pin arrival. The top looks up the edge that it
  # estimates at each pin. The table is measured before the driving cell
  # below is set, because a driving cell overrides the input transition.
  set table {}
  puts "bank abstract: transition ps, late ps, middle ps"
  foreach transition {5 10 20 40 60 80 120 160 200 240} {
    set_input_transition $transition [get_ports clk]
    lassign [tapir_register_insertion] count late middle
    lappend table [format "transition %.1f late %.2f middle %.2f" $transition $late $middle]
    puts [format "bank abstract: %6.1f %8.2f %8.2f" $transition $late $middle]
  }

  # Drive the clock pin as in the top, by a drive-4 buffer
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  lassign [tapir_register_insertion] count late middle
  puts [format "bank abstract: %d registers, mean insertion %.1f ps late and %.1f ps in the middle" \
    $count $late $middle]
  puts [format "bank abstract: the drive-4 buffer gives the clock pin a %.1f ps edge" \
    [get_property [get_ports clk] slew_max_rise]]

  # Write the figures
  set stream [open $::env(RESULTS_DIR)/tapir_bank_${view_corner}_clock.txt w]
  puts $stream [format "registers %d" $count]
  puts $stream [format "late %.2f" $late]
  puts $stream [format "middle %.2f" $middle]
  puts $stream [join $table \n]
  close $stream
}

# Widen each obstruction to the bank's full height, from the west end of
# its rows to the pin edge. The writer takes the box of the bank's shapes,
# which leaves strips along the long edges where the top could route, and
# which shifts with the pins and the fill of each run.
set block [ord::get_db_block]
set outline [format "RECT  %s 0 %s %s ;" [ord::dbu_to_microns [[$block getCoreArea] xMin]] \
  [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
set stream [open $::env(RESULTS_DIR)/tapir_bank.lef r]
set text [read $stream]
close $stream
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "bank abstract: no obstruction section in tapir_bank.lef"
}
set obstruction [regsub -all -line {RECT .*;} [string range $text $start $end] $outline]
set text [string replace $text $start $end $obstruction]
set stream [open $::env(RESULTS_DIR)/tapir_bank.lef w]
puts -nonewline $stream $text
close $stream
puts "bank abstract: wrote tapir_bank_$view_corner.lib, tapir_bank.lef and the insertion delay"
