set stage_input $env(TOP_BUILD)/grt.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl

source $env(AEQ_ROOT)/flow/aeq/names.tcl

# FILLER
# Plain fillers only. Decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt $env(ASAP7_PLACE_VT) {
  lappend fillers FILLER_ASAP7_75t_[string map {VT ""} $vt] FILLERxp5_ASAP7_75t_[string map {VT ""} $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $env(TOP_BUILD)/6_final.odb
write_def $env(TOP_BUILD)/6_final.def
write_verilog -remove_cells $fillers $env(TOP_BUILD)/6_final.v

# PARASITICS
# Without detailed wires the global routes give the estimate, one file a corner.
read_constraints
estimate_parasitics -global_routing -spef_file $env(TOP_BUILD)/6_final.spef
