# LIBRARIES AND NETLIST
set platform_dir $env(FLOW_HOME)/platforms/asap7
set views_dir $env(TOP_TILE_VIEWS)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $env(ASAP7_PLACE_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $views_dir/aeq_tile.lef
source $env(AEQ_ROOT)/flow/common/asap7.tcl
foreach corner $env(ASAP7_CORNERS) {
  read_liberty -corner $corner $views_dir/aeq_tile_$corner.lib
}

read_verilog $env(TOP_BUILD)/1_synth.v
link_design aeq
source $env(AEQ_ROOT)/flow/common/asap7_design.tcl
read_sdc $env(AEQ_ROOT)/constraints/aeq_flow.sdc

# SIZES
# Tiles stand on a pitch of whole sites and rows, the largest that keeps every channel at 12 um or less. The die
# is three tile columns and four tile rows, with a margin of two rows all round. W/2 then falls in the middle of
# the second column and H/2 on the channel above the second row of Y tiles.
set site_width 0.054
set row_height 0.270
set margin 0.540
set channel_limit 12.0
set tile_master [[ord::get_db] findMaster aeq_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set pitch_x [expr {floor(($tile_width + $channel_limit) / $site_width + 1e-6) * $site_width}]
set pitch_y [expr {floor(($tile_height + $channel_limit) / $row_height + 1e-6) * $row_height}]
set die_width [expr {2 * $margin + 2 * $pitch_x + $tile_width}]
set die_height [expr {2 * $margin + 4 * $pitch_y}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f), channels %.3f and %.3f um" \
  $die_width $die_height $notch_x $notch_y [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

# OUTLINE AND ROWS
# The die is an L: the north-east quarter is the carrier-recovery block. OpenROAD takes the outline as a polygon
# and cuts the rows along it.
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# The global router's grid covers the bounding box, so the notch is blocked on every layer.
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]
}

