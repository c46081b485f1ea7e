source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_DB)

# Extraction changes the wires in the database, so it runs in a session that saves none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $env(TILE_SPEF)
