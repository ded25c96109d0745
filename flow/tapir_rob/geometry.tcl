# Top floorplan geometry

# The outline, the bank placement, the rows and the placement hooks all
# derive their edges here, from the die and the bank abstract, so that a new
# abstract moves every edge together.

# Channels are at most 10 um. place_macro may move each bank by half an M5
# track (0.048 um) to put its pins on the tracks, so the nominal channel is
# one track narrower.
proc tapir_channel {} {
  return [expr {10.0 - 0.048}]
}

# Bank width and height in um
proc tapir_bank_size {} {
  set master [[ord::get_db] findMaster tapir_bank]
  if {$master eq "NULL"} {
    error "geometry: no tapir_bank master in the database; the bank abstract is missing"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Column edges in um, west to east: outer columns flush with the die edges,
# inner columns one channel further in. The top region lies between the two
# inner columns.
proc tapir_columns {} {
  lassign [tapir_bank_size] bank_width bank_height
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set channel [tapir_channel]
  return [dict create \
    west_outer 0.0 \
    west_inner [expr {$bank_width + $channel}] \
    east_inner [expr {$die_width - 2 * $bank_width - $channel}] \
    east_outer [expr {$die_width - $bank_width}] \
    top_west [expr {2 * $bank_width + $channel}] \
    top_east [expr {$die_width - 2 * $bank_width - $channel}]]
}

# The top region in DBU as placed: between the inner banks' facing edges,
# or from the column plan before the banks are placed
proc tapir_top_region_dbu {} {
  set block [ord::get_db_block]
  set west [$block findInst u_bank2]
  set east [$block findInst u_bank4]
  if {$west ne "NULL" && $east ne "NULL" && [$west isPlaced] && [$east isPlaced]} {
    return [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
  }
  set columns [tapir_columns]
  return [list [ord::microns_to_dbu [dict get $columns top_west]] \
    [ord::microns_to_dbu [dict get $columns top_east]]]
}
