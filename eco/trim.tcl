# Last setup repair on the extracted parasitics of ECO_TRIM_INPUT, by Vt swaps alone. The kit's Vt flavours of a
# cell share its layout and pins, so no wire changes, the SPEF stays true and nothing is routed again.
set eco_input $env(ECO_BUILD)/$env(ECO_TRIM_INPUT).odb
source $env(AEQ_ROOT)/eco/eco_level.tcl
# ECO_TRIM_TAG names the stage's own files (trim_swaps.txt and its reports): trim, or close_trim after the closure.
set trim_tag [expr {[info exists env(ECO_TRIM_TAG)] ? $env(ECO_TRIM_TAG) : "trim"}]
set report [open $eco_build/${trim_tag}_report.txt w]

foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $eco_build/$env(ECO_TRIM_INPUT).spef
}
read_repair_constraints
report_kit_slack routed
report_kit_slack routed $report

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
set before [pin_boxes $block]
# The global router's callbacks on a cell swap crash unless it is set up for incremental work. It is never ended,
# since no net changes.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100
# The Vt move also sizes some cells up (run top-eco-r14: the stage stopped here on such a change). Those changes
# would need new wires, so they are undone, and only the cells whose pins kept their shapes are swapped, as in the
# frozen top's trim (flow/aeq/trim.tcl).
set after [pin_boxes $block]
set undone 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $after $name] ne [dict get $before $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr undone
  }
}
puts "trim: $undone size changes undone"
if {[pin_boxes $block] ne $before} {
  error "trim: a pin moved or changed, so the wires would no longer fit"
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

# HOLD
# At the top, endpoints within 3 ps of hold get one data path cell a Vt slower where its setup slack leaves 30 ps,
# as in the frozen top's trim (flow/aeq/trim.tcl, flow/common/hold_swaps.tcl). The session's cells are set to the
# swaps first, so that the hold paths are those of the swapped database.
if {$level eq "top"} {
  dict for {name master} $swap_list {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  source $env(AEQ_ROOT)/flow/common/hold_swaps.tcl
  set hold_swaps [hold_vt_swaps $block 3.0 30.0 $eco_build/${trim_tag}_hold_paths.rpt]
  puts "trim: [dict size $hold_swaps] Vt swaps for hold"
  puts $report "Vt swaps for hold: [dict size $hold_swaps]"
  set swap_list [dict merge $swap_list $hold_swaps]
}
set swapped [dict size $swap_list]
set swaps [open $eco_build/${trim_tag}_swaps.txt w]
dict for {name master} $swap_list {
  puts $swaps [list $name $master]
}
close $swaps
report_kit_slack trimmed
report_kit_slack trimmed $report
puts $report "Vt swaps: $swapped"
puts "Vt swaps: $swapped"
close $report
