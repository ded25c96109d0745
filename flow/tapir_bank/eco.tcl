# Bank timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco_start.spef
set block [ord::get_db_block]
puts "bank eco: setup before"
report_worst_slack -max
report_tns

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup on the extracted wires
# Buffers are neither removed nor cloned away, so every change shows as a
# new or changed cell, whose nets are routed again below.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning -verbose
detailed_placement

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
if {[dict size $touched] == 0} {
  error "bank eco: repair changed nothing"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "bank eco: rerouting [dict size $touched] nets"
global_route -end_incremental

# Route, check antennas, fill
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "bank eco: unrouted nets remain"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "bank eco: wrote 6_1_fill.odb"
