source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/pdn.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_func.sdc

# FLOORPLAN GEOMETRY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set notch_y [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}
set column_lefts [lsort -real -unique [lmap inst $tiles {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set row_bottoms [lsort -real -unique [lmap inst $tiles {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set tile_width [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]

# TOP spans the Y column west of the notch. V0 runs between the X column and TOP, and H1 is the channel at H/2.
set top_left [lindex $column_lefts 1]
set top_bottom [expr {$notch_y - $core_bottom}]
set v0_middle [expr {([lindex $column_lefts 0] + $tile_width + $top_left) / 2}]
set h1_middle [expr {([lindex $row_bottoms 1] + $tile_height + $top_bottom) / 2}]

# PORT AND TRANSPORT REGISTERS
# Every cell of a port or transport register (the flops, their output inverters and clear gates) starts at the
# mean of the tile pins, port pins and placed cells on its nets, so a port register stands at its pin and a tile's
# transport registers stand in the channel at its pin group. Two groups get a fixed coordinate instead: the
# sample transport registers stand in V0 at the height of their channel, and each tap transport register stands
# in H1, the channel that meets TOP, from where its trunk runs north and south on M7.
set skipped_nets {}
foreach port {clk hclk scan_en} {
  lappend skipped_nets [[$block findBTerm $port] getNet]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_anchors {inst group_name} {
  global skipped_nets
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $skipped_nets} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend points [box_centre [$bterm getBBox]]
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} {
        continue
      }
      if {[[$owner getMaster] isBlock]} {
        lappend points [box_centre [$other getBBox]]
      } elseif {[$owner isPlaced] && [lindex [split [$owner getName] /] 0] ne $group_name} {
        lappend points [box_centre [$owner getBBox]]
      }
    }
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Cells with no outside anchor, such as a flop between its clear gate and its inverter, take the mean of their
# neighbours in the group.
proc place_group {group_name cells {fixed_x ""} {fixed_y ""}} {
  set targets [dict create]
  foreach inst $cells {
    set points [net_anchors $inst $group_name]
    if {[llength $points]} {
      dict set targets $inst [mean_point $points]
    }
  }
  for {set pass 0} {$pass < 4 && [dict size $targets] < [llength $cells]} {incr pass} {
    foreach inst $cells {
      if {[dict exists $targets $inst]} {
        continue
      }
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[dict exists $targets [$other getInst]]} {
            lappend points [dict get $targets [$other getInst]]
          }
        }
      }
      if {[llength $points]} {
        dict set targets $inst [mean_point $points]
      }
    }
  }
  if {[dict size $targets] < [llength $cells]} {
    error "$group_name: [expr {[llength $cells] - [dict size $targets]}] cells without a position"
  }
  dict for {inst target} $targets {
    lassign $target x y
    if {$fixed_x ne ""} {
      set x [ord::microns_to_dbu $fixed_x]
    }
    if {$fixed_y ne ""} {
      set y [ord::microns_to_dbu $fixed_y]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  set group_name [lindex [split [$inst getName] /] 0]
  if {[string match u_port_* $group_name] || [string match u_xport_* $group_name]} {
    dict lappend groups $group_name $inst
  }
}
foreach pass {port tile tap sample} {
  dict for {group_name cells} $groups {
    switch -glob -- $group_name {
      u_port_* { set kind port }
      u_xport_in { set kind sample }
      u_xport_tap_* { set kind tap }
      default { set kind tile }
    }
    if {$kind ne $pass} {
      continue
    }
    switch $kind {
      sample { place_group $group_name $cells $v0_middle }
      tap { place_group $group_name $cells "" $h1_middle }
      default { place_group $group_name $cells }
    }
    puts "$group_name: [llength $cells] cells"
  }
}

# The legalizer takes only placed cells, so it puts these registers on rows next to their targets first. They
# are then fixed for global placement.
detailed_placement
dict for {group_name cells} $groups {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

# GLOBAL PLACEMENT
# Blockages over every row outside TOP keep the top's own logic there. They are lifted afterwards, so that repair
# can put buffers in the channels.
set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $top_bottom]] \
  [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $top_bottom] \
    [ord::microns_to_dbu $top_left] [$core yMax]]]
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {group_name cells} $groups {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
report_worst_slack -max -digits 1
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $env(TOP_BUILD)/place.odb
