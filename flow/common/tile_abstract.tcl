# Abstract LEF of a routed tile, shared by the frozen views (flow/aeq/tile_views.tcl) and the kit-update ECO's
# views (eco/tile_views.tcl), so that both levels see the same blockage.
# The bloated obstruction is the bounding box of the tile's shapes, which ends with the M6 straps 0.108 um inside
# the east and west edges. A gcell line inside that strip gave the global router free M6 in a gcell column over
# the tile, and top wires changed layers there onto the straps (run top-r3). The obstruction is widened to the
# outline on every layer up to the supply pins. The caller runs this last in its session, since it adds the
# obstructions to the tile's own block.
proc write_tile_abstract {block path} {
  set supply_level [[[lindex [[lindex [[$block findBTerm VDD] getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set die [$block getDieArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $supply_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $path
}
