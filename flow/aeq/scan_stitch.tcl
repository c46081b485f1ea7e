set stage_input $env(TOP_BUILD)/place_repair.odb
source $env(AEQ_ROOT)/flow/aeq/session.tcl

# SCAN CHAINS
# Chains 0 to 3 each run through the eight tiles in the order that the RTL already connects them (x0 to x3, then
# y0 to y3) and then through a quarter of the top's clk flops. Chain 4 takes the hclk flops. The top's flops are
# stitched along a Hilbert curve over the die, so neighbours in a chain are neighbours on the die, and each
# quarter is a compact region.
set die [$block getDieArea]
set curve_order 10
set curve_step [expr {max([$die dx], [$die dy]) / double(1 << $curve_order) + 1}]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# The clock root of each flop, through its clock gate if it has one
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  if {[llength [$net getBTerms]] != 1} {
    error "[$inst getName]: clock net [$net getName] does not come from a clock port"
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [box_centre [$inst getBBox]] x y
  set key [hilbert_index [expr {int(($x - [$die xMin]) / $curve_step)}] \
    [expr {int(($y - [$die yMin]) / $curve_step)}] $curve_order]
  dict lappend domains [clock_root $inst] [list $key $inst]
}

# Synchronizers
# A synchronizer's first stage must drive nothing but its second stage, so it never ends a chain or a segment.
# Each second stage is put right behind its first stage, whose scan output then goes to the same flop.
proc is_first_stage {inst} {
  return [regexp {u_sync_[^.]*\.stage1} [$inst getName]]
}

proc curve_order {items} {
  set ordered {}
  set held [dict create]
  foreach item [lsort -integer -index 0 $items] {
    set inst [lindex $item 1]
    set name [$inst getName]
    if {[regexp {^(.*u_sync_[^.]*)\.(.*)$} $name -> wrapper register]} {
      dict lappend held $wrapper $inst
      if {[llength [dict get $held $wrapper]] == 2} {
        lassign [dict get $held $wrapper] one two
        if {[is_first_stage $two]} {
          lassign [list $two $one] one two
        }
        if {![is_first_stage $one]} {
          error "synchronizer $wrapper has no first stage named stage1"
        }
        lappend ordered $one $two
        dict unset held $wrapper
      }
      continue
    }
    lappend ordered $inst
  }
  if {[dict size $held]} {
    error "synchronizers with one flop: [dict keys $held]"
  }
  return $ordered
}

set clk_order [curve_order [dict get $domains clk]]
set hclk_order [curve_order [dict get $domains hclk]]
puts "scan: [llength $clk_order] clk flops, [llength $hclk_order] hclk flops"

# Cut points move forward past a first stage.
set chain_count 4
set segments {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * [llength $clk_order] / $chain_count - 1}]
  while {[is_first_stage [lindex $clk_order $last]]} {
    incr last
  }
  lappend segments [lrange $clk_order $first $last]
  set first [expr {$last + 1}]
}
lappend segments $hclk_order

