source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/floorplan.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# The M5 pitch is a fourteenth of the tile column pitch, so a pair of straps runs up the middle of both vertical
# channels. The M6 pitch is an eighth of the tile row pitch, so a pair runs along the middle of every horizontal
# channel. Both are then snapped to their tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "aeq_tile"} {
    lappend tiles $inst
  }
}
set column_lefts [lsort -real -unique [lmap inst $tiles {ord::dbu_to_microns [[$inst getBBox] xMin]}]]
set row_bottoms [lsort -real -unique [lmap inst $tiles {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
set tile_width [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]
set pitch_x [expr {[lindex $column_lefts 1] - [lindex $column_lefts 0]}]
set pitch_y [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]

set m5_pitch [expr {0.048 * round($pitch_x / 14 / 0.048)}]
set vertical_channel [expr {[lindex $column_lefts 0] + ($tile_width + $pitch_x) / 2}]
set m5_offset [expr {fmod($vertical_channel - 0.096 - $core_x, $m5_pitch)}]
set m6_pitch [expr {0.064 * round($pitch_y / 8 / 0.064)}]
set horizontal_channel [expr {[lindex $row_bottoms 0] + ($tile_height + $pitch_y) / 2}]
set m6_offset [expr {fmod($horizontal_channel - 0.192 - $core_y, $m6_pitch)}]
puts [format "M5 straps every %.3f um from %.3f, M6 every %.3f um from %.3f" $m5_pitch $m5_offset $m6_pitch $m6_offset]

# TOP AND CHANNEL GRID
# Rails on M1 and M2 and M5 and M6 straps feed the top's own cells. M7 straps over TOP and the channels, and the
# M8 and M9 mesh above everything, carry the supply from the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart against the deck's 45, so they are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at the default pitch break the GDS spacing rules, so they are spread.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILE GRID
# M7 straps cross each tile and land on its M6 supply pins. They sit on the same pitch as the straps outside, so
# the M8 mesh meets one pattern everywhere.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells aeq_tile -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# BUS PASSAGES
# Every M5 strap that crosses a horizontal channel brings a via stack down to each rail, whose M4 landings block
# about one M4 track in five at its x. Where the buses cross from the tile columns to TOP, only the M5 strap pairs
# nearest a few chosen x positions stay, with their via stacks, so that M4 tracks are lost at those x alone and
# every rail in the passage is fed within about 20 um. The positions avoid the tiles' pin groups and the cut lines
# of the track budget. The M6 straps stay.
proc near_kept {x kept reach} {
  foreach kept_x $kept {
    if {abs($x - $kept_x) <= $reach} {
      return 1
    }
  }
  return 0
}

proc clear_passage {x1 y1 x2 y2 targets} {
  lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set block [ord::get_db_block]

  # The strap pair nearest each target stays
  set strap_x {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
            [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          lappend strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set strap_x [lsort -integer -unique $strap_x]
  set kept {}
  set pair_reach [ord::microns_to_dbu 0.5]
  foreach target [lmap value $targets {ord::microns_to_dbu $value}] {
    set nearest [lindex [lsort -integer -command [list apply {{t a b} {expr {abs($a - $t) - abs($b - $t)}}} $target] \
      $strap_x] 0]
    foreach x $strap_x {
      if {abs($x - $nearest) < $pair_reach} {
        lappend kept $x
      }
    }
  }
  set keep_reach [ord::microns_to_dbu 0.2]

  set removed 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in {M2 M3 M4 M5} && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 &&
              ![near_kept $x $kept $keep_reach]} {
            odb::dbSBox_destroy $box
            incr removed
          }
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getName] in {M3 M4} && $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 &&
            ![near_kept $x $kept $keep_reach]} {
          # landing pad of a via stack
          odb::dbSBox_destroy $box
          incr removed
          continue
        }
        if {[$layer getName] ne "M5" || [near_kept $x $kept $keep_reach]} {
          continue
        }
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        # A strap that runs on beyond the passage keeps its parts outside.
        if {[$box yMin] < $y1} {
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] $y1 STRIPE
        }
        if {[$box yMax] > $y2} {
          odb::dbSBox_create $swire $layer [$box xMin] $y2 [$box xMax] [$box yMax] STRIPE
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts [format "passage (%.3f %.3f) (%.3f %.3f): %d supply shapes removed, M5 straps kept at x = %s" \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] $removed \
    [join [lmap x $kept {format %.2f [ord::dbu_to_microns $x]}] ", "]]
}

set x_column_right [expr {[lindex $column_lefts 0] + $tile_width}]
set y_column_left [lindex $column_lefts 1]
set y_column_right_left [lindex $column_lefts 2]
set row_1_top [expr {[lindex $row_bottoms 1] + $tile_height}]
set core_top [ord::dbu_to_microns [$core yMax]]
set top_bottom [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2 - $core_y}]
set pin_group_middle [expr {$y_column_left + $tile_width / 4}]

# Straps kept in the west channels: at the mouths, where the port registers stand, two between the mouth and the
# pin groups, and one between the pin groups and V0. In the channels east of TOP: one just east of the registers
# that stand west of the notch's x, one in the middle and one before the far column.
set x_column_left [lindex $column_lefts 0]
set west_targets [lmap share {0.03 0.27 0.5 0.94} {expr {$x_column_left + $share * $tile_width}}]
set notch_x [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set south_targets [list [expr {$notch_x + 12.0}] [expr {$notch_x + 45.0}] [expr {$y_column_right_left - 10.0}]]

# West channels between the X tiles, from X1 upwards, and the foot of the channel beside TOP
clear_passage $core_x $row_1_top $y_column_left $core_top $west_targets
# Channel between X0 and X1
clear_passage $core_x [expr {[lindex $row_bottoms 0] + $tile_height}] $x_column_right [lindex $row_bottoms 1] \
  $west_targets
# Channel under TOP and the notch, from the Y lane 0 pin group to the Y lane 2 pin group
clear_passage $pin_group_middle $row_1_top $y_column_right_left $top_bottom $south_targets
# Channel between the Y rows, from the Y lane 1 pin group to the Y lane 3 pin group
clear_passage $pin_group_middle [expr {[lindex $row_bottoms 0] + $tile_height}] \
  $y_column_right_left [lindex $row_bottoms 1] $south_targets

check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(TOP_BUILD)/pdn.odb
