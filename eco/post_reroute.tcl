# Routes the top again after post_repair.tcl, globally and in detail, from ECO_ROUTE_OUTPUT_repair to
# ECO_ROUTE_OUTPUT.
set output $env(ECO_ROUTE_OUTPUT)
set eco_input $env(ECO_BUILD)/${output}_repair.odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# The clock nets keep their wires (see route.tcl).
source $env(AEQ_ROOT)/eco/top_wires.tcl
puts "wires of [destroy_signal_wires $block] nets removed, clock nets kept; the level is routed again"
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
