source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/pdn.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc

# PORT BUFFERS
# The scan ports are buffered when the chains are stitched.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]
set_global_routing_layer_adjustment [join $tile_signal_layers -] 0.25
global_placement -timing_driven -routability_driven -density 0.60

# SCAN CHAINS
source $env(AEQ_ROOT)/flow/aeq_tile/scan_stitch.tcl

# New buffers join the supply rules saved with the grid.
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $env(TILE_BUILD)/global_place.odb
