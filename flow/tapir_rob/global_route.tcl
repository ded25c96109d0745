# Top global route, before

# Keep a fifth of every layer for the detailed router. With a quarter, the
# first pass overflowed by 2,944 in the top region, where the eight bank
# buses meet the crossbar.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.2

# The hold repair after global route works to the routing section's margin
# (TOP_GROUTE_HOLD_MARGIN in config.mk), not the clock tree's.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GROUTE_HOLD_MARGIN)
puts "global_route: hold repair margin $::env(HOLD_SLACK_MARGIN) ps"

# Give M6 its tracks back over the banks
# The router takes half of M6's capacity over every bank, because M6 is the
# layer above the bank's M5 obstruction and its default via is wider than
# 0.8 of its pitch: it keeps room for vias down to pins that the bank does
# not have there. The outer banks' buses, which cross the inner banks on M6,
# then see four of the nine tracks in a gcell, and with the adjustment
# three, where they need about two thirds of the real tracks. A layer
# adjustment of -1 doubles M6 everywhere, so that the banks get their
# tracks back in full, where M6 carries only straight wires. Region
# adjustments take back what the doubling adds outside the banks: 0.6 of
# the doubled capacity leaves four fifths of the real tracks, as on the
# other layers. The router leaves the last gcell row and column under each
# bank unhalved, so a thin strip along a bank's north and east edges takes
# back another half there. Every region stops one gcell short of a bank
# edge, and the edge strips touch only the gcells that hold the edge: a
# gcell that is both halved and reduced kept two M6 tracks of nine, and at
# the inner banks' pin edges the outer buses overflowed it by 1,100.
set block [ord::get_db_block]
set die [$block getDieArea]

