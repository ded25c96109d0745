# Top repeaters at the region's edge, on the built tree

# A bank's pins face the top region. An outer bank's pins stand 144 um
# across the channel and the inner bank, where no cell can stand, so a wire
# between such a pin and the top's logic is that run plus its run inside
# the region. On the fifth build the driver of such a bank input stood up
# to 240 um from the pin, the routed wire reached 4.4 to 11.5 kOhm, and
# 575 of the 1,908 outer bank inputs were over the 0.32 ns slew limit in
# the flat run (up to 867 ps); the bank's timing views carry no slew limit
# on their pins, so no repair saw them. An outer bank's output carried its
# run to a first repeater at the height of its far load, up to 111 um above
# or below the pin, and 20 first loads were over the limit in sign-off.
#
# So each such wire is cut at the region's edge, at the pin's own height,
# before the global route:
# - every input of an outer bank gets a repeater there that drives the pin
#   alone, unless its driver is already a buffer or inverter of at least
#   six times the unit drive within INPUT_REACH of that point. The run
#   from that point to the pin is the same 144 um wherever the driver
#   stands; the sixth build chose by the driver's distance alone, and 129
#   outer bank inputs, each driven by a BUFx4 or a gate a few um inside
#   the edge, stayed over the limit in the flat run (up to 700 ps, behind
#   up to 90 um more of wire inside the bank to its input buffer).
# - every input of an inner bank whose driver stands more than
#   INNER_REACH from that point gets one. The point is beside the pin, and
#   the wire to it lies in the region's rows, where the flow's repair sees
#   the repeater's own limit.
# - every output of an outer bank whose farthest load stands more than
#   OUTPUT_REACH from that point gets a repeater there that drives all its
#   loads, unless the net also reaches a port or another bank. On the
#   sixth build a reach of 40 um left seven first loads 36 to 41 um above
#   or below the pin at 0.36 ns in sign-off, so the reach is now 20 um.
# Inputs driven by a port, a bank or a tie cell keep their wires. The
# repeaters stand in four columns, 1 to 4 um in from the edge, so the
# legalizer need not spread them far; the long-net step after the global
# route sizes them and the wires that feed them on its parasitics.

source flow/tapir_rob/geometry.tcl

set edge_input_reach [ord::microns_to_dbu 40]
set edge_inner_reach [ord::microns_to_dbu 80]
set edge_output_reach [ord::microns_to_dbu 20]
set edge_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
if {$edge_cell eq "NULL"} {
  error "edge_repeaters: no BUFx6f_ASAP7_75t_L in the libraries"
}

set block [ord::get_db_block]
lassign [tapir_top_region_dbu] edge_west edge_east
set die_box [$block getDieArea]
set die_middle [expr {([$die_box xMin] + [$die_box xMax]) / 2}]

# A pin's place, or its instance's centre
proc tapir_edge_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set edge_count [dict create input_outer 0 input_inner 0 output_outer 0]
set edge_column [dict create 0 0 1 0]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tapir_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "edge_repeaters: expected eight banks, found [llength $banks]"
}

foreach bank $banks {
  set box [$bank getBBox]
  set outer [expr {[$box xMin] == [$die_box xMin] || [$box xMax] == [$die_box xMax]}]
  set west [expr {[$box xMax] < $die_middle}]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set input [$iterm isInputSignal]
    if {!$input && !([$iterm isOutputSignal] && $outer)} {
      continue
    }

    # The repeater's place: the edge column, at the pin's height
    set step [expr {[dict get $edge_column $west] % 4}]
    set inset [ord::microns_to_dbu [expr {1.0 + $step}]]
    set x [expr {$west ? $edge_west + $inset : $edge_east - $inset - [$edge_cell getWidth]}]
    lassign [tapir_edge_xy $iterm] pin_x y

    if {$input} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
          || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [tapir_edge_xy $driver] driver_x driver_y
      set near [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$outer} {
        set strong [regexp {^(BUF|INV)x([0-9]+)} [[[$driver getInst] getMaster] getName] -> family drive]
        if {$strong && $drive >= 6 && $near <= $edge_input_reach} {
          continue
        }
      } elseif {$near <= $edge_inner_reach} {
        continue
      }
      set loads [list [sta::find_pin [$iterm getName]]]
      set kind [expr {$outer ? "input_outer" : "input_inner"}]
    } else {
      set loads {}
      set far 0
      set other_bank 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $bank} {
          continue
        }
        if {[[[$load getInst] getMaster] isBlock]} {
          set other_bank 1
        }
        lappend loads [sta::find_pin [$load getName]]
        lassign [tapir_edge_xy $load] load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
      }
      if {![llength $loads] || $other_bank || $far <= $edge_output_reach} {
        continue
      }
      set kind output_outer
    }

    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [$edge_cell getName] -load_pins $loads \
      -buffer_name edge_repeater -net_name edge_line \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
    dict incr edge_column $west
    dict incr edge_count $kind
  }
}
puts [format "edge_repeaters: %d for outer bank inputs, %d for inner bank inputs, %d for outer bank outputs" \
  [dict get $edge_count input_outer] [dict get $edge_count input_inner] [dict get $edge_count output_outer]]
