# SELF-TEST INPUT
# u_tile_y0 moves 20 sites west, which narrows channel V0 and widens V1.
read_db $env(NARROW_IN)
set block [ord::get_db_block]
set tile [$block findInst u_tile_y0]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x - [$block micronsToDbu 1.08]}] $y
write_db $env(NARROW_OUT)
