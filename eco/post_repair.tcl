# One round of repair on extracted parasitics at the top, from ECO_ROUTE_INPUT (a routed database with its SPEF
# beside it) to ECO_ROUTE_OUTPUT_repair; post_reroute.tcl then routes it again. The two run apart, because the
# detailed route of the top in one session with the repair's timing data held 34 GB.
set eco_input $env(ECO_BUILD)/$env(ECO_ROUTE_INPUT).odb
source $env(AEQ_ROOT)/eco/eco_level.tcl
set output $env(ECO_ROUTE_OUTPUT)
set report [open $eco_build/${output}_report.txt w]

# PARASITICS
# Placement estimates first, so that the nets that repair changes are estimated from placement once they lose their
# extracted parasitics, instead of on wire load models (EST-0027).
estimate_parasitics -placement
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $eco_build/$env(ECO_ROUTE_INPUT).spef
}
read_repair_constraints
report_kit_slack routed
report_kit_slack routed $report

# REPAIR ON EXTRACTED PARASITICS
set before [net_pins $block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_hold $hold_margin
report_kit_slack repaired
report_kit_slack repaired $report

# LEGALIZATION
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name] || [dict get $frozen $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
# The cells that repair adds keep two free sites on each side, as in swap.tcl.
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    lappend padded [$inst getName]
  }
}
legalize_cells $block $movable $padded
check_placement -verbose
global_connect
set stale [destroy_stale_wires $block $before]
puts $report "nets changed: $stale"
puts "nets changed: $stale"
close $report
write_db $eco_build/${output}_repair.odb
