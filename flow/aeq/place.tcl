source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/pdn.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc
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
set h0_middle [expr {([lindex $row_bottoms 0] + $tile_height + [lindex $row_bottoms 1]) / 2}]
set notch_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]

# The far Y column is fed through H0 as well as H1. The window, control, reset and gradient registers of its lower
# tile stand in H0 under TOP, just west of the notch's x: their nets to TOP fall straight over the near Y tile on
# M7, and on to the lower tile's pins H0 is the only short way. H1 east of TOP then carries the upper far tile's
# buses, the outputs and half the Y taps, and both channels keep spare tracks at the notch corner.
set far_column [lindex [lsort -integer -decreasing [lmap inst $tiles {expr {[[$inst getBBox] xMin]}}]] 0]
set far_tiles {}
foreach inst $tiles {
  if {[[$inst getBBox] xMin] == $far_column} {
    lappend far_tiles $inst
  }
}
set far_tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $far_tiles]
set far_lower_suffix [lindex [split [[lindex $far_tiles 0] getName] _] end]
set tap_offset 5.0               ;# um east of the near tiles' tap pins
set station_width 30.0           ;# um west of the notch's x, over which the far tile's registers spread
# Trial settings: TOP_Y_TAP_SPLIT=0 keeps the whole Y tap register in H1, and TOP_STATION_WIDTH widens the far
# tile's station.
set y_tap_split [expr {[info exists env(TOP_Y_TAP_SPLIT)] ? $env(TOP_Y_TAP_SPLIT) : 1}]
if {[info exists env(TOP_STATION_WIDTH)]} {
  set station_width $env(TOP_STATION_WIDTH)
}
# TOP_NEAR_LOWER_IN_V0=1 puts the transport registers of the near lower Y tile (under u_tile_y0) in V0 beside the
# near upper tile, so that their nets to TOP run down V0 instead of over the near upper tile on M7, and their nets
# to the tile run east along H0 from V0.
set near_lower_in_v0 [expr {[info exists env(TOP_NEAR_LOWER_IN_V0)] ? $env(TOP_NEAR_LOWER_IN_V0) : 0}]
set near_lower_suffix ""
foreach inst $tiles {
  if {[ord::dbu_to_microns [[$inst getBBox] xMin]] == [lindex $column_lefts 1] && \
    [ord::dbu_to_microns [[$inst getBBox] yMin]] == [lindex $row_bottoms 0]} {
    set near_lower_suffix [lindex [split [$inst getName] _] end]
  }
}
if {$near_lower_suffix eq ""} {
  error "place: no tile in the second column's lower row"
}
# Each half of the Y tap register is spread along its channel under TOP, from 3 um east of TOP's west edge to 3 um
# west of the notch, in bit order. The tap pins of a tile lie within 8 um, and with the register stacked 5 um east of
# them (TOP_Y_TAP_SPREAD=0, runs top-r4 to top-r8) every bit crossed the near upper tile in that 8 um of M7: global
# routing of trial placements left 4,089 overflows stacked and 2,547 spread (run top-r9).
set y_tap_spread [expr {[info exists env(TOP_Y_TAP_SPREAD)] ? $env(TOP_Y_TAP_SPREAD) : 1}]
# TOP_X_TAP_RELAY=1 spreads the X tap register along H1 over the X column and gives each bit a relay buffer in every
# other channel that holds an X tile's tap pin, at the register's x (see X TAP RELAYS below).
set x_tap_relay [expr {[info exists env(TOP_X_TAP_RELAY)] ? $env(TOP_X_TAP_RELAY) : 0}]
# TOP_Y_TAP_RELAY=1 gives each Y tap bit a relay buffer for the near tile of the other row (see Y TAP RELAYS below).
set y_tap_relay [expr {[info exists env(TOP_Y_TAP_RELAY)] ? $env(TOP_Y_TAP_RELAY) : 0}]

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

