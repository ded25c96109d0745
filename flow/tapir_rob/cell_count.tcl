# Top cell count after synthesis

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Count the top's own cells; the banks are macros and count at their level
set total 0
set flops 0
set clock_gates 0
set buffers 0
set slvt 0
set area 0.0
set banks 0
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr banks
    continue
  }
  set name [$master getName]
  incr total
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match ICG* $name]} {
    incr clock_gates
  } elseif {[string match DFF* $name] || [string match SDF* $name] || [string match DHL* $name]} {
    incr flops
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    incr buffers
  }

  # Unit: the first level of the hierarchy, or the top itself
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "tapir_rob"}]
  dict incr units $unit
}

puts "cells total $total"
puts "cells flops $flops"
puts "cells clock_gates $clock_gates"
puts "cells buffers_inverters $buffers"
puts [format "cells slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $total)}]]
puts [format "cells area_um2 %.1f" $area]
puts "cells banks $banks"
foreach unit [lsort [dict keys $units]] {
  puts "cells unit $unit [dict get $units $unit]"
}
