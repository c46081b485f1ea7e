# USEFUL SKEW STAGE
# Sourced by a level's skew stage (flow/aeq/skew.tcl, eco/skew.tcl) once its session holds the routed database
# ($block), its parasitics at every corner of ASAP7_CORNERS and the repair constraints; $skew_dir and $skew_tag name
# the stage's own files, and the wrapper's skew_reload reads the constraints and parasitics again. The clocks of the
# delay chains are shifted by Vt swaps on their stages as planned over every pair of chains
# (flow/common/skew_plan.tcl), in two plans, the second on the shifted clocks. Cells on the paths that still miss
# setup then go one Vt faster where hold has room (flow/common/setup_swaps.tcl), and hold endpoints within
# SKEW_HOLD_MARGIN ps of hold get data path cells one Vt slower where the setup slack through them leaves
# SKEW_HOLD_SETUP_ROOM ps (flow/common/hold_swaps.tcl). Then the trim's one-move search (flow/common/skew_swaps.tcl)
# takes what is left. Nothing is routed again: every cell whose master changed in the session is written to
# ${skew_tag}_swaps.txt, for trim_apply.tcl to make on the same database. The plan keeps scan paths at
# SKEW_HOLD_FLOOR ps of hold at every corner and plans other hold paths down to SKEW_HOLD_FLOOR_SOFT.

foreach corner $env(ASAP7_CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
}

# Every swap of the stage is read at its end against these masters.
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
source $env(AEQ_ROOT)/flow/common/skew_swaps.tcl
source $env(AEQ_ROOT)/flow/common/skew_plan.tcl
source $env(AEQ_ROOT)/flow/common/hold_swaps.tcl
source $env(AEQ_ROOT)/flow/common/slvt_swaps.tcl
source $env(AEQ_ROOT)/flow/common/setup_swaps.tcl

set max_shift [expr {[info exists env(SKEW_MAX_SHIFT)] ? $env(SKEW_MAX_SHIFT) : 60.0}]
set hold_floor [expr {[info exists env(SKEW_HOLD_FLOOR)] ? $env(SKEW_HOLD_FLOOR) : 2.0}]
set hold_floor_soft [expr {[info exists env(SKEW_HOLD_FLOOR_SOFT)] ? $env(SKEW_HOLD_FLOOR_SOFT) : -4.0}]
# The plan makes its swaps in the session.
set per_endpoint [expr {[info exists env(SKEW_PATHS)] ? $env(SKEW_PATHS) : 16}]
# A second plan on the shifted clocks takes up what the first one's estimates missed.
set passes [expr {[info exists env(SKEW_PASSES)] ? $env(SKEW_PASSES) : 2}]
set swap_list [dict create]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set planned [skew_plan $block -max_shift $max_shift -hold_floor $hold_floor -hold_floor_soft $hold_floor_soft \
    -per_endpoint $per_endpoint -slow [lindex $env(ASAP7_CORNERS) 0] -hold_corners $env(ASAP7_CORNERS)]
  puts "skew: plan $pass, [dict size $planned] Vt swaps on delay chain stages"
  set swap_list [dict merge $swap_list $planned]
}
set report_file $skew_dir/${skew_tag}_path.rpt
lassign [skew_worst_path max $report_file] setup start end
set hold [lindex [skew_worst_path min $report_file] 0]
puts [format "skew: planned shifts made, setup WNS %.1f ps (%s to %s), TNS %.1f ps, hold WNS %.1f ps" $setup $start \
  $end [skew_tns $report_file] $hold]

# PORT BUDGETS
# The SDC counts the port budgets from the mean clock arrival at the registers (at_mean_arrival), which the shifts
# moved, so the level's constraints and parasitics are read again (skew_reload, from the stage's wrapper) before
# the swaps below judge the ports. In run top-eco-r19b the stage planned the sample inputs at +5.3 ps, and sign-off
# read -5.2 ps there.
skew_reload
lassign [skew_worst_path max $report_file] setup start end
puts [format "skew: constraints read again, setup WNS %.1f ps (%s to %s)" $setup $start $end]

# SETUP
# Cells on the data paths of the endpoints that still miss go one Vt faster where hold through them has room
# (flow/common/setup_swaps.tcl); SKEW_SETUP_PASSES=0 leaves this out.
set setup_passes [expr {[info exists env(SKEW_SETUP_PASSES)] ? $env(SKEW_SETUP_PASSES) : 6}]
set setup_hold_room [expr {[info exists env(SKEW_SETUP_HOLD_ROOM)] ? $env(SKEW_SETUP_HOLD_ROOM) : 12.0}]
set slvt_max [expr {[info exists env(SKEW_SLVT_MAX)] ? $env(SKEW_SLVT_MAX) : 27.5}]
if {$setup_passes > 0} {
  set setup_swaps [setup_vt_swaps $block 0 $setup_hold_room 2.0 $slvt_max $skew_dir/${skew_tag}_setup_paths.rpt \
    $setup_passes]
  puts "skew: [dict size $setup_swaps] Vt swaps for setup"
  set swap_list [dict merge $swap_list $setup_swaps]
}

# HOLD
set hold_margin [expr {[info exists env(SKEW_HOLD_MARGIN)] ? $env(SKEW_HOLD_MARGIN) : 3.0}]
set hold_room [expr {[info exists env(SKEW_HOLD_SETUP_ROOM)] ? $env(SKEW_HOLD_SETUP_ROOM) : 20.0}]
set hold_swaps [hold_vt_swaps $block $hold_margin $hold_room $skew_dir/${skew_tag}_hold_paths.rpt]
puts "skew: [dict size $hold_swaps] Vt swaps for hold"
set swap_list [dict merge $swap_list $hold_swaps]

# ONE MOVE AT A TIME
set skew_moves [expr {[info exists env(SKEW_MOVES)] ? $env(SKEW_MOVES) : 20}]
if {$skew_moves > 0} {
  set more [skew_vt_swaps $block 1.0 $report_file $skew_moves]
  puts "skew: [dict size $more] more Vt swaps on delay chain stages"
  set swap_list [dict merge $swap_list $more]
  set hold_swaps [hold_vt_swaps $block $hold_margin $hold_room $skew_dir/${skew_tag}_hold_paths.rpt]
  puts "skew: [dict size $hold_swaps] Vt swaps for hold after them"
  set swap_list [dict merge $swap_list $hold_swaps]
}

foreach corner $env(ASAP7_CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
}
set swaps [open $skew_dir/${skew_tag}_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $start_masters [$inst getName]]} {
    puts $swaps [list [$inst getName] $master]
    incr count
  }
}
close $swaps
puts "skew: $count Vt swaps"
