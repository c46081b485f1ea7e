# Repeaters along detoured routes. Sourced by post_eco.tcl on the routed top.
#
# In run top-r6 the router took 149 two-pin nets between the channels H0 and H1, whose pins stand about 100 um apart
# across u_tile_y0, along H0 to V1 and back along H1 (360 to 690 um of wire). Their single driver then saw up to
# 108 fF and the load pin up to 1.2 ns of slew, and repair cannot see such a route: it buffers along the Steiner tree
# of the pins, which crosses the tile, where no cell can stand. This stage follows each detoured net's routed path
# from its driver and puts repeaters on the path itself, at equal lengths, each at the nearest point of the path
# that lies outside the tiles and inside the L. The nets on a new repeater lose their wires, and route_fix.tcl
# routes them among the kept wires of all other nets.
#
# A net counts as detoured when its routed length is at least DETOUR_MIN_LENGTH um and more than DETOUR_RATIO times
# its pins' half perimeter. One repeater goes in for every DETOUR_SPACING um of route, at most DETOUR_MAX_REPEATERS.

set detour_min_length [expr {[info exists env(DETOUR_MIN_LENGTH)] ? $env(DETOUR_MIN_LENGTH) : 250.0}]
set detour_ratio [expr {[info exists env(DETOUR_RATIO)] ? $env(DETOUR_RATIO) : 1.5}]
set detour_spacing [expr {[info exists env(DETOUR_SPACING)] ? $env(DETOUR_SPACING) : 200.0}]
set detour_max_repeaters [expr {[info exists env(DETOUR_MAX_REPEATERS)] ? $env(DETOUR_MAX_REPEATERS) : 3}]
set detour_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
# A caller may name the only nets to look at, as a dict keyed by net name (close.tcl); empty means every net.
if {![info exists detour_only_nets]} {
  set detour_only_nets {}
}

# The routed wire of a net as a graph: nodes are the path points (x y, in DBU), edges join consecutive points of a
# path, and a via is a zero-length step. Returns a dict: node -> list of {neighbour length}.
proc detour_wire_graph {wire} {
  set graph [dict create]
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$it getNextPath $path]} {
    set point [$path cget -point]
    set previous [list [odb::Point_getX $point] [odb::Point_getY $point]]
    if {![dict exists $graph $previous]} {
      dict set graph $previous {}
    }
    while {[$it getNextShape $shape]} {
      set point [$shape cget -point]
      set node [list [odb::Point_getX $point] [odb::Point_getY $point]]
      if {$node ne $previous} {
        set length [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
        dict lappend graph $previous [list $node $length]
        dict lappend graph $node [list $previous $length]
      } elseif {![dict exists $graph $node]} {
        dict set graph $node {}
      }
      set previous $node
    }
  }
  return $graph
}

# Routed length of a wire in DBU: the sum of the steps between consecutive path points.
proc detour_wire_length {wire} {
  set total 0
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$it getNextPath $path]} {
    set point [$path cget -point]
    set x [odb::Point_getX $point]
    set y [odb::Point_getY $point]
    while {[$it getNextShape $shape]} {
      set point [$shape cget -point]
      set nx [odb::Point_getX $point]
      set ny [odb::Point_getY $point]
      set total [expr {$total + abs($nx - $x) + abs($ny - $y)}]
      set x $nx
      set y $ny
    }
  }
  return $total
}

proc detour_nearest_node {graph x y} {
  set best ""
  set best_distance 1e18
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Shortest distances and parents from one node (Dijkstra over a few hundred nodes).
proc detour_paths {graph source} {
  set distance [dict create $source 0]
  set parent [dict create $source ""]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best_index 0
    set best_distance 1e18
    set index 0
    foreach node $open {
      if {[dict get $distance $node] < $best_distance} {
        set best_distance [dict get $distance $node]
        set best_index $index
      }
      incr index
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set through [expr {$best_distance + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
        dict set distance $next $through
        dict set parent $next $node
      } elseif {$through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set parent $next $node
      }
    }
  }
  return [list $distance $parent]
}

# A point where a repeater may stand: inside the core, outside every tile (with a margin of a row) and outside the
# notch.
proc detour_free_point {x y} {
  global detour_blocks detour_core detour_notch
  lassign $detour_core core_x0 core_y0 core_x1 core_y1
  if {$x < $core_x0 + 2000 || $x > $core_x1 - 2000 || $y < $core_y0 + 300 || $y > $core_y1 - 300} {
    return 0
  }
  lassign $detour_notch notch_x notch_y
  if {$x > $notch_x - 2000 && $y > $notch_y - 300} {
    return 0
  }
  foreach box $detour_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 600 && $x < $x1 + 600 && $y > $y0 - 600 && $y < $y1 + 600} {
      return 0
    }
  }
  return 1
}

# Points along a polyline (list of nodes from the driver to the load) at the given distances from its start.
proc detour_points_on_path {nodes targets} {
  set points {}
  set walked 0
  set index 0
  foreach target $targets {
    while {$index < [llength $nodes] - 1} {
      lassign [lindex $nodes $index] xa ya
      lassign [lindex $nodes [expr {$index + 1}]] xb yb
      set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$walked + $length >= $target} {
        set fraction [expr {$length > 0 ? double($target - $walked) / $length : 0.0}]
        lappend points [list [expr {round($xa + $fraction * ($xb - $xa))}] [expr {round($ya + $fraction * ($yb - $ya))}]]
        break
      }
      set walked [expr {$walked + $length}]
      incr index
    }
  }
  return $points
}

