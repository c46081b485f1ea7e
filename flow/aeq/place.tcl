source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/pdn.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_func.sdc
# Repair's slew limit. The tiles are timed with a BUFx4 at every input, but the kit's Liberty gives a tile pin no
# limit, so without one repair left the 4-tile tap nets unbuffered (2.5 ns slew and 836 ps of wire at SS).
set_max_transition 150 [current_design]

# The clocks stay ideal until their trees are built. Their ports get a zero transition in place of the driving
# cell, because the timer otherwise evaluates that cell into the whole clock net after every repair move.
set_input_transition 0 [get_ports {clk hclk}]

# FLOORPLAN GEOMETRY
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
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

# SCAN ENABLE BUFFER
# scan_en reaches the SE pin of every flop. A buffer at the pin takes that load off the port, because otherwise
# the timer recomputes the port's driving cell into the whole net after every repair move, and repair stalls.
set scan_port [$block findBTerm scan_en]
set scan_port_net [$scan_port getNet]
set scan_net [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$scan_port_net getITerms] {
  $iterm disconnect
  $iterm connect $scan_net
}
set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] scan_en_buffer]
[$scan_buffer findITerm A] connect $scan_port_net
[$scan_buffer findITerm Y] connect $scan_net
set scan_pin [[$scan_port getBBox] xMin]
$scan_buffer setLocation $scan_pin [$core yMin]
$scan_buffer setPlacementStatus FIRM

# PORT AND TRANSPORT REGISTERS
# Every cell of a port or tile transport register (the flops, their output inverters and clear gates) starts at
# the mean of the tile pins and port pins on its nets, so a port register stands at its pin and a tile's transport
# registers stand in the channel at its pin group. Cells of other groups do not count: the X and Y window
# registers of a lane share their inputs, and the configuration bits reach all eight, so counting placed cells
# pulled a Y tile's registers half-way to its X tile (u_xport_win_y2 spread from x = 129 to 450 um). Two groups
# get a fixed coordinate instead: the sample transport registers stand in V0 at the height of their port
# registers, and each tap transport register stands in H1, the channel that meets TOP, at the x of the tap pins of
# its lane 0 tile. From there its trunk runs north and south on M7, and for the second Y column east along H1.
set skipped_nets {}
foreach port {clk hclk scan_en} {
  lappend skipped_nets [[$block findBTerm $port] getNet]
}
lappend skipped_nets $scan_net

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_anchors {inst group_name use_cells} {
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
      } elseif {$use_cells && [$owner isPlaced] && [lindex [split [$owner getName] /] 0] ne $group_name} {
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
proc place_group {group_name cells use_cells {fixed_x ""} {fixed_y ""}} {
  set targets [dict create]
  foreach inst $cells {
    set points [net_anchors $inst $group_name $use_cells]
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
      sample { place_group $group_name $cells 1 $v0_middle }
      tap {
        # Only the tap pins count. The clock, scan enable and clear nets reach every tile, and counting their pins
        # put the X tap registers 47 um east of the X tiles' tap pins, at the corner of V0 and H1.
        set lane_zero_pins {}
        foreach inst $cells {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $skipped_nets} {
              continue
            }
            foreach other [$net getITerms] {
              if {[string match {u_tile_[xy]0} [[$other getInst] getName]] && \
                [string match tap_* [[$other getMTerm] getName]]} {
                lappend lane_zero_pins [box_centre [$other getBBox]]
              }
            }
          }
        }
        set tap_x [ord::dbu_to_microns [lindex [mean_point $lane_zero_pins] 0]]
        place_group $group_name $cells 0 $tap_x $h1_middle
      }
      default { place_group $group_name $cells 0 }
    }
    puts "$group_name: [llength $cells] cells"
  }
}

# The other cells start spread over TOP, because the legalizer below needs every cell placed. It takes an unplaced
# cell to stand at the origin and stalls on thousands of them.
set top_right [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2 - $core_left}]
expr {srand(1)}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    continue
  }
  set x [expr {$top_left + rand() * ($top_right - $top_left - 2.0)}]
  set y [expr {$top_bottom + rand() * ($core_top - $top_bottom - 0.3)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# The registers are legalized before global placement and then fixed. Left stacked on their targets, they form
# spots of many times the row capacity, and global placement diverged twice with them (overflow above 1.2).
$scan_buffer setPlacementStatus PLACED
detailed_placement
dict for {group_name cells} $groups {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}
$scan_buffer setPlacementStatus FIRM

# GLOBAL PLACEMENT
# Blockages over every row outside TOP keep the top's own logic there. They are lifted afterwards, so that repair
# can put buffers in the channels.
set blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [ord::microns_to_dbu $top_bottom]] \
  [odb::dbBlockage_create $block [$core xMin] [ord::microns_to_dbu $top_bottom] \
    [ord::microns_to_dbu $top_left] [$core yMax]]]
set_routing_layers -signal M2-M7 -clock M4-M7
# Timing-driven mode is left off: its repair rebuilds the parasitics of the scan enable net, which reaches every
# flop, after every move, and made no progress in ten minutes. Timing is repaired once that net is a tree.
global_placement -density 0.60 -pad_left 1 -pad_right 1
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {group_name cells} $groups {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
$scan_buffer setPlacementStatus PLACED
detailed_placement

# SCAN ENABLE TREE
# The SE pins are grouped by 20 um square, and each group gets its own buffer at the mean position of its pins.
# The port buffer then drives only the group buffers, which repair turns into a tree.
set bin_size [ord::microns_to_dbu 20.0]
set scan_bins [dict create]
foreach iterm [$scan_net getITerms] {
  set owner [$iterm getInst]
  if {$owner eq $scan_buffer} {
    continue
  }
  lassign [box_centre [$owner getBBox]] x y
  dict lappend scan_bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $iterm
}
set bin_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set bin_index 0
dict for {bin iterms} $scan_bins {
  set bin_buffer [odb::dbInst_create $block $bin_master scan_en_buffer_$bin_index]
  set bin_net [odb::dbNet_create $block scan_en_group_$bin_index]
  set points {}
  foreach iterm $iterms {
    lappend points [box_centre [[$iterm getInst] getBBox]]
    $iterm disconnect
    $iterm connect $bin_net
  }
  [$bin_buffer findITerm A] connect $scan_net
  [$bin_buffer findITerm Y] connect $bin_net
  lassign [mean_point $points] x y
  $bin_buffer setLocation $x $y
  $bin_buffer setPlacementStatus PLACED
  incr bin_index
}
puts "scan enable: $bin_index group buffers"
detailed_placement
write_db $env(TOP_BUILD)/global_place.odb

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
