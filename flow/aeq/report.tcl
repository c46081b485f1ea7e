source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/place_repair.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc
estimate_parasitics -placement

# TOP OUTLINE
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set top_bottom [expr {[ord::dbu_to_microns [$die yMax]] / 2 - $core_bottom}]
set top_right [expr {[ord::dbu_to_microns [$die xMax]] / 2 - $core_bottom}]
set top_top [ord::dbu_to_microns [$core yMax]]
set column_lefts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend column_lefts [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set top_left [lindex [lsort -real -unique $column_lefts] 1]
set top_area [expr {($top_right - $top_left) * ($top_top - $top_bottom)}]

# CELLS AND AREA
# Taps and end caps are counted apart from the logic.
set cells 0
set physical 0
set cell_area 0.0
set top_cell_area 0.0
set slvt 0
set outside_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x > $top_left && $x < $top_right && $y > $top_bottom && $y < $top_top} {
    set top_cell_area [expr {$top_cell_area + $area}]
  } else {
    incr outside_top
  }
}

set report [open $env(TOP_BUILD)/report.txt w]
puts $report [format "die bounding box     %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "top cells            %d, %.1f um2, plus %d taps and end caps" $cells $cell_area $physical]
puts $report [format "SLVT share           %.1f%%" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report [format "TOP                  %.3f x %.3f um, utilization %.1f%%" \
  [expr {$top_right - $top_left}] [expr {$top_top - $top_bottom}] [expr {100.0 * $top_cell_area / $top_area}]]
puts $report [format "cells outside TOP    %d (port and transport registers, repeaters)" $outside_top]

# TIMING
# The report commands of this timer take no corner, so the slacks come from its scene queries, in seconds.
foreach corner $env(ASAP7_CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%-20s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" "corner $corner" \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
close $report

report_checks -scenes SS -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $env(TOP_BUILD)/worst_paths_ss.rpt
report_checks -scenes FF -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  > $env(TOP_BUILD)/worst_paths_ff.rpt
report_checks -scenes SS -path_delay max -group_path_count 200 -format end > $env(TOP_BUILD)/worst_ends_ss.rpt

# PICTURE
# The grid would hide the cells, so the supply wiring is left out.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $env(TOP_BUILD)/place.png
