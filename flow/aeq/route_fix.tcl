# Routes the nets without wires of ROUTE_FIX_INPUT among the kept wires of every other net, and clears the markers
# that the detailed router left in ROUTE_FIX_MARKERS: the nets in each marker lose their wires too. Where a marker
# touches a supply strap, a routing obstruction covers the strap's width and 0.2 um on either side of the marker
# for this route only.
# With ECO_LEVEL set it works on the kit-update ECO's top (close_session.tcl).
set close_input $env(ROUTE_FIX_INPUT)
source $env(AEQ_ROOT)/flow/aeq/close_session.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# MARKERS
set report [open $env(ROUTE_FIX_MARKERS)]
set markers {}
set sources {}
foreach line [split [read $report] \n] {
  if {[regexp {srcs:(.*)} $line -> words]} {
    set sources [regexp -all -inline {net:(\S+)} $words]
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list [lmap {- name} $sources {set name}] $x0 $y0 $x1 $y1 $layer]
  }
}
close $report
puts "route_fix: [llength $markers] markers"

set tech [ord::get_db_tech]
set nets {}
set obstructions {}
foreach marker $markers {
  lassign $marker names x0 y0 x1 y1 layer_name
  set layer [$tech findLayer $layer_name]
  set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_fix: no net $name"
    }
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap isVia] || [$strap getTechLayer] ne $layer} continue
          if {[$strap xMin] > [lindex $box 2] || [$strap xMax] < [lindex $box 0] ||
              [$strap yMin] > [lindex $box 3] || [$strap yMax] < [lindex $box 1]} continue
          set margin [ord::microns_to_dbu 0.2]
          if {[$layer getDirection] eq "VERTICAL"} {
            lappend obstructions [odb::dbObstruction_create $block $layer [$strap xMin] \
              [expr {[lindex $box 1] - $margin}] [$strap xMax] [expr {[lindex $box 3] + $margin}]]
          } else {
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {[lindex $box 0] - $margin}] \
              [$strap yMin] [expr {[lindex $box 2] + $margin}] [$strap yMax]]
          }
        }
      }
    } else {
      dict set nets $name $net
    }
  }
}
dict for {name net} $nets {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_fix: [dict size $nets] nets routed again, [llength $obstructions] obstructions"

# GUIDES
# New cells need access points, and CUGR needs them for every pin (GRT-0076). It gives guides to every net; the
# nets that keep their wires are not routed again.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "route_fix: $unrouted nets without wires"
if {$unrouted == 0 && [llength $markers] == 0} {
  puts "route_fix: no marker and no net without wires, the database is written unchanged"
  # An empty marker report, which a later route_fix of the same folder reads as its markers (close_fix)
  close [open $close_build/[expr {[info exists env(ROUTE_FIX_DRC)] ? $env(ROUTE_FIX_DRC) : "route_fix_drc.rpt"}] w]
  write_db $close_build/$env(ROUTE_FIX_OUTPUT).odb
  exit
}
pin_access
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
global_route -use_cugr -allow_congestion

# ROUTE
# A first pass routes the nets without wires (ripup mode 3) and later passes work only where markers are left
# (mode 0), so the kept wires stay unless a marker touches them. Step arguments: worker size, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, ripup mode, guides.
detailed_route -output_drc $close_build/[expr {[info exists env(ROUTE_FIX_DRC)] ? $env(ROUTE_FIX_DRC) : "route_fix_drc.rpt"}] -verbose 1 -no_pin_access -single_step_dr
drt::step_dr 7 0 3 8 0 8 0.95 3 1
foreach offset {-2 -5 0 -3 -1 -4} marker_cost {32 32 64 64 64 64} {
  drt::step_dr 7 $offset 8 8 $marker_cost 16 0.9 0 0
}
drt::step_end
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $close_build/$env(ROUTE_FIX_OUTPUT).odb