# PORT BUFFERS
# Inputs that reach logic other than their port register (the AHB address phase goes straight into the slave's
# response flops) get a buffer at their pin, so that the port drives one load.
set buffered_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk scan_en}} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  # An input with no load yet (the fabric chain's scan input) gets its buffer when the chains are stitched.
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match u_port_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer_net [odb::dbNet_create $block [$bterm getName]_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] \
    port_buffer_[string map {[ _ ] ""} [$bterm getName]]]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffer_net
  set pin [$bterm getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 300)}]
  $buffer setPlacementStatus PLACED
  lappend buffered_ports [$bterm getName]
}
puts "port buffers: [llength $buffered_ports] ([join $buffered_ports])"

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
        # A shared net, such as a group's clear, would pull every cell on it to the group's middle.
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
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
  # A fixed y given as a range spreads the group up it, in the order of the cells' own x targets.
  if {[llength $fixed_y] == 2} {
    set natural [lmap target [dict values $targets] {lindex $target 0}]
    set low [tcl::mathfunc::min {*}$natural]
    set span [expr {max([tcl::mathfunc::max {*}$natural] - $low, 1)}]
    lassign [lmap value $fixed_y {ord::microns_to_dbu $value}] window_low window_high
    dict for {inst target} $targets {
      set y [expr {$window_low + ([lindex $target 0] - $low) * ($window_high - $window_low) / $span}]
      dict set targets $inst [list [lindex $target 0] $y]
    }
    set fixed_y ""
  }
  # A fixed x given as a range spreads the group over it, in the order of the cells' own targets. A range of four
  # values {low gap_low gap_high high} leaves out the gap.
  if {[llength $fixed_x] in {2 4}} {
    set natural [lmap target [dict values $targets] {lindex $target 0}]
    set low [tcl::mathfunc::min {*}$natural]
    set span [expr {max([tcl::mathfunc::max {*}$natural] - $low, 1)}]
    set gap_low 0
    set gap 0
    if {[llength $fixed_x] == 4} {
      lassign [lmap value $fixed_x {ord::microns_to_dbu $value}] window_low gap_low gap_high window_high
      set gap [expr {$gap_high - $gap_low}]
    } else {
      lassign [lmap value $fixed_x {ord::microns_to_dbu $value}] window_low window_high
    }
    dict for {inst target} $targets {
      set x [expr {$window_low + ([lindex $target 0] - $low) * ($window_high - $window_low - $gap) / $span}]
      if {$gap && $x >= $gap_low} {
        set x [expr {$x + $gap}]
      }
      dict set targets $inst [list $x [lindex $target 1]]
    }
    set fixed_x ""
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

# Bit of the tap bus that a cell carries: from a tile tap pin on its nets, or else from a neighbour's.
proc tap_bit {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        if {[regexp {^tap_data\[([0-9]+)\]$} [[$other getMTerm] getName] -> bit]} {
          return $bit
        }
        if {[[$other getMTerm] getName] eq "tap_load"} {
          return -1
        }
      }
    }
  }
  return ""
}

proc place_tap_halves {group_name cells x y_first y_second} {
  set bits [dict create]
  foreach inst $cells {
    dict set bits $inst [tap_bit $inst]
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $cells {
      if {[dict get $bits $inst] ne ""} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $::skipped_nets} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $bits $neighbour] && [dict get $bits $neighbour] ne ""} {
            dict set bits $inst [dict get $bits $neighbour]
          }
        }
      }
    }
  }
  set width [expr {[llength [lsort -unique [dict values $bits]]] - 1}]
  set first {}
  set second {}
  dict for {inst bit} $bits {
    if {$bit eq ""} {
      error "$group_name: [$inst getName] carries no tap bit"
    }
    if {$bit < $width / 2} {
      lappend first $inst
    } else {
      lappend second $inst
    }
  }
  place_group $group_name $first 0 $x $y_first
  place_group $group_name $second 0 $x $y_second
  puts "$group_name: [llength $first] cells in the upper channel, [llength $second] in the lower"
}

