set eco_input $env(ECO_BUILD)/swap.odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# GLOBAL ROUTE
# Guides for every net.
if {$level eq "tile"} {
  set_global_routing_layer_adjustment $signal_layers 0.25
  global_route -congestion_report_file $eco_build/grt_congestion.rpt -verbose
} else {
  # The M7 obstructions at the strap ends (flow/aeq/strap_ends.tcl) go in before pin_access, which loads the design
  # into the detailed router, as in the frozen flow's post-route stage; they are removed after the detailed route.
  source $env(AEQ_ROOT)/flow/aeq/strap_ends.tcl
  set strap_ends [strap_end_obstructions $block M7]
  # CUGR needs the access points of the new cells (GRT-0076).
  pin_access
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.05
  global_route -use_cugr -allow_congestion -verbose
}

# DETAILED ROUTE
# The top stops after 30 iterations, as its flow does, so that a run with markers left still ends.
set route_args {}
if {$level eq "top"} {
  set route_args {-droute_end_iter 30}
}
# At the top the clock nets keep their wires, as in the frozen flow's post-route stage, so that the trees stay as
# balanced as they were built; a clock net whose pins the swap changed has lost its wires already.
if {$level eq "top"} {
  source $env(AEQ_ROOT)/eco/top_wires.tcl
  # The straight tap relay inputs of the frozen top keep their wires, as in its own post-route stage, except nets
  # in the frozen top's last markers (ECO_START_MARKERS).
  source $env(AEQ_ROOT)/flow/aeq/relay_wires.tcl
  set kept [straight_relay_nets $block 1.3 [marked_nets $env(ECO_START_MARKERS)]]
  puts "[llength $kept] relay input nets keep their wires"
  puts "wires of [destroy_signal_wires $block $kept] nets removed, clock and kept nets kept; the level is routed again from its guides"
} else {
  puts "wires of [destroy_all_wires $block] nets removed; the level is routed again from its guides"
}
detailed_route -output_drc $eco_build/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$route_args
if {$level eq "top"} {
  remove_strap_end_obstructions $strap_ends
}
check_antennas
write_db $eco_build/route.odb