# STITCHING
# Each chain enters through a buffer at its scan_in pin and leaves through one at its scan_out pin. A segment runs
# in whichever direction puts its ends nearer the pins that it joins. SDFH has only QN, so the data inverts at
# every flop.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
set core [$block getCoreArea]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_at_pin {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [box_centre [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The tie cell and port buffer that held a scan_out low, once nothing else loads them
proc remove_dead_driver {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] > 1} {
    return
  }
  if {![llength $iterms]} {
    odb::dbNet_destroy $net
    return
  }
  set inst [[lindex $iterms 0] getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set tile_order {u_tile_x0 u_tile_x1 u_tile_x2 u_tile_x3 u_tile_y0 u_tile_y1 u_tile_y2 u_tile_y3}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set segment [lindex $segments $chain]

  # A core chain enters the tiles as the RTL connects them (scan_in to x0, x0 to x1 and so on up to y3), and the
  # top's segment follows the last tile, so that every tile scan input keeps its RTL driver. The hclk chain is
  # the top's segment alone, between its scan_in and scan_out pins.
  if {$chain < $chain_count} {
    set tail [[$block findInst [lindex $tile_order end]] findITerm "scan_out\[$chain\]"]
    set start_point [box_centre [$tail getBBox]]
  } else {
    set tail ""
    set start_point [box_centre [$scan_in getBBox]]
  }
  set end_point [box_centre [$scan_out getBBox]]
  set forward [expr {[distance $start_point [box_centre [[lindex $segment 0] getBBox]]] + \
    [distance [box_centre [[lindex $segment end] getBBox]] $end_point]}]
  set backward [expr {[distance $start_point [box_centre [[lindex $segment end] getBBox]]] + \
    [distance [box_centre [[lindex $segment 0] getBBox]] $end_point]}]
  if {$backward < $forward} {
    set segment [lreverse $segment]
    # a reversed pair would put the first stage last
    for {set index 0} {$index < [llength $segment] - 1} {incr index} {
      if {[is_first_stage [lindex $segment [expr {$index + 1}]]]} {
        set segment [lreplace $segment $index [expr {$index + 1}] \
          [lindex $segment [expr {$index + 1}]] [lindex $segment $index]]
        incr index
      }
    }
  }
  if {[is_first_stage [lindex $segment end]]} {
    error "chain $chain: segment ends on [[lindex $segment end] getName]"
  }

  # Into the segment: from the last tile's scan output, or through a buffer at the scan_in pin
  if {$tail ne ""} {
    set link_net [output_net $tail scan_tail_$chain]
  } else {
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $in_net
    }
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
    }
    set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set link_net [odb::dbNet_create $block scan_in_link_$chain]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $link_net
    place_at_pin $in_buffer $scan_in
  }
  [[lindex $segment 0] findITerm SI] connect $link_net

  # Flop to flop
  for {set index 1} {$index < [llength $segment]} {incr index} {
    set previous [lindex $segment [expr {$index - 1}]]
    set net [output_net [$previous findITerm QN] scan_link_${chain}_$index]
    [[lindex $segment $index] findITerm SI] connect $net
  }
  set segment_net [output_net [[lindex $segment end] findITerm QN] scan_segment_$chain]

  # Output buffer, in place of the tie cell that held the port low
  set old_net [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block scan_out_link_$chain]
  $scan_out connect $out_net
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $segment_net
  [$out_buffer findITerm Y] connect $out_net
  place_at_pin $out_buffer $scan_out
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  puts "scan chain $chain: [llength $segment] top flops, from [[lindex $segment 0] getName] to\
    [[lindex $segment end] getName]"
}

# CHAIN TRACE
# Every chain is traced back from its pins through buffers, flops and tiles, and the map for the shift simulation
# is written from the trace. The tiles' own chain lengths come from the tile database.
set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $env(TOP_TILE_DB)
set tile_block [[$tile_db getChip] getBlock]

# The next scan input or output port on a net, through buffers and inverters
proc next_stage {net inversions} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list bterm $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm $inversions]
    }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      return [list flop $inst $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
      set output [[$iterm getInst] getFirstOutput]
      if {[$output getNet] ne "NULL"} {
        set found [next_stage [$output getNet] [expr {$inversions + [string match INV* $master_name]}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc trace_chain {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set segments {}
  set flops 0
  set inversions 0
  while 1 {
    set found [next_stage $net 0]
    if {$found eq ""} {
      error "$port_name: chain broken after $flops flops of segment [llength $segments]"
    }
    lassign $found kind object stage_inversions
    incr inversions $stage_inversions
    switch $kind {
      flop {
        incr flops
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      block {
        lappend segments [list top $flops]
        set flops 0
        set pin [[$object getMTerm] getName]
        set instance [$object getInst]
        lappend segments [list [$instance getName] $pin]
        set net [[$instance findITerm [string map {scan_in scan_out} $pin]] getNet]
      }
      bterm {
        lappend segments [list top $flops]
        return [list $segments $inversions [$object getName]]
      }
    }
  }
}

set map [open $env(TOP_BUILD)/scan_chains.txt w]
puts $map "# chain  scan_in  length  inversions  scan_out  segments (name:flops, in shift order)"
for {set chain 0} {$chain <= $chain_count} {incr chain} {
  lassign [trace_chain $block "scan_in\[$chain\]"] segments inversions scan_out
  set total 0
  set parts {}
  foreach segment $segments {
    lassign $segment name value
    if {$name eq "top"} {
      if {$value} {
        lappend parts top:$value
        incr total $value
      }
      continue
    }
    lassign [trace_chain $tile_block $value] tile_segments tile_inversions
    set tile_flops [lindex $tile_segments 0 1]
    lappend parts $name:$tile_flops
    incr total $tile_flops
    incr inversions $tile_inversions
  }
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $scan_out"
  }
  puts $map [format "%d  scan_in\[%d\]  %d  %d  scan_out\[%d\]  %s" $chain $chain $total $inversions $chain [join $parts " "]]
  puts "scan chain $chain: $total flops, [join $parts { }]"
}
close $map

# REPAIR AND LEGALIZATION
# The clocks must be defined here, or repair buffers their nets like any other high-fanout net. They stay ideal
# until their trees are built, as in placement.
read_constraints
set_input_transition 0 [get_ports {clk hclk}]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $env(TOP_BUILD)/scan.odb
