set eco_input $env(ECO_DB)
source $env(AEQ_ROOT)/eco/eco_level.tcl

# Extraction changes the wires in the database, so it runs in a session that saves none.
extract_with_kit_rules
write_spef $env(ECO_SPEF)
