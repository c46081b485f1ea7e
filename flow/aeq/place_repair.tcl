source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc
# Repair's slew limit. The tiles are timed with a BUFx4 at every input, but the kit's Liberty gives a tile pin no
# limit, so without one repair left the 4-tile tap nets unbuffered (2.5 ns slew and 836 ps of wire at SS).
set_max_transition 150 [current_design]

# The clocks stay ideal until their trees are built, as in placement.
set_input_transition 0 [get_ports {clk hclk}]

# SECOND REPAIR
# The first repair stops on the tap update's step multiply and accumulate a few ps short of the target. Legalized
# positions change the wire estimates, so a second round with a small margin picks up what the first left.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 15 -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $env(TOP_BUILD)/place_repair.odb