# TILES
# X tiles stand in the west leg, lane 0 at the south. Y tiles fill the south leg, lanes 0 and 2 in the upper row,
# and are mirrored so that their pin groups face TOP and the channels that lead to it.
# A tile's M5 pins sit on its own tracks, which the top's tracks (from 0.012 um, every 0.048 um) miss at a site
# position by a quarter or half pitch. The router then found no access point for some of them (DRT-0073), so each
# tile moves by less than a track pitch until its pins are on the top's tracks: the X column east, the Y columns
# west, so that no channel grows.
set track_origin [ord::microns_to_dbu 0.012]
set track_pitch [ord::microns_to_dbu 0.048]
set tile_pin_offset ""
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$mterm getSigType] eq "SIGNAL" && [[$box getTechLayer] getName] eq "M5" && $tile_pin_offset eq ""} {
        set tile_pin_offset [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}

proc place_tile {name x y orientation direction} {
  global track_origin track_pitch tile_pin_offset tile_master
  set x [ord::microns_to_dbu $x]
  if {$orientation eq "MY"} {
    set pin [expr {$x + [$tile_master getWidth] - $tile_pin_offset}]
  } else {
    set pin [expr {$x + $tile_pin_offset}]
  }
  set off_track [expr {($pin - $track_origin) % $track_pitch}]
  if {$off_track && $direction eq "east"} {
    incr x [expr {$track_pitch - $off_track}]
  } elseif {$off_track} {
    incr x [expr {-$off_track}]
  }
  place_inst -name $name -location [list [ord::dbu_to_microns $x] $y] -orientation $orientation -status FIRM
}
for {set lane 0} {$lane < 4} {incr lane} {
  place_tile u_tile_x$lane $margin [expr {$margin + $lane * $pitch_y}] R0 east
}
place_tile u_tile_y0 [expr {$margin + $pitch_x}] [expr {$margin + $pitch_y}] MY west
place_tile u_tile_y1 [expr {$margin + $pitch_x}] $margin MY west
place_tile u_tile_y2 [expr {$margin + 2 * $pitch_x}] [expr {$margin + $pitch_y}] MY west
place_tile u_tile_y3 [expr {$margin + 2 * $pitch_x}] $margin MY west

# TAPS
# Rows are cut half a micron clear of each tile, and every row end gets a tap as its end cap.
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
cut_rows -halo_width_x 0.540 -halo_width_y 0.270
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0.540 -halo_width_y 0.270

# PINS
# Each group sits on every second or third track, centred on a point of its edge, in the order given.
proc expand_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    if {![llength $bits]} {
      error "port pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

proc place_pin_row {names edge layer centre pitch} {
  global die_width die_height notch_x notch_y
  set start [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    # M4 and M5 tracks both start at 0.012 um with a pitch of 0.048 um
    set along [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
    # The pin's centre is half its length inside the edge; the notch edges are not on the bounding box.
    switch $edge {
      west { set location [list 0.200 $along]; set size {0.400 0.024} }
      south { set location [list $along 0.200]; set size {0.024 0.400} }
      notch_west { set location [list [expr {$notch_x - 0.200}] $along]; set size {0.400 0.024} }
      notch_south { set location [list $along [expr {$notch_y - 0.200}]]; set size {0.024 0.400} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set start [expr {$start + $pitch}]
  }
}

# Samples and reset
# H1 west of V0 carries the X tap trunk and H2 the buffers that feed the trunk's upper half, so the 257 sample
# bits enter at the other mouths, fewest at H2. The reset and the sample valid enter at the mouth of H2.
set mouths {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend mouths [expr {$margin + $lane * $pitch_y + $tile_height + ($pitch_y - $tile_height) / 2}]
}
set samples [expand_ports {in_data[*]}]
place_pin_row [lrange $samples 0 99] west M4 [lindex $mouths 0] 0.096
place_pin_row [concat [lrange $samples 100 124] {rst_n in_valid} [lrange $samples 125 148]] west M4 [lindex $mouths 2] 0.096
place_pin_row [lrange $samples 149 255] west M4 [lindex $mouths 3] 0.096

# X symbols
# Each lane's 20 bits face the channel of its tile. Lanes 0 and 1 come up from the south, so they stand at the
# inner corner.
set out_x [expand_ports {out_data[*]}]
place_pin_row [lrange $out_x 0 19] notch_west M4 [expr {$notch_y + 2.0}] 0.144
place_pin_row [lrange $out_x 20 39] notch_west M4 [expr {$notch_y + 5.5}] 0.144
place_pin_row [lrange $out_x 40 59] notch_west M4 [lindex $mouths 2] 0.144
place_pin_row [lrange $out_x 60 79] notch_west M4 [expr {min([lindex $mouths 3], $die_height - 2.0)}] 0.144

# Core clock
# The clock enters on the notch edge at the foot of TOP, next to the middle of the tiles' clock pins, so that the
# root of its tree stands a few microns from the pin.
place_pin_row clk notch_west M4 [expr {$notch_y + 9.0}] 0.144

# Y symbols and the output valid
# Lanes 0 and 1 stand 40 um east of the inner corner, where the buses from TOP turn into H1 (the global router's
# bottleneck in run top-r4); their symbols can reach them along H0 and over u_tile_y0 on M7. Lanes 2 and 3 stand
# above the pin groups of their tiles.
set y_pins_centre [expr {$margin + 2 * $pitch_x + $tile_width / 4}]
place_pin_row out_valid notch_south M5 [expr {$notch_x + 36.5}] 0.144
place_pin_row [lrange $out_x 80 99] notch_south M5 [expr {$notch_x + 39.0}] 0.144
place_pin_row [lrange $out_x 100 119] notch_south M5 [expr {$notch_x + 42.5}] 0.144
place_pin_row [lrange $out_x 120 139] notch_south M5 [expr {$y_pins_centre - 1.75}] 0.144
place_pin_row [lrange $out_x 140 159] notch_south M5 [expr {$y_pins_centre + 1.75}] 0.144

# Fabric and scan
# All of them enter at the foot of the channel between the X column and the Y block, which leads north to TOP.
set foot [expr {$margin + $tile_width + ($pitch_x - $tile_width) / 2}]
place_pin_row [expand_ports {
  scan_in[*] scan_en
  ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*]
  hclk hresetn
  ahb_hreadyout ahb_hresp ahb_hrdata[*]
  scan_out[*]
}] south M5 $foot 0.096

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
source $env(AEQ_ROOT)/flow/aeq/scan_swap.tcl

# ROUTING LAYERS
# Top signals use M2 to M7. Over a tile only M7 is free, and it runs north-south.
set_routing_layers -signal M2-M7 -clock M4-M7

write_db $env(TOP_BUILD)/floorplan.odb
