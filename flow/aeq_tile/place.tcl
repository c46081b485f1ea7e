source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/global_place.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc

# ELECTRICAL REPAIR
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_vt/H
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Clocks are still ideal here. The SDC's derates and setup uncertainty apply, and SS binds.
repair_timing -setup -repair_tns 100

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $env(TILE_BUILD)/place.odb
