source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/6_final.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TILE_BUILD)/6_final.spef
}
set mode $env(TILE_MODE)
set ::clock_tree_built 1
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_$mode.sdc

set block [ord::get_db_block]
set report [open $env(TILE_BUILD)/final_report_$mode.txt w]

# TIMING BY CORNER
foreach corner $env(ASAP7_CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts $report [format "%-5s %-6s %-5s WNS %8.1f ps  TNS %10.1f ps" $mode $corner $check $worst $total]
  }
}

# CLOCK
# Insertion delay is the mean arrival at the registers, as the port budgets count it.
foreach corner $env(ASAP7_CORNERS) {
  puts $report [format "insertion   %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# AREA AND CELLS
# Utilization counts cells, taps and macros over the core, as at sign-off. Fill and decap are left out.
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
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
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

# ROUTER
set violations 0
if {[file exists $env(TILE_BUILD)/post_route_drc.rpt]} {
  set drc [open $env(TILE_BUILD)/post_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts $report "router DRC  $violations violations"
close $report

# WORST PATHS AND SKEW
set paths $env(TILE_BUILD)/final_paths_$mode.txt
report_clock_skew -setup > $paths
report_clock_skew -hold >> $paths
report_clock_latency >> $paths
report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 -fields {fanout} \
  -format full_clock >> $paths
report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 -format full_clock >> $paths
