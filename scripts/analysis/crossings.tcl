# Nets of a placed top that must cross the near upper Y tile (u_tile_y0) or the far upper Y tile (u_tile_y2):
# a net with pins both above the tile's top edge and below its bottom edge, whose pins reach the tile's column.
# They are counted by the group of their driver (the first part of its instance name), with the x range of their
# pins. Usage: CROSS_DB=... openroad -exit scripts/analysis/crossings.tcl
read_db $env(CROSS_DB)
set block [ord::get_db_block]
set found 0
foreach name {u_tile_y0 u_tile_y2} {
  set tile [$block findInst $name]
  if {$tile eq "NULL"} {
    error "crossings: no instance $name in $env(CROSS_DB)"
  }
  set box [$tile getBBox]
  set counts [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set above 0
    set below 0
    set inside 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        continue
      }
      set pin [$iterm getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      # The crossed tile's own pins lie on its north edge, which only the channel above it reaches.
      if {$y >= [$box yMax] || ($inst eq $tile && $y > ([$box yMin] + [$box yMax]) / 2)} {
        incr above
      } elseif {$y <= [$box yMin]} {
        incr below
      }
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        incr inside
      }
      if {[$iterm isOutputSignal]} {
        set driver [lindex [split [$inst getName] /] 0]
        # Flattened logic has no group in its name.
        if {[string match _* $driver]} {
          set driver "(top logic: [lindex [split [$net getName] /] 0])"
        }
        regsub {\[[0-9]+\]\)$} $driver {)} driver
        regsub {\.[^ ]*\)$} $driver {)} driver
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver "port [$bterm getName]"
      }
    }
    if {$above && $below && $inside} {
      regsub {\[.*} $driver {} driver
      dict incr counts $driver
      incr total
    }
  }
  puts "crossings over $name: $total nets"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "  %-32s %5d" $group $count]
  }
  incr found
}
if {$found != 2} {
  error "crossings: tiles missing"
}
