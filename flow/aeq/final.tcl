set stage_input $env(TOP_BUILD)/$env(TOP_FINAL_INPUT).odb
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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(TOP_BUILD)/6_final.spef
foreach corner $env(ASAP7_CORNERS) {
  file delete $env(TOP_BUILD)/6_final_$corner.spef
}
