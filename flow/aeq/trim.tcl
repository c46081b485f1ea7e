# Last setup repair on the extracted parasitics of the repaired and routed top, by Vt swaps alone. The kit's Vt
# flavours of a cell share its layout and pins, so no wire changes and nothing is routed again.
# TOP_TRIM_INPUT names the routed stage (post_fix, or post_route when the route among kept wires is left out).
set trim_input [expr {[info exists env(TOP_TRIM_INPUT)] ? $env(TOP_TRIM_INPUT) : "post_fix"}]
set stage_input $env(TOP_BUILD)/$trim_input.odb
# TOP_TRIM_TAG names the stage's own files (trim_swaps.txt and its reports): trim, or close_trim after close.tcl.
set trim_tag [expr {[info exists env(TOP_TRIM_TAG)] ? $env(TOP_TRIM_TAG) : "trim"}]
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_BUILD)/$trim_input.spef
}
read_constraints
report_corners "routed"

# Pin shapes of every instance, with its size and place
proc pin_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set items [list [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]]
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      lappend items [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set boxes [$inst getName] $items
  }
  return $boxes
}

# VT SWAPS
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set original $masters
set before [pin_boxes $block]
# The global router's callbacks on a cell swap crash unless it is set up for incremental work. It is never ended,
# since no net changes.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100
# The Vt move also sizes some cells up. Those changes would need new wires, so only the cells whose pins kept
# their shapes are swapped.
set after [pin_boxes $block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $after $name] ne [dict get $before $name]} {
    dict set masters $name [[$inst getMaster] getName]
  }
}
# The swaps are written out and made on the routed database in a session of its own (trim_apply.tcl), because
# the resizer's cell swap drops the wires of the nets on the cell.
set swap_list {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    dict set swap_list [$inst getName] [[$inst getMaster] getName]
  }
}

# SLEW
# Drivers of pins within 20 ps of the kit's 320 ps slew limit go one Vt faster.
source $env(AEQ_ROOT)/flow/common/slew_swaps.tcl
set slew_swaps [slew_vt_swaps $block 300]
puts "trim: [dict size $slew_swaps] Vt swaps for slew"
set swap_list [dict merge $slew_swaps $swap_list]
# The session's cells are set to what trim_apply.tcl will make of them (the size-ups undone, the slew swaps made),
# so that the estimate is that of the swaps applied. Run top-r9 printed +5.2 ps here with the size-ups still in,
# and its final database read -62.3 ps.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set target [expr {[dict exists $swap_list $name] ? [dict get $swap_list $name] : [dict get $original $name]}]
  if {[[$inst getMaster] getName] ne $target} {
    $inst swapMaster [[ord::get_db] findMaster $target]
  }
}
report_corners "trimmed"

# HOLD
# Endpoints within TOP_TRIM_HOLD_MARGIN ps of hold get one cell of their data path a Vt slower where its setup
# slack leaves TOP_TRIM_HOLD_SETUP_ROOM ps (flow/common/hold_swaps.tcl). In run top-r12 the hold repair on the first
# route's parasitics (post_repair.tcl) stopped with RSZ-0064 on 5 endpoints of the Y tap update, at -7.4 ps at FF,
# and the final database kept -6.9 ps there.
set hold_margin [expr {[info exists env(TOP_TRIM_HOLD_MARGIN)] ? $env(TOP_TRIM_HOLD_MARGIN) : 3.0}]
set hold_room [expr {[info exists env(TOP_TRIM_HOLD_SETUP_ROOM)] ? $env(TOP_TRIM_HOLD_SETUP_ROOM) : 30.0}]
source $env(AEQ_ROOT)/flow/common/hold_swaps.tcl
set hold_swaps [hold_vt_swaps $block $hold_margin $hold_room $env(TOP_BUILD)/${trim_tag}_hold_paths.rpt]
puts "trim: [dict size $hold_swaps] Vt swaps for hold"
set swap_list [dict merge $swap_list $hold_swaps]

# USEFUL SKEW
# The worst setup endpoint's capture clock is delayed, or its launch clock advanced, by a Vt swap on one stage of
# the delay chain that clocks it (flow/common/skew_swaps.tcl), while hold stays at or above the smaller of its
# value and 1 ps; then the hold swaps run once more. In run top-r14 the nine setup misses left after the trim lay
# in the tap update (-38.2 ps at u_tap_update_x.acc_q[140], whose clock gate group is clocked 20.5 ps before the
# mean at SS), on paths of fractional SLVT cells that no Vt swap speeds. TOP_TRIM_SKEW_MOVES=0 leaves it out.
set skew_moves [expr {[info exists env(TOP_TRIM_SKEW_MOVES)] ? $env(TOP_TRIM_SKEW_MOVES) : 40}]
if {$skew_moves > 0} {
  source $env(AEQ_ROOT)/flow/common/skew_swaps.tcl
  set skew_swaps [skew_vt_swaps $block 1.0 $env(TOP_BUILD)/${trim_tag}_skew_path.rpt $skew_moves]
  puts "trim: [dict size $skew_swaps] Vt swaps on delay chain stages"
  set swap_list [dict merge $swap_list $skew_swaps]
  set hold_swaps [hold_vt_swaps $block $hold_margin $hold_room $env(TOP_BUILD)/${trim_tag}_hold_paths.rpt]
  puts "trim: [dict size $hold_swaps] Vt swaps for hold after the skew swaps"
  set swap_list [dict merge $swap_list $hold_swaps]
}
# SLVT SHARE
# The requirements allow at most 28% SLVT cells at each level. Above TOP_TRIM_SLVT_MAX percent, SLVT cells with at
# least TOP_TRIM_SLVT_ROOM ps of setup slack go to LVT (flow/common/slvt_swaps.tcl).
set slvt_max [expr {[info exists env(TOP_TRIM_SLVT_MAX)] ? $env(TOP_TRIM_SLVT_MAX) : 27.0}]
set slvt_room [expr {[info exists env(TOP_TRIM_SLVT_ROOM)] ? $env(TOP_TRIM_SLVT_ROOM) : 40.0}]
source $env(AEQ_ROOT)/flow/common/slvt_swaps.tcl
set slvt_swaps [slvt_cap_swaps $block $slvt_max $slvt_room]
puts "trim: [dict size $slvt_swaps] Vt swaps for the SLVT share"
set swap_list [dict merge $swap_list $slvt_swaps]
report_corners "SLVT capped"

# The worst slack of each group at each corner, from report_checks: after swapMaster on registers,
# sta::worst_slack_scene read -855.0 ps at SS where every path group's worst was -90.0 ps (a trial on top-r12).
foreach corner $env(ASAP7_CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 -format end
}

set swapped [dict size $swap_list]
set swaps [open $env(TOP_BUILD)/${trim_tag}_swaps.txt w]
dict for {name master} $swap_list {
  puts $swaps [list $name $master]
}
close $swaps
puts "trim: $swapped Vt swaps"
