set stage_input $env(TOP_BUILD)/cts.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1
read_constraints

# ROUTING LAYERS
# Top signals use M2 to M7 and the clock trees M4 to M7. M8 and M9 carry only the supply. Over a tile only M7 is
# free, because the tile's abstract blocks M1 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7
source $env(AEQ_ROOT)/flow/aeq/tile_edges.tcl
# The channels' track budgets count every M4 to M7 track, and H1 west of V0 is planned at 90%, so the bus layers
# keep nearly all their capacity. M2 and M3 serve the cells' pins and keep the platform's reserve.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05

# GLOBAL ROUTE
# The tree builder gives the clock root nets a double-spacing rule. With overflow left in the channels, the global
# router took those rules off one net at a time, ten minutes a net, so they are removed here.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules removed from $ndr_nets nets"
# The global router is CUGR, a three-dimensional router. FastRoute routes in two dimensions and assigns layers
# afterwards: on this die it put the vertical runs over the tiles on M3 and M5, which the tiles block, instead of
# M7 (89,634 overflows after 5 iterations on a trial placement, where CUGR left 5,562, in 22 s).
# TOP_GRT_CRITICAL gives the global router's -critical_nets_percentage (0 leaves it out).
set critical [expr {[info exists env(TOP_GRT_CRITICAL)] ? $env(TOP_GRT_CRITICAL) : 0}]
set critical_args [expr {$critical > 0 ? [list -critical_nets_percentage $critical] : {}}]
global_route -use_cugr -allow_congestion -verbose {*}$critical_args
estimate_parasitics -global_routing
report_corners "global route"

# REPAIR
# None at this stage. Repair with incremental rerouting spent over 25 minutes in its first pass of repair_design
# on this die without finishing, so setup and hold are repaired once, on the extracted parasitics after detailed
# routing (post_route.tcl).
report_clock_skew -digits 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so there is nothing for repair_antennas to fix. The check is
# run to show that.
check_antennas

write_db $env(TOP_BUILD)/grt.odb
