set stage_input $env(TOP_BUILD)/route.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1

# PARASITICS
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TOP_BUILD)/route.spef
}
read_constraints
report_corners "routed"

# REPAIR ON EXTRACTED PARASITICS
# Slew and load first, then setup and hold, with scan_en free for hold as in the earlier stages. This is the top's
# only repair after the clock trees (see grt.tcl). Only nets whose pins change or move
# lose their wires and are routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
set before [net_pins $block]
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 10 -max_iterations 60
free_scan_enable
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
hold_scan_enable
detailed_placement
check_placement -verbose
set after [net_pins $block]

set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental -use_cugr -allow_congestion
detailed_route -output_drc $env(TOP_BUILD)/post_route_drc.rpt -verbose 1
check_antennas
write_db $env(TOP_BUILD)/post_route.odb
