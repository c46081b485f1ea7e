# Routing obstructions beyond the ends of the supply straps on M7, for the detailed route only.
# The channel straps end on an M8 strap (VDD's north straps at H1 start at y = 206.94 um), and the detailed router
# landed signal wires and their vias on M7 against those ends: run top-r11 left six M7 shorts and one spacing fault
# there after 30 iterations, which sign-off reads as M7.AUX.3 and as a VDD short in LVS. An obstruction of
# STRAP_END_DEPTH um beyond each end, as wide as the strap plus the layer's spacing on either side, keeps signal
# wires off the end; they turn to M8 before it or take another track. The caller removes the obstructions after the
# route, so that no obstruction reaches the final database or the GDS.
proc strap_end_obstructions {block layer_names {depth 0.3}} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set d [ord::microns_to_dbu $depth]
  set obstructions {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "strap_end_obstructions: no layer $layer_name"
    }
    set s [$layer getSpacing]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      # Strap ends that another strap of the same net continues are not ends.
      set rects {}
      foreach swire [$net getSWires] {
        foreach w [$swire getWires] {
          if {[$w isVia] || [$w getTechLayer] ne $layer} continue
          lappend rects [list [$w xMin] [$w yMin] [$w xMax] [$w yMax]]
        }
      }
      foreach r $rects {
        lassign $r x0 y0 x1 y1
        if {$vertical} {
          if {$y1 - $y0 < $x1 - $x0} continue
          set ends [list [list [expr {$x0 - $s}] [expr {$y0 - $d}] [expr {$x1 + $s}] $y0] \
                         [list [expr {$x0 - $s}] $y1 [expr {$x1 + $s}] [expr {$y1 + $d}]]]
        } else {
          if {$x1 - $x0 < $y1 - $y0} continue
          set ends [list [list [expr {$x0 - $d}] [expr {$y0 - $s}] $x0 [expr {$y1 + $s}]] \
                         [list $x1 [expr {$y0 - $s}] [expr {$x1 + $d}] [expr {$y1 + $s}]]]
        }
        foreach e $ends {
          lassign $e ex0 ey0 ex1 ey1
          set ex0 [expr {max($ex0, [$die xMin])}]
          set ey0 [expr {max($ey0, [$die yMin])}]
          set ex1 [expr {min($ex1, [$die xMax])}]
          set ey1 [expr {min($ey1, [$die yMax])}]
          if {$ex1 <= $ex0 || $ey1 <= $ey0} continue
          set continued 0
          foreach o $rects {
            lassign $o ox0 oy0 ox1 oy1
            if {$o ne $r && $ox0 <= $x0 && $ox1 >= $x1 && $oy0 <= $y1 && $oy1 >= $y0 &&
                (($vertical && ($oy0 < $ey1 && $oy1 > $ey0)) || (!$vertical && ($ox0 < $ex1 && $ox1 > $ex0)))} {
              set continued 1
              break
            }
          }
          if {$continued} continue
          lappend obstructions [odb::dbObstruction_create $block $layer $ex0 $ey0 $ex1 $ey1]
        }
      }
    }
  }
  puts "strap_end_obstructions: [llength $obstructions] obstructions on $layer_names, $depth um deep"
  return $obstructions
}

proc remove_strap_end_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
