# TILE EDGES
# The global router takes M7 over a tile as free and may climb to it from M6 in the gcell column at the tile's east
# or west edge, where the tile's M6 straps leave no room for the via (run top-r3). An M7 obstruction along the
# inside of each edge, wider than a gcell (0.57 um), keeps those layer changes on the tracks outside the tile.
set edge_width 1.0   ;# um
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set width [ord::microns_to_dbu $edge_width]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]
}
