# OUTLINE
# The core keeps one row from the south edge and two sites from the west and east edges, so no rail reaches the
# die edge and the only supply pins are the M6 straps. It keeps four rows from the north edge, so the grid's M5
# straps end clear of the signal pins.
set tile_width 166.320           ;# um, 3080 sites of 0.054
set tile_height 97.200           ;# um, 360 rows of 0.270
set tile_core_margins {0.108 0.270 0.108 1.080}   ;# um, west south east north

# LAYERS
set tile_signal_layers {M2 M6}
set tile_clock_layers {M4 M6}
set tile_pin_layer M5
set tile_supply_layer M6

# SUPPLY PINS
# The M6 straps of the grid are the supply pins, VDD first and VSS one spacing above it in each pitch.
set tile_supply_width 0.288      ;# um
set tile_supply_spacing 0.096    ;# um
set tile_supply_pitch 5.400      ;# um
set tile_supply_offset 0.513     ;# um, from the core's south edge

# MACROS
set tile_sram_master fakeram_256x64
set tile_sram_halo 2.000         ;# um, no rows between a macro and its halo edge

# PINS
# North edge, east half, in this order from west to east. The clock sits at the middle of the group, and the
# others follow it on both sides at one pitch.
set tile_pin_side N
set tile_pin_pitch 0.144         ;# um, three M5 tracks
set tile_pin_length 0.600        ;# um
set tile_clock_pin clk
set tile_pins_west {
  rst_n scan_en scan_in[*] scan_out[*]
  cfg_commit cfg_we cfg_addr[*] cfg_wdata[*]
  tap_load tap_data[*]
}
set tile_pins_east {
  win_valid win_block win_data[*]
  sym_valid sym_data[*]
  grad_valid grad_data[*]
}
set tile_taps 3                  ;# TAPS of the RTL
set tile_pin_count_west [expr {34 + 40 * $tile_taps}]
set tile_pin_count_east [expr {73 + 32 * $tile_taps}]

# Middle of the east half, snapped to an M5 track (offset 0.012, pitch 0.048)
set tile_clock_pin_x [expr {0.012 + 0.048 * round((0.75 * $tile_width - 0.012) / 0.048)}]
set tile_pin_x_min [expr {$tile_clock_pin_x - $tile_pin_count_west * $tile_pin_pitch}]
set tile_pin_x_max [expr {$tile_clock_pin_x + $tile_pin_count_east * $tile_pin_pitch}]
