# LIBRARIES
set level $env(METRICS_LEVEL)
set corner $env(METRICS_CORNER)
set liberty_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1111
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $liberty_dir/fakeram_256x64.lib
if {$level eq "aeq"} {
  read_liberty $env(METRICS_TILE_LIB)
}
read_db $env(METRICS_DB)

set block [ord::get_db_block]
set out [open $env(METRICS_OUT) w]
proc emit {args} {
  puts $::out [join $args "\t"]
  puts [join $args "  "]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# CELLS
# Fill and decap cells are left out of every count. Taps and end caps count for utilization only.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr logic_cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
}
set core_area [area [$block getCoreArea]]
emit cells $logic_cells
emit slvt_cells $slvt_cells
emit cell_area_um2 [format %.1f $cell_area]
emit tap_area_um2 [format %.1f $tap_area]
emit macro_area_um2 [format %.1f $macro_area]
emit core_area_um2 [format %.1f $core_area]

# CHANNELS
# The top's plain channels lie between tiles, between a tile and the notch, and between the north tile of the
# X column and the core edge. TOP and the notch share their south edge.
if {$level eq "aeq"} {
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "aeq_tile"} {
      dict set tiles [$inst getName] [$inst getBBox]
    }
  }
  set core [$block getCoreArea]
  set east [$core xMax]
  set notch_south 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == $east && [$box yMax] > $notch_south} {
      set notch_south [$box yMax]
    }
  }
  proc side {tile edge} {
    set box [dict get $::tiles $tile]
    return [$box $edge]
  }
  proc channel {name low high} {
    emit channel $name [format %.3f [microns [expr {$high - $low}]]]
  }
  channel H0_west [side u_tile_x0 yMax] [side u_tile_x1 yMin]
  channel H0_middle [side u_tile_y1 yMax] [side u_tile_y0 yMin]
  channel H0_east [side u_tile_y3 yMax] [side u_tile_y2 yMin]
  channel H1_west [side u_tile_x1 yMax] [side u_tile_x2 yMin]
  channel H1_under_top [side u_tile_y0 yMax] $notch_south
  channel H1_under_notch [side u_tile_y2 yMax] $notch_south
  channel H2 [side u_tile_x2 yMax] [side u_tile_x3 yMin]
  channel H3 [side u_tile_x3 yMax] [$core yMax]
  foreach x_tile {u_tile_x0 u_tile_x1} y_tile {u_tile_y1 u_tile_y0} {
    channel V0_[string range $x_tile end-1 end] [side $x_tile xMax] [side $y_tile xMin]
  }
  channel V0_top [side u_tile_x3 xMax] [side u_tile_y0 xMin]
  channel V1_lower [side u_tile_y1 xMax] [side u_tile_y3 xMin]
  channel V1_upper [side u_tile_y0 xMax] [side u_tile_y2 xMin]
}

# CLOCKS
# Insertion delay is the clock arrival at the clock pins of the level's own registers, from a session with
# propagated clocks. The spread is the largest arrival less the smallest.
set ::clock_tree_built 1
source $env(METRICS_SDC)
set parasitics "placement estimate"
if {[info exists env(METRICS_SPEF)] && $env(METRICS_SPEF) ne ""} {
  read_spef $env(METRICS_SPEF)
  set parasitics "extracted"
} else {
  # Clock wires as the flow estimates them, on M5.
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
emit clock_parasitics $parasitics
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set latencies {}
  foreach pin [all_registers -clock [get_name $clock] -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    # Rising edge only: the worst arrival over both edges would be the falling one, half a period later.
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {$arrival eq "" || [$path arrival] > $arrival} {
        set arrival [$path arrival]
      }
    }
    $paths finish
    if {$arrival ne ""} {
      lappend latencies [expr {$arrival * 1e12}]
    }
  }
  if {![llength $latencies]} {
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
  emit clock [get_name $clock] [llength $latencies] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]]
}
close $out
