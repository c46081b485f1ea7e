# Routes the top again after post_repair.tcl, globally and in detail, from ECO_ROUTE_OUTPUT_repair to
# ECO_ROUTE_OUTPUT.
set output $env(ECO_ROUTE_OUTPUT)
set eco_input $env(ECO_BUILD)/${output}_repair.odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# The clock nets keep their wires (see route.tcl).
source $env(AEQ_ROOT)/eco/top_wires.tcl
# The straight tap relay inputs keep their wires, except nets in the ECO route's markers.
source $env(AEQ_ROOT)/flow/aeq/relay_wires.tcl
set kept [straight_relay_nets $block 1.3 [marked_nets $eco_build/route_drc.rpt]]
puts "[llength $kept] relay input nets keep their wires"
puts "wires of [destroy_signal_wires $block $kept] nets removed, clock and kept nets kept; the level is routed again"
# The M7 obstructions at the strap ends go in before pin_access (see route.tcl).
source $env(AEQ_ROOT)/flow/aeq/strap_ends.tcl
set strap_ends [strap_end_obstructions $block M7]
# CUGR needs the access points of the new cells (GRT-0076).
pin_access
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.05
global_route -use_cugr -allow_congestion -verbose
detailed_route -output_drc $eco_build/${output}_drc.rpt -verbose 1 -droute_end_iter 30
remove_strap_end_obstructions $strap_ends
write_db $eco_build/$output.odb
