source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/route_repair.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/slack.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(TILE_BUILD)/route_repair.spef
}
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc
report_corner_slack routed

# SETUP AND HOLD REPAIR
# Routing took most of the hold margin that repair left at global route. Only nets whose pins change or move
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

set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
global_route -start_incremental
set before [net_pins $block]
# Hold repair at a 12 ps margin cost the scan enable paths 10 ps of setup (run tile-r3), so setup is repaired on
# both sides of it.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12
repair_timing -setup -setup_margin 0 -repair_tns 100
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
global_route -end_incremental
detailed_route -output_drc $env(TILE_BUILD)/post_route_drc.rpt -verbose 1
write_db $env(TILE_BUILD)/post_route.odb
