# Bank cell count after synthesis

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Classify each cell
set counts [dict create total 0 flops 0 buffers 0 clock_gates 0 slvt 0 area 0.0]
set modules [dict create]

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]

  dict incr counts total
  dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[string match {DFF*} $name] || [string match {SDF*} $name] || [string match {DHL*} $name]} {
    dict incr counts flops
  } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    dict incr counts buffers
  }

  # Count by unit, the first level of the hierarchy
  set unit [lindex [split [$inst getName] /] 0]
  if {$unit eq [$inst getName]} {
    set unit tapir_bank
  }
  dict incr modules $unit
}

# Report the counts
puts "cells total [dict get $counts total]"
puts "cells flops [dict get $counts flops]"
puts "cells buffers_inverters [dict get $counts buffers]"
puts "cells clock_gates [dict get $counts clock_gates]"
puts [format "cells slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts [format "cells area_um2 %.1f" [dict get $counts area]]
foreach unit [lsort [dict keys $modules]] {
  puts "cells unit $unit [dict get $modules $unit]"
}
