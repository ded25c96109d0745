# Bank port buffers at their pins

# Global placement puts an input port's buffer where its loads pull it. On
# the sixth bank build 170 of the 477 input buffers stood more than 20 um
# inside the bank, up to 94 um (commit_grant), and that wire hung on the
# top's net: flat timing found 95 outer bank input buffers over the slew
# limit behind their pins, and the late bank inputs of the budget check
# (pred_hit, pred_entry, bdone_entry) were among the farthest. Each port's
# buffer, the input's only load and the output's driver, is therefore put
# at its pin, just inside the core, before the design repair; the repair
# then drives the wire inside the bank from the buffer, and detailed
# placement legalizes it beside the pin. The top's net ends at the pin.
proc tapir_port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} {
      return ""
    }
    set iterm [lindex $iterms 0]
  } else {
    set iterm ""
    foreach other $iterms {
      if {[$other isOutputSignal]} {
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  set inst [$iterm getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc tapir_port_cells_at_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set skipped {}
  set distance 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT}} {
      continue
    }
    set inst [tapir_port_buffer $bterm]
    if {$inst eq ""} {
      if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
        lappend skipped [$bterm getName]
      }
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "port_cells: [$bterm getName] has no pin"
    }
    set master [$inst getMaster]
    set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    set distance [expr {max($distance, abs($old_x - $x) + abs($old_y - $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts [format "port_cells: %d port buffers put at their pins, the farthest moved %.1f um" \
    $moved [ord::dbu_to_microns $distance]]
  puts "port_cells: [llength $skipped] signal ports without a port buffer: [lrange $skipped 0 9]"
  if {$moved < 900} {
    error "port_cells: only $moved port buffers found"
  }
}

if {![info exists ::tapir_port_cells_procs_only]} {
  tapir_port_cells_at_pins
}
