# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_start.spef
set block [ord::get_db_block]
puts "top eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Leave a top that already meets hold as it is
# A repair here sends the whole die through the detailed router again
# (about as long as the first route), so the stage runs only on a miss.
if {[sta::worst_slack_cmd min] >= 0.0} {
  set marker [open $::env(RESULTS_DIR)/6_eco_skipped w]
  puts $marker [format "hold meets on the extracted wires (worst %.1f ps), no ECO" [sta::worst_slack_cmd min]]
  close $marker
  puts "top eco: hold meets, nothing to repair"
  exit
}

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair hold on the extracted wires
# A slew repair here as well (1,768 buffers, 5,565 nets to route again)
# left the incremental global route running for over half an hour, so this
# stage repairs hold alone.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 5 -setup_margin 0 -skip_buffer_removal -skip_gate_cloning -verbose
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and the rest of the routing stands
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

# Clear the wires of every net on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top eco: rerouting [dict size $touched] nets"
global_route -end_incremental

# Route, fill
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "top eco: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "top eco: wrote 6_1_fill.odb"
