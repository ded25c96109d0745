# Bank pin placement

source flow/tapir_bank/power_pins.tcl

# Order the pins by function, from the corrected words at the data SRAM's
# read pins to the control buses, bits ascending. The order depends on the
# names alone, so the top can mirror it for the banks it places MY or R180.
set pin_groups {
  {cw_data}
  {cw_valid cw_word cw_poison cw_corrected cw_uncorrectable cw_entry cw_line cw_attr}
  {wdata}
  {wdata_valid wdata_entry wdata_word}
  {inject_valid inject_mode inject_word inject_armed}
  {rst_n scan_en scan_in scan_out}
  {commit_grant commit_req}
  {xrsp_valid xrsp_entry xrsp_fault xrsp_code xrsp_line xrsp_attr}
  {xreq_credit xreq_valid xreq_entry xreq_stream xreq_line xreq_replay}
  {alloc_valid alloc_entry alloc_stream alloc_line alloc_poison}
  {free0_valid free0_entry free1_valid free1_entry wbuf_credit}
  {chain_valid chain_hash chain_bank chain_entry chain_hit}
  {pred_valid pred_entry pred_hit}
  {chain_release_valid chain_release_bank chain_release_entry}
  {release_valid release_entry}
  {bdone_valid bdone_entry}
  {cmd_valid cmd_drop drop_count}
  {fault_valid fault_stream fault_entry fault_code fault_line}
}
set clock_pin clk
set corner_keepout 1.0
set pin_length 0.2

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m4 [$tech findLayer M4]
puts "bank pins: placing pins on the east edge (M4)"

# List the bits of each group
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set ordered {}
foreach group $pin_groups {
  foreach base $group {
    if {![dict exists $ports $base]} {
      error "bank pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend ordered [lindex $bit 1]
    }
    dict unset ports $base
  }
}
dict unset ports $clock_pin
if {[dict size $ports] > 0} {
  error "bank pins: ports in no group: [dict keys $ports]"
}

# Build the slots up the east edge on M4, one on each track. The long
# edges carry no pins: the banks of each row stand flush with the die's
# north or south edge, so a pin on a long edge could only be reached from
# M6 over the bank, where the outer bank's bus crosses (see the run record
# "M6 capacity over the banks in the global route").
set keepout [expr {round($corner_keepout * $dbu)}]
set slots {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  if {$y >= [$die yMin] + $keepout && $y <= [$die yMax] - $keepout} {
    lappend slots [list M4 [$die xMax] $y]
  }
}

# Reserve the middle of the east edge for the clock, where the top's tree
# arrives
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_slot 0
set best ""
for {set index 0} {$index < [llength $slots]} {incr index} {
  lassign [lindex $slots $index] layer x y
  if {$layer eq "M4" && ($best eq "" || abs($y - $middle) < $best)} {
    set best [expr {abs($y - $middle)}]
    set clock_slot $index
  }
}
set clock_location [lindex $slots $clock_slot]
set slots [lreplace $slots [expr {$clock_slot - 2}] [expr {$clock_slot + 2}]]
if {[llength $slots] < [llength $ordered]} {
  error "bank pins: [llength $ordered] pins for [llength $slots] slots"
}

proc bank_place_pin {name slot length dbu} {
  lassign $slot layer x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set size [list $length 0.024]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread the pins evenly over the slots
bank_place_pin $clock_pin $clock_location $pin_length $dbu
set count [llength $ordered]
set step [expr {double([llength $slots]) / $count}]
for {set index 0} {$index < $count} {incr index} {
  set slot [lindex $slots [expr {int(($index + 0.5) * $step)}]]
  bank_place_pin [lindex $ordered $index] $slot $pin_length $dbu
}
puts "bank pins: placed [expr {$count + 1}] pins on [llength $slots] slots"
