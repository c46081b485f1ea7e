# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $env(VIEW_CORNER)
set env(ASAP7_CORNERS) $corner
source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_DB)
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

# The top SDC drives the tile pins from real cells, so the view must not hold a driving cell of its own.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
source $env(TILE_SDC)
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

file mkdir $env(VIEWS_DIR)
write_timing_model -library_name aeq_tile_$corner $env(VIEWS_DIR)/aeq_tile_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/aeq_tile.lef
}
