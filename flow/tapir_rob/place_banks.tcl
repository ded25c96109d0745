# Bank placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Find the banks
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tapir_bank"} {
    dict set banks [$inst getName] $inst
  }
}
if {[dict size $banks] != 8} {
  error "place_banks: found [dict size $banks] tapir_bank instances, expected 8"
}
set master [[dict get $banks u_bank0] getMaster]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Column and row edges
# The outer columns are flush with the west and east edges, the inner ones
# one channel further in, so the top region lies between the inner columns
# and holds the middle third of the die. The channel between the rows takes
# what the two rows leave of the height.
source flow/tapir_rob/geometry.tcl
set columns [tapir_columns]
set west_outer [dict get $columns west_outer]
set west_inner [dict get $columns west_inner]
set east_inner [dict get $columns east_inner]
set east_outer [dict get $columns east_outer]
set south 0.0
set north [expr {$die_height - $bank_height}]

# Each bank's pin edge, its east edge in R0, faces the top region: the east
# columns are mirrored about the y axis and the north row about the x axis.
set placements {
  u_bank0 west_outer south R0
  u_bank1 west_outer north MX
  u_bank2 west_inner south R0
  u_bank3 west_inner north MX
  u_bank4 east_inner south MY
  u_bank5 east_inner north R180
  u_bank6 east_outer south MY
  u_bank7 east_outer north R180
}

# Place on the routing tracks. place_macro moves a bank by up to half a
# track so that its pins meet the tracks, and locks it. A bank flush with
# the die edge can then stick out by that much, so it is placed again one
# M5 track (0.048 um) further in.
foreach {name column row orient} $placements {
  set x [set $column]
  set y [set $row]
  set inst [dict get $banks $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set over_x [expr {max(0, [$box xMax] - [$die xMax]) - min(0, [$box xMin] - [$die xMin])}]
  set over_y [expr {max(0, [$box yMax] - [$die yMax]) - min(0, [$box yMin] - [$die yMin])}]
  if {$over_x > 0 || $over_y > 0} {
    set x [expr {$x + ([$box xMax] > [$die xMax] ? -0.048 : ($over_x > 0 ? 0.048 : 0))}]
    set y [expr {$y + ([$box yMax] > [$die yMax] ? -0.048 : ($over_y > 0 ? 0.048 : 0))}]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "place_banks: $name does not fit inside the die on the routing tracks"
  }
  puts [format "place_banks: %s %-4s at %.3f %.3f to %.3f %.3f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Report the channels as placed
set bank_box [lmap name {u_bank0 u_bank1 u_bank2 u_bank4 u_bank6} {[dict get $banks $name] getBBox}]
lassign $bank_box outer_south outer_north inner_west inner_east outer_east
puts [format "place_banks: channels %.3f um (west), %.3f um (east), %.3f um (rows)" \
  [ord::dbu_to_microns [expr {[$inner_west xMin] - [$outer_south xMax]}]] \
  [ord::dbu_to_microns [expr {[$outer_east xMin] - [$inner_east xMax]}]] \
  [ord::dbu_to_microns [expr {[$outer_north yMin] - [$outer_south yMax]}]]]
