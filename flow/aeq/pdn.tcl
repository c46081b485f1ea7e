source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_BUILD)/floorplan.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl

source $env(AEQ_ROOT)/flow/aeq/pdn_grid.tcl

write_db $env(TOP_BUILD)/pdn.odb
