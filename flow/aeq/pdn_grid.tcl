# Power grid of the top, sourced by pdn.tcl on the floorplan and by regrid.tcl on a routed database.

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP POSITIONS
# The M5 pitch is a 28th of the tile column pitch, so a pair of straps runs up the middle of both vertical channels.
# The M6 pitch is an eighth of the tile row pitch, so a pair runs along the middle of every horizontal channel.
# Both are then snapped to their tracks. Each M5 strap meets every M2 rail through a single-cut V2 to V4 stack of
# about 46 ohm; at the 12.7 um pitch of run top-r5 those stacks held 8 mV of the 20 mV drop of the register
# clusters at the inner corner.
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

set m5_pitch [expr {0.048 * round($pitch_x / 28 / 0.048)}]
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
# M8 and M9 carry nothing but the supply. In run top-r5, with a pair every 21.6 um, the static drop was 4.2% (2.25%
# allowed), most of it along the M9 strap between a bump and the next M8 strap of its net (9 mA in a 1.6 um strap).
# A pair every 5.4 um gives each net four times the metal on both layers and an M8 crossing every 5.4 um. The M9
# pairs stand 0.6 um west of the M8 pattern, so that the last pair of the north leg ends 0.07 um inside the notch's
# west edge. At the M8 offset, no M9 pair fitted there, the M8 straps ended at the last M9 pair, 4.9 um short of the
# edge, and the X output registers along it dropped 3.1% (a trial regrid of run top-r5).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 4.4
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

check_power_grid -net VDD
check_power_grid -net VSS
