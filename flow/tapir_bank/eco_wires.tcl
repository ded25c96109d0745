# Bank wire corrections

# Move the west jog of net8242 from M4 to M2
# The VDD via stack at the M5 strap x 40.452 um and the M2 rail y 54.27 um
# has an M4 landing (40.400 to 40.504, 54.258 to 54.282 um) that lies off
# the M4 grid, 6 nm below the track at y 54.300 um. The router ran net8242
# west on that track to an M3 drop at x 40.581 um and patched the end out
# to x 40.503 um to pass the end of net3918 one track above. No end on that
# track clears both the landing and net3918, so the jog goes down to the
# free M2 track at y 54.153 um instead, and joins the net's own M3 at
# x 40.077 um. The new M3 at x 41.157 um reaches down to y 54.126 um to run
# beside the via landing of u_match/_04406_ rather than meet its corner.
# Each removed shape must be found exactly once, so the edit cannot land on
# another build's wires.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name net8242
set removed {
  {M2 40077 54189 40581 54189}
  {M2 40077 54189 VIA23}
  {M2 40581 54189 VIA23}
  {M3 40581 54189 40581 54300}
  {M3 40581 54300 VIA34}
  {M4 40581 54300 41157 54300}
  {M4 40581 54300 RECT -53 -12 -20 12}
  {M4 40581 54300 RECT -78 -12 -53 12}
  {M3 41157 54300 VIA34}
  {M3 41157 54204 41157 54300}
  {M3 40077 49095 40077 54189}
}
set added {
  {M3 40077 49095 40077 54153}
  {M2 40077 54153 VIA23}
  {M2 40077 54153 41157 54153}
  {M2 41157 54153 VIA23}
  {M3 41157 54126 41157 54204}
}

# Read the wire as paths
set net [$block findNet $name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "bank wires: $name has no wire"
}
set wire [$net getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set paths {}
set path {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  if {$op == $odb::dbWireDecoder_PATH} {
    if {[llength $path]} {
      lappend paths $path
    }
    if {[$decoder getWireType] ne "ROUTED"} {
      error "bank wires: $name has a [$decoder getWireType] path"
    }
    set path [list [[$decoder getLayer] getName]]
  } elseif {$op == $odb::dbWireDecoder_POINT} {
    lappend path {*}[$decoder getPoint]
  } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
    lappend path [[$decoder getTechVia] getName]
  } elseif {$op == $odb::dbWireDecoder_RECT} {
    # The decoder gives a patch's offsets only through the raw data.
    set index [$decoder getJunctionId]
    lappend path RECT
    for {set offset 0} {$offset < 4} {incr offset} {
      lappend path [$wire getData [expr {$index + $offset}]]
    }
  } else {
    error "bank wires: $name holds wire opcode $op, which this edit does not copy"
  }
}
lappend paths $path
odb::delete_dbWireDecoder $decoder
puts "bank wires: $name has [llength $paths] paths"

# Drop the jog
foreach shape $removed {
  set found [lsearch -all -exact $paths $shape]
  if {[llength $found] != 1} {
    error "bank wires: $name holds [llength $found] copies of {$shape}, expected one"
  }
  set paths [lreplace $paths $found $found]
}

# Write the wire back with the new jog
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach path [concat $paths $added] {
  set rest [lassign $path layer]
  $encoder newPath [$tech findLayer $layer] ROUTED
  while {[llength $rest]} {
    set rest [lassign $rest item]
    if {[string is integer -strict $item]} {
      set rest [lassign $rest y]
      $encoder addPoint $item $y
    } elseif {$item eq "RECT"} {
      $encoder addRect {*}[lrange $rest 0 3]
      set rest [lrange $rest 4 end]
    } else {
      $encoder addTechVia [$tech findVia $item]
    }
  }
}
$encoder end
odb::delete_dbWireEncoder $encoder
puts "bank wires: $name jog moved to M2 at y 54.153 um, [llength $removed] paths out, [llength $added] in"

# Check the edit with the router's own rules
set_thread_count $::env(NUM_CORES)
set report $::env(REPORTS_DIR)/6_eco_wires_drc.rpt
file delete -force $report
drt::check_drc -box {37500 51500 43500 57000} -output_file $report -marker_name bank_wires
set category [$block findMarkerCategory bank_wires]
set markers [$category getMarkerCount]
odb::dbMarkerCategory_destroy $category
puts "bank wires: $markers routing violations around the edit"
if {$markers > 0} {
  error "bank wires: $markers routing violations around the edit, see $report"
}
