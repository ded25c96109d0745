# Bank supply landing points

# List the points where the top's power grid lands on each bank's M5
# straps, in the bank's own coordinates, for the bank's IR run: the bank is
# fed only where the top feeds it, so that the two levels' drops add up.
# Every via from M6 down to M5 inside a bank is one landing point. The
# points of the placement with the fewest points on a supply are written as
# the bank's power sources.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(LANDING_STAGE)] ? $::env(LANDING_STAGE) : "2_floorplan"}]
load_design $stage.odb 2_floorplan.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
puts "bank_landing: reading $stage.odb"

# Bottom and top routing layers of a via shape
proc tapir_via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

# Landing points of each bank in its own frame, by supply net
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tapir_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "bank_landing: found [llength $banks] banks, expected 8"
}
set landing [dict create]
foreach inst $banks {
  set box [$inst getBBox]
  set master [$inst getMaster]
  foreach net {VDD VSS} {
    dict set landing [$inst getName],$net {}
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        lassign [tapir_via_layers $sbox] bottom top
        if {$bottom ne $m5 || $top ne $m6} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
          continue
        }

        # Undo the placement: shift to the bank's corner, then mirror
        set local_x [expr {$x - [$box xMin]}]
        set local_y [expr {$y - [$box yMin]}]
        switch [$inst getOrient] {
          R0 {}
          MX {set local_y [expr {[$master getHeight] - $local_y}]}
          MY {set local_x [expr {[$master getWidth] - $local_x}]}
          R180 {
            set local_x [expr {[$master getWidth] - $local_x}]
            set local_y [expr {[$master getHeight] - $local_y}]
          }
          default {error "bank_landing: [$inst getName] has orientation [$inst getOrient]"}
        }
        dict lappend landing [$inst getName],[$net getName] \
          [list [ord::dbu_to_microns $local_x] [ord::dbu_to_microns $local_y]]
      }
    }
  }
}

# Report each placement and pick the sparsest
set chosen ""
set fewest -1
puts [format "bank_landing: %-8s %-5s %6s %6s" bank orient VDD VSS]
foreach inst $banks {
  set name [$inst getName]
  set vdd [llength [dict get $landing $name,VDD]]
  set vss [llength [dict get $landing $name,VSS]]
  puts [format "bank_landing: %-8s %-5s %6d %6d" $name [$inst getOrient] $vdd $vss]
  if {$vdd == 0 || $vss == 0} {
    error "bank_landing: $name has no landing point on one of its supplies"
  }
  if {$fewest < 0 || min($vdd, $vss) < $fewest} {
    set fewest [expr {min($vdd, $vss)}]
    set chosen $name
  }
}

# Write the sources for the bank's sign-off
set file [file join $::env(RESULTS_DIR) tapir_bank_landing.toml]
set stream [open $file w]
puts $stream "# Landing points of the Tapir-ROB top's power grid on the bank's M5 straps,"
puts $stream "# in the bank's own coordinates, written by scripts/bank_landing.tcl from"
puts $stream "# the placement of $chosen. Do not edit: rerun the top's floorplan."
puts $stream "\[power.sources\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [lsort -real -index 1 [lsort -real -index 0 [dict get $landing $chosen,$net]]] {
    lassign $point x y
    lappend points [format {["M5", %.3f, %.3f]} $x $y]
  }
  puts $stream "$net = \[\n  [join $points ",\n  "]\n\]"
}
close $stream
puts "bank_landing: wrote $file from $chosen"
