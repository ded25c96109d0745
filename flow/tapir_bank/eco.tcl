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

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "bank eco: wrote 6_1_fill.odb"
