# Placement blockages over the banks and channels

# Without rows no cell can stay outside the top region, but global placement
# and the resizer's repeaters would still land in the channels and be dragged
# into the top region later. The blockages follow the bank placement,
# because the macro placer counts them against the free area and stops
# (MPL-0065) if they exist before it runs.
set block [ord::get_db_block]
set die [$block getDieArea]
set third [expr {[$die dx] / 3}]
odb::dbBlockage_create $block [$die xMin] [$die yMin] [expr {[$die xMin] + $third}] [$die yMax]
odb::dbBlockage_create $block [expr {[$die xMax] - $third}] [$die yMin] [$die xMax] [$die yMax]
puts [format "channels: placement blocked west of %.3f um and east of %.3f um" \
  [ord::dbu_to_microns [expr {[$die xMin] + $third}]] [ord::dbu_to_microns [expr {[$die xMax] - $third}]]]