# Adjust M6 in one region
proc tapir_region {name x0 y0 x1 y1 adjustment} {
  set_global_routing_region_adjustment -layer M6 -adjustment $adjustment \
    [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  puts [format "global_route: M6 adjustment %.3f over %s, x %.3f to %.3f um, y %.3f to %.3f um" \
    $adjustment $name [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}

# Walk the bank columns west to east: the channel before each column, the
# row channel between its two banks, and the banks themselves. The region
# after the inner west column is the top region.
set_global_routing_layer_adjustment M6 -1.0
set low [expr {[$die yMin] + 1}]
set high [expr {[$die yMax] - 1}]
set previous [expr {[$die xMin] + 1}]
set strip [ord::microns_to_dbu 0.6]
set edge [ord::microns_to_dbu 0.05]
foreach {south north} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set south_box [[$block findInst $south] getBBox]
  set north_box [[$block findInst $north] getBBox]
  set x0 [$south_box xMin]
  set x1 [$south_box xMax]
  if {$x0 > $previous} {
    tapir_region "the channel west of $south" [expr {$previous + $strip}] $low [expr {$x0 - $strip}] $high 0.6
  }
  tapir_region "the row channel of $south and $north" $x0 [expr {[$south_box yMax] + $strip}] $x1 [expr {[$north_box yMin] - $strip}] 0.6
  foreach box [list $south_box $north_box] {
    set y0 [expr {max([$box yMin], $low)}]
    set y1 [expr {min([$box yMax], $high)}]
    tapir_region "the north edge" $x0 [expr {$y1 - $edge}] $x1 $y1 0.5
    tapir_region "the east edge" [expr {$x1 - $edge}] $y0 $x1 $y1 0.5
  }
  set previous $x1
}
if {$previous < [$die xMax] - 1} {
  tapir_region "the channel east of u_bank6" [expr {$previous + $strip}] $low [expr {[$die xMax] - 1}] $high 0.6
}

# Keep M2 and M3 out of the channels
# The channels hold no rows, so the router saw free M2 and M3 there and
# ran the outer banks' wires along the row channels of the inner banks on
# M2 (46 ohm/um) for up to 190 um, and up and down the channels beside the
# outer banks on M3 (36 ohm/um) for up to 80 um. On the fifth build such a
# wire reached 8.9 to 11.5 kOhm, where the same run on M6 over the bank
# has 1.7, and its far end was up to 867 ps slow. A trial route of the
# fifth build's tree with M2 and M3 taken out of every row channel and of
# the two channels beside the outer banks overflowed nowhere, put those
# runs on M4 and M6, and took the worst setup slack at the global route
# from -4.4 to +19.8 ps (runs/top_sixth_build.rst). The top region keeps
# every layer.
proc tapir_low_layers_off {name x0 y0 x1 y1} {
  foreach layer {M2 M3} {
    set_global_routing_region_adjustment -layer $layer -adjustment 1.0 \
      [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  puts [format "global_route: M2 and M3 off over %s, x %.3f to %.3f um, y %.3f to %.3f um" $name \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
foreach {south north} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set south_box [[$block findInst $south] getBBox]
  set north_box [[$block findInst $north] getBBox]
  tapir_low_layers_off "the row channel of $south and $north" [$south_box xMin] \
    [expr {[$south_box yMax] + $strip}] [$south_box xMax] [expr {[$north_box yMin] - $strip}]
}
foreach {west east} {u_bank0 u_bank2 u_bank4 u_bank6} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  tapir_low_layers_off "the channel between $west and $east" [expr {[$west_box xMax] + $strip}] $low \
    [expr {[$east_box xMin] - $strip}] $high
}

# Block M2 and M3 in the channels for the detailed router too
# The adjustments above bind the global route only. On the sixth build the
# detailed router still ran outer bank wires on M2 along the 0.6 um strips
# that the adjustments leave beside each bank's edge, off their M6 guides:
# pred_entry[5] to u_bank1 ran 130 um of M2 at y 89.2 um, under the north
# inner bank's edge at 89.9 um, and its far end was 0.59 ns slow in the
# flat run. The channels hold no rows and no cell pins, and the banks' pins
# stand on M4 and M5 at the edges that face the top region, so routing
# blockages on M2 and M3 over each row channel, from bank edge to bank
# edge, and over the two channels beside the outer banks, take nothing
# that a route needs. Each row channel's blockage stops 1 um short of its
# ends, so that no via or line end of a cell beside it is touched. The
# blockages live in the database; a second reading of this file, by the
# long-net step, finds them there and adds none.
proc tapir_block_layers {block layer_names name x0 y0 x1 y1} {
  foreach layer_name $layer_names {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0
          && [$box xMax] == $x1 && [$box yMax] == $y1} {
        set found 1
      }
    }
    if {!$found} {
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
  }
  puts [format "global_route: %s blocked over %s, x %.3f to %.3f um, y %.3f to %.3f um" \
    [join $layer_names " and "] $name \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
set end_gap [ord::microns_to_dbu 1.0]
foreach {south north} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set south_box [[$block findInst $south] getBBox]
  set north_box [[$block findInst $north] getBBox]
  tapir_block_layers $block {M2 M3} "the row channel of $south and $north" [expr {[$south_box xMin] + $end_gap}] \
    [$south_box yMax] [expr {[$south_box xMax] - $end_gap}] [$north_box yMin]
}
foreach {west east} {u_bank0 u_bank2 u_bank4 u_bank6} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  tapir_block_layers $block {M2 M3} "the channel between $west and $east" [$west_box xMax] [$die yMin] \
    [$east_box xMin] [$die yMax]
}

# Keep M4 out of the gcell rows that hold a bank's edge in a row channel
# The seventh build's detailed route ended on 11 M5 spacing markers, all
# at the north edge of a south inner bank (y 80.184 um). Each was a via
# from M4 to M5 on the lowest M4 track of the channel, at y 80.268 um: the
# M4 wire itself keeps the 0.072 um that the bank's wide M5 and M4
# obstruction asks for, but the via's M5 end stops at 80.245 um, 0.061 um
# from the obstruction. The gcell row that holds the edge (79.80 to 80.37
# um) reaches 0.19 um into the channel, so the global route's M4 runs along
# it could only take that track and the next two, and the detailed router
# keeps to its guides: on the eighth build it shorted an M5 blockage put
# over those vias rather than leave them. The north edge of the channel has
# the same geometry: its highest usable M4 track is 0.084 um below the north
# bank's edge. Taking M4 out of the gcell row that holds each edge, over the
# width of the channel, moves those runs one row in, where every track can
# take a via. The router adjusts only the gcells that a region holds whole:
# the eighth build's strips of 0.05 um changed no capacity at all. So each
# region spans one gcell on either side of the edge, which holds whole the
# one gcell row that contains the edge and no other. The bank's own part of
# that row has no M4 to take, since the obstruction covers it, and no bank
# pin stands within 1.0 um of its north and south edges. The gcell is 0.57
# um from the die's corner, as the eighth build's global route wrote it; the
# second reading of this file, after the global route, stops the flow if
# the router's grid is another.
set gcell [ord::microns_to_dbu 0.57]
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set grid_y [$grid getGridY]
  if {[llength $grid_y] < 2 || [lindex $grid_y 1] - [lindex $grid_y 0] != $gcell} {
    error "global_route: the router's gcell is not the 0.57 um that the M4 edge regions assume"
  }
}
proc tapir_m4_edge_off {name x0 y0 x1 y1} {
  set_global_routing_region_adjustment -layer M4 -adjustment 1.0 \
    [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  puts [format "global_route: M4 off over %s, x %.3f to %.3f um, y %.3f to %.3f um" $name \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $y1]]
}
foreach {south north} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set south_box [[$block findInst $south] getBBox]
  set north_box [[$block findInst $north] getBBox]
  tapir_m4_edge_off "the edge of $south in its row channel" [$south_box xMin] [expr {[$south_box yMax] - $gcell}] \
    [$south_box xMax] [expr {[$south_box yMax] + $gcell}]
  tapir_m4_edge_off "the edge of $north in its row channel" [$north_box xMin] [expr {[$north_box yMin] - $gcell}] \
    [$north_box xMax] [expr {[$north_box yMin] + $gcell}]
}

# Block the lowest M4 track of each row channel for the detailed router
# The regions above keep the guides off the gcell row that holds a south
# bank's north edge, but on the tenth build the detailed router still left
# its guides for the channel's lowest M4 track and ended on the same 11 M5
# markers. A via up from that track keeps 0.061 um from the bank's wide M5
# obstruction, where 0.072 um is needed. The blockage is exactly one wire
# wide on that track, so the next track keeps the narrow 0.024 um spacing
# to it, and its vias keep 0.109 um from the bank.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_half [expr {[$m4 getWidth] / 2}]
set wide_spacing [ord::microns_to_dbu 0.072]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
foreach south {u_bank0 u_bank2 u_bank4 u_bank6} {
  set south_box [[$block findInst $south] getBBox]
  set lowest ""
  foreach track $m4_tracks {
    if {$track - $m4_half >= [$south_box yMax] + $wide_spacing} {
      set lowest $track
      break
    }
  }
  if {$lowest eq ""} {
    error "global_route: no M4 track above $south"
  }
  tapir_block_layers $block {M4} "the lowest M4 track of the row channel of $south" \
    [expr {[$south_box xMin] + $end_gap}] [expr {$lowest - $m4_half}] \
    [expr {[$south_box xMax] - $end_gap}] [expr {$lowest + $m4_half}]
}
