# Setup and hold of a routed top on its extracted parasitics, with the worst endpoints at SS and FF:
# ROUTED_DB and ROUTED_SPEF, TOP_BUILD and TOP_TILE_VIEWS as for the flow's stages.
set stage_input $env(ROUTED_DB)
source $env(AEQ_ROOT)/flow/aeq/session.tcl
set ::clock_tree_built 1
read_constraints
foreach corner $env(ASAP7_CORNERS) {
  read_spef -corner $corner $env(ROUTED_SPEF)
}
report_corners "routed, extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner SS
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -corner FF
report_checks -path_delay max -corner SS -fields {cap slew fanout} -digits 1
report_check_types -max_slew -violators -corner SS
