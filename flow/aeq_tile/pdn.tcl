source $env(AEQ_ROOT)/flow/common/asap7.tcl
read_db $env(TILE_BUILD)/floorplan.odb
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps cross the whole core, the SRAMs included, and the M6
# straps become the tile's supply pins for the top's M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $tile_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer $tile_supply_layer -width $tile_supply_width -spacing $tile_supply_spacing \
  -pitch $tile_supply_pitch -offset $tile_supply_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM's supply pins are M4 bars across its width; the M5 straps above land on them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $tile_sram_master -halo [lrepeat 4 $tile_sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $env(TILE_BUILD)/pdn.odb
