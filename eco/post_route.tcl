# One round of repair on extracted parasitics, from ECO_ROUTE_INPUT (a routed database with its SPEF beside it)
# to ECO_ROUTE_OUTPUT.
set eco_input $env(ECO_BUILD)/$env(ECO_ROUTE_INPUT).odb
source $env(AEQ_ROOT)/eco/eco_level.tcl
set output $env(ECO_ROUTE_OUTPUT)
set report [open $eco_build/${output}_report.txt w]

# PARASITICS
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $eco_build/$env(ECO_ROUTE_INPUT).spef
}
read_repair_constraints
report_kit_slack routed
report_kit_slack routed $report

# REPAIR ON EXTRACTED PARASITICS
# At the tile, nets whose pins change or move get new guides by incremental global routing. The top's incremental
# FastRoute did not end in 40 minutes (it takes its iteration limit at -start_incremental), so the top is routed
# globally again by CUGR after repair. Either level is then routed again in detail.
set incremental [expr {$level eq "tile"}]
if {$incremental} {
  global_route -start_incremental
}
set before [net_pins $block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}

repair_design
# The buffers of repair_design are routed before setup repair, which otherwise stopped with RSZ-0074 (no global
# route to all pins of a net that repair_design had split).
if {$incremental} {
  global_route -end_incremental
  global_route -start_incremental
}

# Changed nets are timed on their global routes until they are detail-routed. In the trial the first round came
# out 29 ps worse at SS once routed, so setup is repaired with a margin.
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_hold $hold_margin
report_kit_slack repaired
report_kit_slack repaired $report
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
legalize_cells $block $movable
check_placement -verbose
global_connect
set stale [destroy_stale_wires $block $before]
puts $report "nets to route again: $stale"
puts "nets to route again: $stale"
close $report
if {$incremental} {
  global_route -end_incremental
}
set route_args {}
if {$level eq "top"} {
  set route_args {-droute_end_iter 30}
}
if {$stale} {
  puts "wires of [destroy_all_wires $block] nets removed; the level is routed again from its guides"
  if {!$incremental} {
    # CUGR needs the access points of the new cells (GRT-0076).
    pin_access
    set_global_routing_layer_adjustment M2-M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.05
    global_route -use_cugr -allow_congestion -verbose
  }
  detailed_route -output_drc $eco_build/${output}_drc.rpt -verbose 1 {*}$route_args
}
write_db $eco_build/$output.odb
