source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/grt.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl

# DETAILED ROUTE
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
detailed_route -output_drc $env(TILE_BUILD)/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $env(TILE_BUILD)/route.odb

check_antennas -report_file $env(TILE_BUILD)/route_antennas.rpt
