# Placement blockages over the banks and channels

# Without rows no cell can stay outside the top region, but global placement
# and the resizer's repeaters would still land in the channels and be dragged
# into the top region later. The blockages follow the bank placement,
# because the macro placer counts them against the free area and stops
# (MPL-0065) if they exist before it runs.
source flow/tapir_rob/geometry.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [tapir_top_region_dbu] top_west top_east
odb::dbBlockage_create $block [$die xMin] [$die yMin] $top_west [$die yMax]
odb::dbBlockage_create $block $top_east [$die yMin] [$die xMax] [$die yMax]
puts [format "channels: placement blocked west of %.3f um and east of %.3f um" \
  [ord::dbu_to_microns $top_west] [ord::dbu_to_microns $top_east]]
