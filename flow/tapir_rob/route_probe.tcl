# Probe of the top's detailed route
#
# Runs the detailed router on the global route's database for a few
# iterations only (ROUTE_PROBE_ITERS is the last one, counted from 0; the
# default 0 runs the first alone) and writes its markers, so
# that where the violations lie can be read before a full route is started.
# The routed database is written as 5_2_route_probe.odb; the flow's own
# 5_2_route.odb is left alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
# The bank footprints, for scripts/drc_summary.py --banks
set stream [open $::env(REPORTS_DIR)/5_route_probe_banks.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "tapir_bank"} {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f %.3f %.3f" [$inst getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $stream
set end_iter [expr {[info exists ::env(ROUTE_PROBE_ITERS)] ? $::env(ROUTE_PROBE_ITERS) : 0}]
set report $::env(REPORTS_DIR)/5_route_probe_drc.rpt
file delete -force $report
puts "route_probe: detailed route through iteration $end_iter on $::env(NUM_CORES) threads"
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_probe.log \
  -droute_end_iter $end_iter -drc_report_iter_step 1 -verbose 1
if {![file exists $report]} {
  error "route_probe: the router wrote no marker report ($report)"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_probe.odb
puts "route_probe: markers in $report"
