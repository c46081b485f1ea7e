# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $env(VIEW_CORNER)
set env(ASAP7_CORNERS) $corner
set eco_input $env(ECO_BUILD)/6_final.odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# CONSTRAINTS
# The top SDC drives the tile pins from real cells, so the view must not hold a driving cell of its own.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

# The wires are extracted after the SDC, so that they see its port loads.
extract_with_kit_rules

# VIEWS
file mkdir $env(VIEWS_DIR)
write_timing_model -library_name aeq_tile_$corner $env(VIEWS_DIR)/aeq_tile_$corner.lib
# The abstract is widened to the outline as the frozen tile's is, so that the top's database, which keeps the
# frozen abstract, and the ECO's abstract agree.
if {$corner eq "SS"} {
  source $env(AEQ_ROOT)/flow/common/tile_abstract.tcl
  write_tile_abstract [ord::get_db_block] $env(VIEWS_DIR)/aeq_tile.lef
}
