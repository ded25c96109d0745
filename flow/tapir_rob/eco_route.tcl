# Top timing ECO, routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_start.sdc
set block [ord::get_db_block]

# Find the cells that the ECO changed
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/6_eco_start.odb
set before [dict create]
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
odb::dbDatabase_destroy $start
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}

# Clear the signal nets of the cells around them
# The first ECO route stopped in its third pass at a scan-enable pin with no
# access point (DRT-1231), on a flop near the changed cells whose nets the
# ECO had not cleared. Every cell within 3 um of a changed cell, in its row
# or the rows above and below, now has its signal nets routed again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [ord::microns_to_dbu 3.0]
set rows [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach shift [list -$row_height 0 $row_height] {
    dict lappend rows [expr {[$box yMin] + $shift}] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}
set cleared 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach span [dict get $rows [$box yMin]] {
    lassign $span low high
    if {[$box xMax] >= $low && [$box xMin] <= $high} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      break
    }
  }
}
puts "top eco: [llength $changed] cells changed, wires of $cleared more nets cleared around them"

# Route with the flow's router settings
# Where the router still finds a pin without an access point, that pin's
# net loses its wires too and the route starts again. The router names the
# pin only in its log.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
set route_log $::env(REPORTS_DIR)/6_eco_route_attempt.log
for {set attempt 1} {1} {incr attempt} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  if {$attempt >= 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "top eco: detailed route failed: $message"
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "top eco: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "top eco: attempt $attempt stopped at $pin, wires of [$net getName] cleared"
}

# Check antennas, fill
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "top eco: unrouted nets remain"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "top eco: wrote 6_1_fill.odb"