set groups [dict create]
foreach inst [$block getInsts] {
  set group_name [lindex [split [$inst getName] /] 0]
  if {[string match u_port_* $group_name] || [string match u_xport_* $group_name]} {
    dict lappend groups $group_name $inst
  }
}
foreach pass {port tile station west_station tap sample} {
  dict for {group_name cells} $groups {
    switch -glob -- $group_name {
      u_port_* { set kind port }
      u_xport_in { set kind sample }
      u_xport_tap_* { set kind tap }
      u_xport_sym_* { set kind tile }
      default {
        set kind tile
        if {[string match *_$far_lower_suffix $group_name]} {
          set kind station
        } elseif {$near_lower_in_v0 && [string match *_$near_lower_suffix $group_name]} {
          set kind west_station
        }
      }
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
        if {$group_name eq "u_xport_tap_x"} {
          if {$x_tap_relay} {
            # Spread along H1 over the X column, as the Y halves are under TOP; the relays below then cross the X
            # tiles at the register's x.
            set x_column_left [lindex $column_lefts 0]
            place_group $group_name $cells 0 \
              [list [expr {$x_column_left + 3.0}] [expr {$x_column_left + $tile_width - 3.0}]] $h1_middle
          } else {
            place_group $group_name $cells 0 $tap_x $h1_middle
          }
        } else {
          # The Y trunk reaches both Y columns, so its horizontal run is split: half the bits leave from H1 and
          # half from H0. Each half runs along its own channel under TOP (or, stacked, stands east of the near
          # tiles' tap pins), so that its tree runs east along that channel and meets the near tile of the other
          # row on M7.
          set y_tap_x [expr {$tap_x + $tap_offset}]
          if {$y_tap_spread} {
            set y_tap_x [list [expr {$top_left + 3.0}] [expr {$notch_x - 3.0}]]
          }
          if {$y_tap_relay} {
            # With relays, each bit crosses the near upper tile at its register's x. The spread leaves out 16 um
            # around the clk spine, which cts.tcl puts at x = 200.2 um (22.2 um east of TOP's west edge) and which
            # crosses that tile from H1 to H0 on M7: a trial spread over it left the spine no track at global
            # route, and it detoured 316 um through V1 (865 ps of clock latency). A spread on to the tile's east
            # end, under the notch, failed the track budget at the notch's west edge in H1 (371 of 422 tracks).
            set y_tap_x [list [expr {$top_left + 3.0}] [expr {$top_left + 14.0}] [expr {$top_left + 30.0}] \
              [expr {$notch_x - 3.0}]]
          }
          if {$y_tap_split} {
            place_tap_halves $group_name $cells $y_tap_x $h1_middle $h0_middle
          } else {
            place_group $group_name $cells 0 $y_tap_x $h1_middle
          }
        }
      }
      station {
        place_group $group_name $cells 0 [list [expr {$notch_x - $station_width}] [expr {$notch_x - 2.0}]] $h0_middle
      }
      west_station {
        # Spread up V0 from 3 um above H0 to the middle of the near upper tile, the easternmost bits lowest.
        place_group $group_name $cells 0 $v0_middle \
          [list [expr {[lindex $row_bottoms 1] + $tile_height / 2}] [expr {[lindex $row_bottoms 1] + 3.0}]]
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

# Y TAP RELAYS
# With TOP_Y_TAP_RELAY=1, each Y tap bit reaches the near tile of the other row through a relay buffer that stands
# in that row's channel straight across the near upper tile from its register, at the register's x. Without it
# the bit's Steiner tree runs along the channel to the near upper tile's tap pin and then straight over that tile
# to the near lower tile's pin below it, so that every bit crossed the same 8 um of M7, and repair put its buffers
# at those pins (254 detoured nets at global route in run top-r9). The relays are made after global placement,
# which they would otherwise change: with them fixed during it, the placer stopped on an oscillation with 27% more
# wire (HPWL 661,727 um against 520,549 um) and TOP's own paths missed by 250 ps. A dont_touch relay stops repair
# from buffering its input net (RSZ-3006), so the relays stay free to be sized or removed.
set relays {}
if {$y_tap_relay} {
  set near_upper_name ""
  foreach inst $tiles {
    if {[ord::dbu_to_microns [[$inst getBBox] xMin]] == [lindex $column_lefts 1] && \
      [ord::dbu_to_microns [[$inst getBBox] yMin]] == [lindex $row_bottoms 1]} {
      set near_upper_name [$inst getName]
    }
  }
  set near_lower_name u_tile_$near_lower_suffix
  set relay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_vt]
  set h1_dbu [ord::microns_to_dbu $h1_middle]
  set h0_dbu [ord::microns_to_dbu $h0_middle]
  foreach inst [dict get $groups u_xport_tap_y] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set upper_pins {}
      set lower_pins {}
      foreach other [$net getITerms] {
        set owner_name [[$other getInst] getName]
        if {![string match tap_* [[$other getMTerm] getName]]} {
          continue
        }
        if {$owner_name eq $near_upper_name} {
          lappend upper_pins $other
        } elseif {$owner_name eq $near_lower_name} {
          lappend lower_pins $other
        }
      }
      if {![llength $upper_pins] || ![llength $lower_pins]} {
        continue
      }
      lassign [box_centre [$inst getBBox]] driver_x driver_y
      # A register in H1 relays to the lower tile from H0, one in H0 to the upper tile from H1.
      if {abs($driver_y - $h1_dbu) < abs($driver_y - $h0_dbu)} {
        set moved $lower_pins
        set relay_y $h0_dbu
      } else {
        set moved $upper_pins
        set relay_y $h1_dbu
      }
      set index [llength $relays]
      set relay [odb::dbInst_create $block $relay_master y_tap_relay_$index]
      set relay_net [odb::dbNet_create $block y_tap_relay_net_$index]
      foreach pin $moved {
        $pin disconnect
        $pin connect $relay_net
      }
      [$relay findITerm A] connect $net
      [$relay findITerm Y] connect $relay_net
      $relay setLocation [expr {$driver_x - [$relay_master getWidth] / 2}] \
        [expr {$relay_y - [$relay_master getHeight] / 2}]
      $relay setPlacementStatus PLACED
      lappend relays $relay
    }
  }
  puts "y tap relays: [llength $relays] ($near_upper_name and $near_lower_name)"
  if {![llength $relays]} {
    error "place: TOP_Y_TAP_RELAY=1 found no Y tap net that reaches both near Y tiles"
  }
}

