set stage_input $env(TOP_BUILD)/grt.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# TOP_DRT_ARGS caps the router's iterations (-droute_end_iter N, 30 in top.mk).
set trial_args [expr {[info exists env(TOP_DRT_ARGS)] ? $env(TOP_DRT_ARGS) : ""}]
source $env(AEQ_ROOT)/flow/aeq/strap_ends.tcl
set strap_ends [strap_end_obstructions $block M7]
detailed_route -output_drc $env(TOP_BUILD)/route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$trial_args
remove_strap_end_obstructions $strap_ends
check_antennas
write_db $env(TOP_BUILD)/route.odb
