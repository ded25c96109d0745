# Top timing ECO, routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_start.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Clear the nets named by an earlier try
# A pin of an untouched net beside a changed cell can lose its access point,
# and the router then stops with DRT-1231. The route then starts again in a
# new session: a second detailed_route in the same session keeps the
# stopped route's shapes in memory and reports markers on wires that are no
# longer in the database.
# Clearing only the named net did not serve the top: on the fifth build
# each try spent 48 minutes on its first two passes and stopped in its
# third on another untouched scan input (runs/top_eco.rst). After the
# first stop every signal and clock wire is cleared, and the router lays
# out the whole top again from the guides that the main route and the
# incremental global route left, with fresh pin access, as the main route
# does.
set retry_file $::env(RESULTS_DIR)/6_eco_route_retry
set access_file $::env(RESULTS_DIR)/6_eco_access_nets.txt
file delete -force $retry_file
if {[file exists $access_file]} {
  set stream [open $access_file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  foreach name $names {
    if {[$block findNet $name] eq "NULL"} {
      error "top eco: $access_file names $name, which is not a net"
    }
  }
  set cleared 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      incr unguided
    }
  }
  if {$unguided} {
    error "top eco: $unguided nets to route have no global-route guide"
  }
  puts "top eco: DRT-1231 at [join $names {, }] before; wires of all $cleared nets cleared"
}

# Count the nets to route
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "top eco: $open nets to route, every other net keeps its wires"

# Route with the main route's settings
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
lappend route_args -output_drc $report -verbose 1
file delete -force $report
set route_log $::env(REPORTS_DIR)/6_eco_route_attempt.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route {*}$route_args} message]
utl::teeFileEnd
if {$failed} {
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "top eco: detailed route failed: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "top eco: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set stream [open $access_file a]
  puts $stream [$net getName]
  close $stream
  close [open $retry_file w]
  error "top eco: route stopped at $pin, [$net getName] is cleared on the next try"
}

# Check the route
# The marker report counts what the router left. Where it holds markers
# or is missing, the routed database is kept for a look and the step fails.
proc tapir_markers {report} {
  if {![file exists $report]} {
    error "top eco: the router wrote no marker report ($report)"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_routed.odb
set markers [tapir_markers $report]
puts "top eco: $markers routing violations after the route"
if {$markers > 0} {
  error "top eco: $markers routing violations left, see $report"
}

# Check antennas
if {[repair_antennas]} {
  detailed_route {*}$route_args
  set markers [tapir_markers $report]
  puts "top eco: $markers routing violations after the antenna repair"
  if {$markers > 0} {
    error "top eco: $markers routing violations left after the antenna repair, see $report"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "top eco: unrouted nets remain"
}

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "top eco: wrote 6_1_fill.odb"
