# REGRID: the power grid of pdn_grid.tcl built again on a routed database.
# M8 and M9 carry only the supply and the placer and routers never see them, so a change of the M8 and M9 mesh
# leaves placement and signal routing as they are. This stage carries a routed database (REGRID_DB) over to the
# current pdn_grid.tcl without placing and routing it again: the supply's special wires are removed and built
# again, and the stage stops unless every shape on M1 to M7 and every cut from V0 to V6 comes back exactly as it
# was, so that only M8, M9 and the V7 and V8 cuts can differ, or unless REGRID_REROUTE=1 (see below). It writes
# REGRID_OUT.
set stage_input $env(REGRID_DB)
source $env(AEQ_ROOT)/flow/aeq/session.tcl

# Shapes of a supply net on M1 to M7 and its cuts from V0 to V6, one line each
proc low_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set bottom [$via getBottomLayer]
        if {[$bottom getRoutingLevel] > 6} continue
        lappend shapes [list via [$bottom getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > 7} continue
        lappend shapes [list wire [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Shape count per layer of a net, for the log
proc layer_counts {net} {
  set counts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        dict incr counts "via [[$via getBottomLayer] getName]"
      } else {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  return $counts
}

set before {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set before $name [low_shapes $net]
  puts "$name before: [layer_counts $net]"
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  # The supply pins are the old M9 straps (pdngen -pins M9). Left in place, they kept pdngen from putting new
  # straps beside them, and half of the M9 straps at a 5.4 um pitch were missing.
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}

source $env(AEQ_ROOT)/flow/aeq/pdn_grid.tcl

set differences 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  puts "$name after: [layer_counts $net]"
  set after [low_shapes $net]
  set old [dict get $before $name]
  if {$after ne $old} {
    set old_only 0
    set new_only 0
    set old_set {}
    foreach shape $old { dict set old_set $shape 1 }
    set new_set {}
    foreach shape $after { dict set new_set $shape 1 }
    foreach shape $old {
      if {![dict exists $new_set $shape]} {
        if {$old_only < 5} { puts "regrid: $name lost $shape" }
        incr old_only
      }
    }
    foreach shape $after {
      if {![dict exists $old_set $shape]} {
        if {$new_only < 5} { puts "regrid: $name gained $shape" }
        incr new_only
      }
    }
    puts "regrid: $name differs on M1 to M7 or V0 to V6: $old_only shapes lost, $new_only gained ([llength $old] before, [llength $after] after)"
    incr differences
  } else {
    puts "regrid: $name has the same [llength $after] shapes on M1 to M7 and V0 to V6"
  }
}
# Where M7 differs (pdngen ends the M7 straps of the channels at the nearest M8 strap, so their ends move with the
# M8 pitch), the kept signal wires may touch the new shapes. Such a database is fit only for a stage that routes
# every net again, as post_route.tcl does, and REGRID_REROUTE=1 says that it goes there.
set reroute [expr {[info exists env(REGRID_REROUTE)] && $env(REGRID_REROUTE)}]
if {$differences > 0 && !$reroute} {
  error "regrid: the rebuilt grid differs below M8, so the routed database cannot keep its wires"
} elseif {$differences > 0} {
  puts "regrid: the grid differs below M8; every signal net must be routed again (REGRID_REROUTE=1)"
}

write_db $env(REGRID_OUT)