# X TAP RELAYS
# The four X tiles stand in one column and their tap pins lie within 8 um, each at its tile's north edge, in H0, H1,
# the channel above the third row and the one above the fourth. From a register in H1 each bit's Steiner tree is a
# vertical line at the pins' x over three tiles, so every bit crossed each X tile in the same 8 um of M7 (the X tap
# nets among the detours of run top-r9). With TOP_X_TAP_RELAY=1 each bit drives the tile pin in H1 itself and a
# relay in each other channel at the register's x, which drives that channel's pin; the crossings then spread over
# the column's width as the register does.
if {$x_tap_relay} {
  set x_column_left [lindex $column_lefts 0]
  set x_rows {}
  foreach inst $tiles {
    if {[ord::dbu_to_microns [[$inst getBBox] xMin]] == $x_column_left} {
      lappend x_rows [ord::dbu_to_microns [[$inst getBBox] yMin]]
    }
  }
  set x_rows [lsort -real -unique $x_rows]
  set x_relay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$primary_vt]
  set x_relays 0
  foreach inst [dict get $groups u_xport_tap_x] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      # Tap pins by the channel that they face: the bottom of the row above, or the core's top.
      set by_channel [dict create]
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {![[$owner getMaster] isBlock] || ![string match tap_* [[$other getMTerm] getName]]} {
          continue
        }
        set row_bottom [ord::dbu_to_microns [[$owner getBBox] yMin]]
        set above [lsearch -real -sorted -bisect $x_rows $row_bottom]
        set next_bottom [expr {$above + 1 < [llength $x_rows] ? [lindex $x_rows [expr {$above + 1}]] : $core_top}]
        dict lappend by_channel [expr {($row_bottom + $tile_height + $next_bottom) / 2}] $other
      }
      if {[dict size $by_channel] < 2} {
        continue
      }
      lassign [box_centre [$inst getBBox]] driver_x driver_y
      dict for {channel_y pins} $by_channel {
        if {abs([ord::microns_to_dbu $channel_y] - $driver_y) < [ord::microns_to_dbu 6.0]} {
          continue
        }
        set relay [odb::dbInst_create $block $x_relay_master x_tap_relay_$x_relays]
        set relay_net [odb::dbNet_create $block x_tap_relay_net_$x_relays]
        foreach pin $pins {
          $pin disconnect
          $pin connect $relay_net
        }
        [$relay findITerm A] connect $net
        [$relay findITerm Y] connect $relay_net
        $relay setLocation [expr {$driver_x - [$x_relay_master getWidth] / 2}] \
          [expr {[ord::microns_to_dbu $channel_y] - [$x_relay_master getHeight] / 2}]
        $relay setPlacementStatus PLACED
        incr x_relays
      }
    }
  }
  puts "x tap relays: $x_relays"
  if {!$x_relays} {
    error "place: TOP_X_TAP_RELAY=1 found no X tap net with pins in two channels"
  }
}

detailed_placement

# SCAN ENABLE TREE
# A planned tree of three levels: the SE pins are grouped by 20 um square, each group gets a buffer at the mean
# position of its pins, the group buffers are grouped again by 80 um square under a stronger buffer, and the port
# buffer drives those. Repair then only has to fix what is left of the slew on the upper nets.
proc pin_box {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [$iterm getBBox]
  }
  return [[$iterm getInst] getBBox]
}

proc bin_pins {iterms bin_um} {
  set bin_size [ord::microns_to_dbu $bin_um]
  set bins [dict create]
  foreach iterm $iterms {
    lassign [box_centre [pin_box $iterm]] x y
    dict lappend bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] $iterm
  }
  return $bins
}

proc buffer_bins {bins driver_net master prefix} {
  global block
  set index 0
  foreach iterms [dict values $bins] {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    set points {}
    foreach iterm $iterms {
      lappend points [box_centre [pin_box $iterm]]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    lassign [mean_point $points] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

set scan_pins {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] ne $scan_buffer} {
    lappend scan_pins $iterm
  }
}
set group_count [buffer_bins [bin_pins $scan_pins 20.0] $scan_net \
  [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt] scan_en_group]
set group_inputs {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] ne $scan_buffer} {
    lappend group_inputs $iterm
  }
}
set region_count [buffer_bins [bin_pins $group_inputs 80.0] $scan_net \
  [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt] scan_en_region]
$scan_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
puts "scan enable: $group_count group buffers under $region_count region buffers"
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
