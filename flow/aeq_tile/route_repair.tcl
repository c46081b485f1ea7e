source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/route.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
set block [ord::get_db_block]
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
global_route -start_incremental

# ROUTER MARKERS
# A marker that the router cannot clear is nearly always M1 between the pins of two abutting cells. One of the
# two cells moves one site away from the marker, where the row has room, and the nets on it are routed again.
set markers {}
set report [open $env(TILE_BUILD)/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend markers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [lmap {- name} $nets {set name}]]
  }
}
close $report

proc overlaps {block inst x_min y_min x_max y_max} {
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      return 1
    }
  }
  return 0
}

set site [$block micronsToDbu 0.054]
set reach [$block micronsToDbu 0.1]
set touched {}
foreach marker $markers {
  lassign $marker marker_x marker_y nets
  set x [$block micronsToDbu $marker_x]
  set y [$block micronsToDbu $marker_y]
  set moved 0
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {$moved || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
      if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach || $y < [$box yMin] || $y > [$box yMax]} continue
      set step [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? -$site : $site}]
      set x_min [expr {[$box xMin] + $step}]
      if {[overlaps $block $inst $x_min [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]} continue
      $inst setLocation $x_min [$box yMin]
      puts "marker at ($marker_x, $marker_y): moved [$inst getName] by [ord::dbu_to_microns $step] um"
      foreach pin [$inst getITerms] {
        if {[set net [$pin getNet]] ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      set moved 1
    }
  }
  if {!$moved} {
    puts "marker at ($marker_x, $marker_y): no cell could move"
  }
}

# ROUTE AGAIN
dict for {name net} $touched {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $env(TILE_BUILD)/route_repair_drc.rpt -verbose 1
write_db $env(TILE_BUILD)/route_repair.odb
