source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/cts.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/slack.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
set ::clock_tree_built 1
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc

# GLOBAL ROUTE
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
set_global_routing_layer_adjustment [join $tile_signal_layers -] 0.25
pin_access
global_route -congestion_report_file $env(TILE_BUILD)/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack routed

# TIMING REPAIR
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(TILE_BUILD)/grt_congestion_repair.rpt -verbose

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $env(TILE_BUILD)/grt_antennas.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_corner_slack grt
report_clock_skew -setup
report_clock_skew -hold
write_db $env(TILE_BUILD)/grt.odb
