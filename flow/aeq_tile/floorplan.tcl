source $env(AEQ_ROOT)/flow/aeq_tile/tile_outline.tcl

# LIBRARIES AND NETLIST
set platform_dir $env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $env(ASAP7_PLACE_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform_dir/lef/$tile_sram_master.lef
source $env(AEQ_ROOT)/flow/common/asap7.tcl

read_verilog $env(TILE_BUILD)/synth.v
link_design aeq_tile
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_tile_func.sdc

# OUTLINE AND ROWS
lassign $tile_core_margins margin_west margin_south margin_east margin_north
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $margin_west $margin_south [expr {$tile_width - $margin_east}] [expr {$tile_height - $margin_north}]]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# SRAMS
# One at each south corner, flush with the core edges. The macro's pins are all on its west edge, so the west
# copy is mirrored to face its pins inward like the east one.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two $tile_sram_master instances, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $tile_sram_master]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]

place_macro -macro_name [lindex $srams 0] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $srams 1] -location [list [expr {$core_right - $sram_width}] $core_bottom] -orientation R0

# TAPS
# Rows are cut around each macro by its halo, and every row end gets a tap as its end cap.
cut_rows -halo_width_x $tile_sram_halo -halo_width_y $tile_sram_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt -endcap_master TAPCELL_ASAP7_75t_$primary_vt

# PINS
# Buses are laid out by bit, lowest bit to the west. The west list ends next to the clock and the east list
# starts next to it.
proc expand_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

set pins_west [expand_pins $tile_pins_west]
set pins_east [expand_pins $tile_pins_east]
if {[llength $pins_west] != $tile_pin_count_west || [llength $pins_east] != $tile_pin_count_east} {
  error "pin counts [llength $pins_west] and [llength $pins_east] differ from the outline's"
}
set pin_y [expr {$tile_height - $tile_pin_length / 2}]
set pin_size [list 0.024 $tile_pin_length]

place_pin -pin_name $tile_clock_pin -layer $tile_pin_layer -location [list $tile_clock_pin_x $pin_y] \
  -pin_size $pin_size
set position [expr {$tile_clock_pin_x - [llength $pins_west] * $tile_pin_pitch}]
foreach name $pins_west {
  place_pin -pin_name $name -layer $tile_pin_layer -location [list $position $pin_y] -pin_size $pin_size
  set position [expr {$position + $tile_pin_pitch}]
}
set position [expr {$tile_clock_pin_x + $tile_pin_pitch}]
foreach name $pins_east {
  place_pin -pin_name $name -layer $tile_pin_layer -location [list $position $pin_y] -pin_size $pin_size
  set position [expr {$position + $tile_pin_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin position: $unplaced"
}

# SCAN FLOPS
source $env(AEQ_ROOT)/flow/aeq_tile/scan_swap.tcl

# ROUTING LAYERS
set_routing_layers -signal [join $tile_signal_layers -] -clock [join $tile_clock_layers -]

write_db $env(TILE_BUILD)/floorplan.odb
