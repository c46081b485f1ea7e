source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $env(TOP_BUILD)/report.txt w]

# CELLS AND AREA
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]
puts $report [format "die bounding box   %.3f x %.3f um" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $report [format "top cells          %d, %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / max(1, $cells)}]]

close $report

# TIMING
set report_file $env(TOP_BUILD)/report.txt
foreach corner $env(ASAP7_CORNERS) {
  report_worst_slack -corner $corner -max -digits 1 >> $report_file
  report_tns -corner $corner -digits 1 >> $report_file
  report_worst_slack -corner $corner -min -digits 1 >> $report_file
}

report_checks -corner SS -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $env(TOP_BUILD)/worst_paths_ss.rpt
report_checks -corner SS -path_delay max -group_path_count 200 -format end > $env(TOP_BUILD)/worst_ends_ss.rpt

# PICTURE
save_image -resolution 0.4 $env(TOP_BUILD)/place.png
