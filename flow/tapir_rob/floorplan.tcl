# Top floorplan: rows in the top region only

source flow/tapir_rob/geometry.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [tapir_top_region_dbu] top_west top_east

# Clip every row to the top region, between the inner bank columns. The
# banks and the plain channels between them get no rows, so no cell or tap
# lands there. The rows on the north and south edges go too: pdngen drops
# the vias of a rail that straddles the die edge (PDN-0195), which would
# leave it floating.
set clipped 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set low [expr {$origin_x + int(ceil(double($top_west - $origin_x) / $site_width)) * $site_width}]
  set high [expr {$origin_x + int(floor(double($top_east - $origin_x) / $site_width)) * $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $low $origin_y $orient $direction \
    [expr {($high - $low) / $site_width}] $spacing
  incr clipped
}
puts [format "floorplan: %d rows clipped to x %.3f to %.3f um, %d edge rows removed" $clipped \
  [ord::dbu_to_microns $top_west] [ord::dbu_to_microns $top_east] $removed]

# Swap the flops for scan flops
# The reset synchronizers stay plain and out of the chains: their first
# stages have no scan twin, and a chain must not end on one.
source flow/common/scan_swap.tcl
scan_swap_flops -enable scan_en -exclude {u_reset_*}
