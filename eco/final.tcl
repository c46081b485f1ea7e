set eco_input $env(ECO_BUILD)/$env(ECO_FINAL_INPUT).odb
source $env(AEQ_ROOT)/eco/eco_level.tcl

# FILL
# Each Vt has its own implant layer, so every Vt that the rows hold needs fillers of its own.
set fillers {}
foreach vt $env(ASAP7_PLACE_VT) {
  foreach name $fill_names {
    lappend fillers ${name}_ASAP7_75t_[string map {VT ""} $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog -remove_cells [physical_only_masters] $eco_build/6_final.v

# PARASITICS
# One set of extraction rules, so the SS and FF corners read the same SPEF.
extract_with_kit_rules
write_spef $eco_build/6_final.spef
