# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $env(VIEW_CORNER)
set env(ASAP7_CORNERS) $corner
source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_liberty -corner $corner $env(TILE_VIEWS)/aeq_tile_$corner.lib
read_db $env(TOP_DB)
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

# CONSTRAINTS
# The routed top has its trees, so the clocks propagate. The view carries no driving cell of its own, because the
# chip's SDC drives the ports from its own cells.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
source $env(TOP_SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
read_spef $env(TOP_SPEF)

# VIEWS
file mkdir $env(VIEWS_DIR)
write_timing_model -library_name aeq_$corner $env(VIEWS_DIR)/aeq_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/aeq.lef
}
