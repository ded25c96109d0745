# Cells left outside the top region

# Global placement leaves some hundreds of cells over the banks and the
# channels, pulled towards the outer banks' pins, where no row can take
# them. Move each to the near edge of the top region at its own height, so
# that the legalizer finds a site close by: that edge is where a driver of
# a bank wire belongs.
source flow/tapir_rob/geometry.tcl
set block [ord::get_db_block]
lassign [tapir_top_region_dbu] west east
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $west} {
    $inst setLocation $west [$box yMin]
    incr moved
  } elseif {[$box xMax] > $east} {
    $inst setLocation [expr {$east - [$box getDX]}] [$box yMin]
    incr moved
  }
}
puts "detail_place: $moved cells moved to the edges of the top region"
