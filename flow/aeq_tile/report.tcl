source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $env(TILE_BUILD)/report.txt w]

# TIMING BY CORNER
foreach corner $env(ASAP7_CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-6s %-6s WNS %8.1f ps  TNS %10.1f ps" $corner $check $worst $total]
  }
}

# AREA AND CELLS
# Utilization counts cells, taps and macros over the core, as at sign-off.
set cell_area 0
set tap_area 0
set macro_area 0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts $report [format "core        %.3f x %.3f um, %.1f um2" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts $report [format "cells       %d, %.1f um2" $cell_count $cell_area]
puts $report [format "taps        %.1f um2" $tap_area]
puts $report [format "macros      %.1f um2" $macro_area]
puts $report [format "utilization %.1f %%" $utilization]
puts $report [format "SLVT        %d cells, %.1f %%" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

# WORST PATHS
close $report
write_def $env(TILE_BUILD)/place.def
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout} \
  -format full_clock >> $env(TILE_BUILD)/report.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock >> $env(TILE_BUILD)/report.txt
