set stage_input $env(TOP_BUILD)/6_final.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl

# TIMING ON EXTRACTED WIRES
# The committed SDC of the mode is read as sign-off reads it, so scan_en keeps its case analysis here. The SPEF is
# read again after the SDC, because a load set later is timed wrongly until then.
# A top written from the global routes has an estimate for each corner instead.
set mode $env(TOP_MODE)
proc final_spef {corner} {
  global env
  set estimate $env(TOP_BUILD)/6_final_$corner.spef
  return [expr {[file exists $estimate] ? $estimate : "$env(TOP_BUILD)/6_final.spef"}]
}
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner [final_spef $corner]
}
set ::clock_tree_built 1
read_sdc $env(AEQ_ROOT)/constraints/aeq_$mode.sdc
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner [final_spef $corner]
}

set report [open $env(TOP_BUILD)/final_report_$mode.txt w]
foreach corner $env(ASAP7_CORNERS) {
  set scene [sta::find_scene $corner]
  puts $report [format "%-6s %-3s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $mode $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}

# CELLS
# Fillers, taps and end caps are counted apart from the logic.
set cells 0
set physical 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "cells %d (%.1f um2), SLVT %.1f%%, physical cells %d" $cells $cell_area \
  [expr {100.0 * $slvt / $cells}] $physical]
close $report

report_clock_skew -digits 1 >> $env(TOP_BUILD)/final_report_$mode.txt
report_clock_latency -digits 1 >> $env(TOP_BUILD)/final_report_$mode.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $env(TOP_BUILD)/final_paths_${mode}_max.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded > $env(TOP_BUILD)/final_paths_${mode}_min.rpt

# PICTURE
if {$mode eq "func"} {
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $env(TOP_BUILD)/final.png
}