# The free point of the path nearest (along the path) to the given distance, searched in steps of 1 um.
proc detour_free_point_near {nodes total target} {
  for {set step 0} {$step < $total} {incr step 1000} {
    foreach offset [list $step [expr {-$step}]] {
      set at [expr {$target + $offset}]
      if {$at <= 0 || $at >= $total} continue
      set point [lindex [detour_points_on_path $nodes [list $at]] 0]
      if {[detour_free_point {*}$point]} {
        return [list $at $point]
      }
    }
  }
  return ""
}

proc insert_detour_repeaters {block} {
  global detour_min_length detour_ratio detour_spacing detour_max_repeaters detour_master
  global detour_blocks detour_core detour_notch detour_split_nets detour_only_nets
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set detour_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set detour_notch [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]]
  set detour_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend detour_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set detour_next_index 0
  set inserted 0
  set nets_buffered 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[dict size $detour_only_nets] && ![dict exists $detour_only_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set length [expr {[detour_wire_length $wire] / double($dbu)}]
    set hpwl [expr {(($x1 - $x0) + ($y1 - $y0)) / double($dbu)}]
    if {$length < $detour_min_length || $length <= $detour_ratio * $hpwl} continue

    # The path from the driver to the farthest load along the route.
    set graph [detour_wire_graph $wire]
    set source [detour_nearest_node $graph [lindex $driver 1] [lindex $driver 2]]
    lassign [detour_paths $graph $source] distance parent
    set far ""
    set far_distance -1
    set load_nodes {}
    foreach load $loads {
      set node [detour_nearest_node $graph [lindex $load 1] [lindex $load 2]]
      lappend load_nodes $node
      if {[dict exists $distance $node] && [dict get $distance $node] > $far_distance} {
        set far $node
        set far_distance [dict get $distance $node]
      }
    }
    if {$far eq "" || $far_distance < $detour_min_length * $dbu} {
      incr skipped
      continue
    }
    set nodes [list $far]
    while {[dict get $parent [lindex $nodes 0]] ne ""} {
      set nodes [linsert $nodes 0 [dict get $parent [lindex $nodes 0]]]
    }
    set count [expr {min($detour_max_repeaters, max(1, int($far_distance / ($detour_spacing * $dbu)) ))}]

    # Repeater positions at equal lengths, each moved to the nearest free point of the path, in order.
    set places {}
    set last 0
    for {set k 1} {$k <= $count} {incr k} {
      set target [expr {$k * $far_distance / ($count + 1)}]
      set found [detour_free_point_near $nodes $far_distance $target]
      if {$found eq ""} continue
      lassign $found at point
      if {$at <= $last + 20 * $dbu} continue
      lappend places [list $at $point]
      set last $at
    }
    if {![llength $places]} {
      incr skipped
      continue
    }

    # Loads whose path from the driver passes a repeater's position move behind that repeater. A load on a branch
    # that leaves the path before the first repeater stays on the driver's net.
    set path_index [dict create]
    set index 0
    foreach node $nodes {
      dict set path_index $node $index
      incr index
    }
    set walked [dict create]
    set cumulative 0
    set previous ""
    foreach node $nodes {
      if {$previous ne ""} {
        set cumulative [expr {$cumulative + abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
      }
      dict set walked $node $cumulative
      set previous $node
    }
    set upstream_net $net
    set stage 0
    set name [$net getName]
    set stage_loads {}
    foreach load $loads node $load_nodes {
      # The point where the load's path from the driver leaves the main path.
      set branch $node
      while {$branch ne "" && ![dict exists $path_index $branch]} {
        set branch [expr {[dict exists $parent $branch] ? [dict get $parent $branch] : ""}]
      }
      set branch_at [expr {$branch eq "" ? 0 : [dict get $walked $branch]}]
      set behind 0
      foreach place $places {
        if {$branch_at > [lindex $place 0]} {
          incr behind
        }
      }
      lappend stage_loads [list [lindex $load 0] $behind]
    }
    set repeater_index 0
    foreach place $places {
      incr repeater_index
      lassign [lindex $place 1] x y
      # Names continue after those of an earlier round.
      while {[$block findInst detour_repeater_$detour_next_index] ne "NULL"} {
        incr detour_next_index
      }
      set repeater_name detour_repeater_$detour_next_index
      set repeater [odb::dbInst_create $block $detour_master $repeater_name]
      set out_net [odb::dbNet_create $block ${repeater_name}_net]
      [$repeater findITerm A] connect $upstream_net
      [$repeater findITerm Y] connect $out_net
      foreach entry $stage_loads {
        lassign $entry iterm behind
        if {$behind >= $repeater_index && [$iterm getNet] eq $upstream_net} {
          $iterm disconnect
          $iterm connect $out_net
        }
      }
      $repeater setLocation [expr {$x - [$detour_master getWidth] / 2}] [expr {$y - [$detour_master getHeight] / 2}]
      $repeater setPlacementStatus PLACED
      set upstream_net $out_net
      incr inserted
    }
    incr nets_buffered
    lappend detour_split_nets $name
    puts [format "detour: %s %.1f um of route, pins %.1f um apart, %d repeaters" $name $length $hpwl [llength $places]]
  }
  puts "detour repeaters: $inserted on $nets_buffered nets, $skipped detoured nets without a free point or path"
  return $inserted
}
