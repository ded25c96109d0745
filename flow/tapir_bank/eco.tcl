# Bank timing ECO on the routed database

# The ECO swaps cells on the failing setup paths from LVT to their SLVT
# twins, timed on the extracted wires. The twins share the footprint and
# the pin shapes, so the routing stands as it is and only the GDS changes.
# A repair that resizes or buffers needs the routed database's guides,
# which no longer reach every pin of some nets (RSZ-0074).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_eco_start.spef
set db [ord::get_db]
set block [ord::get_db_block]
set margin 10
puts "bank eco: setup before"
report_worst_slack -max -digits 2
report_tns -digits 2

# Swap the LVT cells of each path under the margin (ps), worst first
set swapped 0
for {set round 1} {$round <= 50} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set name [$master getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [$master isSequential]} {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      puts "bank eco: [$inst getName] $name to [$twin getName]"
      incr changed
    }
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "bank eco: $swapped cells swapped to SLVT"
puts "bank eco: setup after"
report_worst_slack -max -digits 2
report_tns -digits 2
report_worst_slack -min -digits 2

# Correct single wires
# A correction edits the wires of one routed build and stops on any other,
# so it runs only where BANK_ECO_WIRES names its script. The flow names
# none: eco_wires.tcl belongs to the sixth bank build (see the README).
if {[info exists ::env(BANK_ECO_WIRES)] && $::env(BANK_ECO_WIRES) ne ""} {
  source $::env(BANK_ECO_WIRES)
}

# Route the nets of eco_reroute.txt again from their guides
# Sign-off's routing check can find a marker that the detailed router
# left unreported. Each named net loses its wire and is routed again, and
# every other net keeps its wires. A name that is not a net of this build
# stops the step, so a stale list cannot pass unseen.
set reroute {}
set stream [open flow/tapir_bank/eco_reroute.txt]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend reroute $line
  }
}
close $stream
if {[llength $reroute]} {
  foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "bank eco: BANK_ECO_REROUTE names $name, which is not a net"
    }
    if {![llength [$net getGuides]]} {
      error "bank eco: $name has no global-route guide"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "bank eco: routing [join $reroute {, }] again"

  set_thread_count $::env(NUM_CORES)
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  file delete -force $report
  detailed_route {*}$route_args -output_drc $report -verbose 1

  # Check what the router left
  if {![file exists $report]} {
    error "bank eco: the router wrote no marker report ($report)"
  }
  set stream [open $report]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "bank eco: $markers routing violations after the route"
  if {$markers > 0} {
    error "bank eco: $markers routing violations left, see $report"
  }
  if {![design_is_routed]} {
    error "bank eco: unrouted nets remain"
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "bank eco: wrote 6_1_fill.odb"
