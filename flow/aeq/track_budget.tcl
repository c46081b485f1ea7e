source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(BUDGET_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Every signal net that must cross a cut line of the L, against the tracks that the open parts of the line offer.
# Tiles block M1 to M6 and M7 runs north-south, so a net crosses a vertical line only in a channel or in TOP, on M2,
# M4 or M6, and a horizontal line on M3, M5 or M7 (M7 over the tiles too). M2 carries the rails of every row and the
# cells' pins, so it is listed but not counted; M3 counts at half, as the plan's budget for V0 has it. A track that
# a supply shape covers at the line is not counted. A cut passes when the nets that must use one open span stay
# within its share of the tracks, and all nets within the whole line's.
set share 0.85

# GEOMETRY
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
set column_lefts [lsort -integer -unique [lmap inst $tiles {expr {[[$inst getBBox] xMin]}}]]
set row_bottoms [lsort -integer -unique [lmap inst $tiles {expr {[[$inst getBBox] yMin]}}]]
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set tile_height [[[lindex $tiles 0] getMaster] getHeight]
proc um {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# Spans of a line that no tile covers and that lie inside the L
proc tile_spans {direction position} {
  global tiles
  set spans {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {$direction eq "horizontal" && [$box yMin] < $position && [$box yMax] > $position} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

proc open_spans {direction position} {
  global tiles die_width die_height notch_x notch_y
  if {$direction eq "vertical"} {
    set low 0
    set high [expr {$position > $notch_x ? $notch_y : $die_height}]
  } else {
    set low 0
    set high [expr {$position > $notch_y ? $notch_x : $die_width}]
  }
  set blocked {}
  foreach inst $tiles {
    set box [$inst getBBox]
    if {$direction eq "vertical" && [$box xMin] < $position && [$box xMax] > $position} {
      lappend blocked [list [$box yMin] [$box yMax]]
    } elseif {$direction eq "horizontal" && [$box yMin] < $position && [$box yMax] > $position} {
      lappend blocked [list [$box xMin] [$box xMax]]
    }
  }
  set spans {}
  set start $low
  foreach range [lsort -integer -index 0 $blocked] {
    lassign $range from to
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Tracks of a layer that cross the line inside a span and that no supply shape covers there
proc free_tracks {layer_name direction position span} {
  global block tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on $layer_name"
  }
  set coordinates [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
  lassign $span low high
  set half_pitch [expr {[$layer getPitch] / 2}]
  set covered {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$direction eq "vertical" && [$box xMin] <= $position && [$box xMax] >= $position} {
          lappend covered [list [expr {[$box yMin] - $half_pitch}] [expr {[$box yMax] + $half_pitch}]]
        } elseif {$direction eq "horizontal" && [$box yMin] <= $position && [$box yMax] >= $position} {
          lappend covered [list [expr {[$box xMin] - $half_pitch}] [expr {[$box xMax] + $half_pitch}]]
        }
      }
    }
  }
  set free 0
  foreach coordinate $coordinates {
    if {$coordinate <= $low || $coordinate >= $high} {
      continue
    }
    set hit 0
    foreach range $covered {
      if {$coordinate > [lindex $range 0] && $coordinate < [lindex $range 1]} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      incr free
    }
  }
  return $free
}

# PIN POSITIONS
# A cell counts at its centre, a tile pin and a port at their own shapes.
set net_points [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] > 1} {
    dict set net_points [$net getName] $points
  }
}
if {[dict size $net_points] == 0} {
  error "no signal nets with two or more pins"
}

# CUTS
# Vertical lines cross the horizontal traffic: the X column's east edge (every X tile's channel traffic), the
# notch's west edge (the south leg east of TOP) and the west edge of the far Y column. Horizontal lines cross the
# vertical traffic: TOP's south edge and the middle of each row of tiles.
set x_column_right [expr {[lindex $column_lefts 0] + $tile_width}]
set cuts [list \
  [list "X column east edge" vertical [expr {$x_column_right - 1000}]] \
  [list "notch west edge" vertical [expr {$notch_x + 1000}]] \
  [list "far Y column west edge" vertical [expr {[lindex $column_lefts 2] + 1000}]] \
  [list "TOP south edge" horizontal [expr {$notch_y + 1000}]]]
foreach bottom $row_bottoms {
  lappend cuts [list "tile row at [um $bottom] um" horizontal [expr {$bottom + $tile_height / 2}]]
}

set failures 0
set report_lines {}
foreach cut $cuts {
  lassign $cut cut_name direction position
  set spans [open_spans $direction $position]
  set layers [expr {$direction eq "vertical" ? {M2 M4 M6} : {M3 M5 M7}}]
  set along [expr {$direction eq "vertical" ? 1 : 0}]
  set across [expr {1 - $along}]

  # Nets with pins on both sides. A net whose pins on one side all lie in one span must cross there.
  set demand 0
  set fixed [dict create]
  dict for {net_name points} $net_points {
    set before {}
    set after {}
    foreach point $points {
      if {[lindex $point $across] < $position} {
        lappend before [lindex $point $along]
      } else {
        lappend after [lindex $point $along]
      }
    }
    if {![llength $before] || ![llength $after]} {
      continue
    }
    incr demand
    foreach side [list $after $before] {
      set hits {}
      foreach coordinate $side {
        set index 0
        foreach span $spans {
          if {$coordinate >= [lindex $span 0] - 3000 && $coordinate <= [lindex $span 1] + 3000} {
            lappend hits $index
          }
          incr index
        }
      }
      set hits [lsort -unique $hits]
      if {[llength $hits] == 1} {
        dict incr fixed [lindex $hits 0]
        break
      }
    }
  }

  set total_capacity 0
  set index 0
  set over_tiles [tile_spans $direction $position]
  foreach span [concat $spans $over_tiles] {
    set counts {}
    set capacity 0
    set span_layers [expr {$index < [llength $spans] ? $layers : {M7}}]
    foreach layer $span_layers {
      set tracks [free_tracks $layer $direction $position $span]
      lappend counts "$layer $tracks"
      if {$layer eq "M3"} {
        incr capacity [expr {$tracks / 2}]
      } elseif {$layer ne "M2"} {
        incr capacity $tracks
      }
    }
    incr total_capacity $capacity
    set need [expr {[dict exists $fixed $index] ? [dict get $fixed $index] : 0}]
    set verdict [expr {$need <= $share * $capacity ? "ok" : "OVER"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    set kind [expr {$index < [llength $spans] ? "span" : "tile"}]
    lappend report_lines [format "%-24s %-4s %7s..%-7s %-26s capacity %5d  must use %5d  %s" \
      $cut_name $kind [um [lindex $span 0]] [um [lindex $span 1]] [join $counts ", "] $capacity $need $verdict]
    incr index
  }
  set verdict [expr {$demand <= $share * $total_capacity ? "ok" : "OVER"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  lappend report_lines [format "%-24s %-10s at %7s um: %5d nets cross, capacity %5d (%.0f%%)  %s" \
    $cut_name $direction [um $position] $demand $total_capacity [expr {100.0 * $demand / max($total_capacity, 1)}] $verdict]
}

set report [open $env(BUDGET_REPORT) w]
puts $report "track budget of [$block getName] from $env(BUDGET_DB), share $share"
foreach line $report_lines {
  puts $line
  puts $report $line
}
close $report
if {$failures} {
  error "track budget: $failures cut spans over [expr {round(100 * $share)}]% of their tracks"
}
puts "track budget: every cut within [expr {round(100 * $share)}]% of its tracks"
