set eco_input $env(ECO_DB)
source $env(AEQ_ROOT)/eco/eco_level.tcl
set mode $env(ECO_MODE)

# PARASITICS
# A written SPEF is read for every corner. Without one the database is extracted here with the session's rules,
# and the SPEF is read back, since extraction alone leaves the timer without parasitics.
set spef [expr {[info exists env(ECO_SPEF)] ? $env(ECO_SPEF) : ""}]
if {$spef eq ""} {
  extract_with_kit_rules
  set spef [file rootname $env(REPORT_FILE)].spef
  write_spef $spef
}
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $spef
}
read_mode_constraints $mode
set report [open $env(REPORT_FILE) w]
puts $report "database    $env(ECO_DB)"
puts $report "kit         $liberty_dir"
puts $report "parasitics $spef"

# TIMING BY CORNER
report_kit_slack $mode $report

# CELLS
# Logic cells exclude taps, fill, decap and macros. Banned cells are counted against the release's list.
set banned_file $kit_dir/banned_cells.txt
set banned {}
set handle [open $banned_file]
foreach line [split [read $handle] \n] {
  if {[llength $line]} {
    dict set banned [lindex $line 0] 1
  }
}
close $handle
set cell_count 0
set cell_area 0.0
set fixed_area 0.0
set slvt_count 0
set banned_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set fixed_area [expr {$fixed_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[dict exists $banned [$master getName]]} {
    incr banned_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $report [format "cells       %d, %.1f um2" $cell_count $cell_area]
puts $report [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
puts $report [format "SLVT        %d cells, %.1f %%" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $report "banned      $banned_count cells"
close $report

# WORST PATHS
set paths [file rootname $env(REPORT_FILE)]_paths.txt
report_checks -path_delay max -scenes [lindex $env(ASAP7_CORNERS) 0] -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock > $paths
report_checks -path_delay min -scenes [lindex $env(ASAP7_CORNERS) end] -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock >> $paths
