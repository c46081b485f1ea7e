source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $env(TOP_TILE_VIEWS)/aeq_tile_$corner.lib
}
read_db $env(TOP_DB)

# Extraction changes the wires in the database, so it runs in a session that saves none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(TOP_SPEF)
